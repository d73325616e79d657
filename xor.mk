# Mask XOR of an ECO's top against the released top

GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
XOR_THREADS ?= 4
GDS_XOR = $(GDS_PYTHON) scripts/gds_xor.py --threads $(XOR_THREADS) --flow-home $(FLOW_HOME)

.PHONY: eco-xor eco-xor-selftest

# Every layer of the ECO's GDS against the GDS of its start, the released top
# or the base ECO's top
# A metal-only ECO passes with differences on metals and vias alone. The rule
# runs every time, so that a failed comparison never stands as a finished report.
eco-xor: $(ECO_START)/6_final.gds $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	$(GDS_XOR) --report $(ECO_REPORTS)/xor.rpt $(ECO_START)/6_final.gds $(ECO_RESULTS)/6_final.gds 2>&1 \
	  | tee $(ECO_LOGS)/xor.log; test $${PIPESTATUS[0]} -eq 0

# The released GDS must equal itself on every layer, and a copy with one cell
# moved by a site must fail on the base layers
XOR_SELFTEST := $(FLOW_BUILD)/xor_selftest
eco-xor-selftest: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(XOR_SELFTEST)
	$(GDS_XOR) --require-identical --report $(XOR_SELFTEST)/same.rpt $< $< 2>&1 | tee $(XOR_SELFTEST)/same.log; \
	  test $${PIPESTATUS[0]} -eq 0 || { echo "eco-xor-selftest: the released top does not equal itself"; exit 1; }
	$(GDS_PYTHON) scripts/gds_move_cell.py $< $(XOR_SELFTEST)/moved.gds
	@$(GDS_XOR) --report $(XOR_SELFTEST)/moved.rpt $< $(XOR_SELFTEST)/moved.gds 2>&1 | tee $(XOR_SELFTEST)/moved.log; \
	  status=$${PIPESTATUS[0]}; rm -f $(XOR_SELFTEST)/moved.gds; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL base:' $(XOR_SELFTEST)/moved.rpt; then \
	    echo "eco-xor-selftest: the moved cell was not caught on the base layers, see $(XOR_SELFTEST)/moved.rpt"; exit 1; fi; \
	  echo "eco-xor-selftest: the released top equals itself and the copy with a moved cell fails on the base layers, as they must"
