# Checks and continuous integration

.PHONY: model-test xprop unit-test unit-part unit-engine unit-shell unit-cov unit-part-control function-part function-top ci

# Reference model
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

# Four-state run from an unknown start
xprop:
	$(MAKE) -C tests/xprop xprop

# Unit benches
unit-test: unit-part unit-engine unit-shell unit-cov unit-part-control

unit-part:
	$(PYTHON) tests/unit/part/run_tests.py

unit-engine:
	$(MAKE) -C tests/unit/engine all

unit-shell:
	$(PYTHON) tests/unit/shell/run_tests.py --build $(abspath $(BUILD))/unit/shell

unit-cov:
	mkdir -p $(BUILD)/unit/cov
	$(call sim_run,cle_covariance_tb,,-f tests/unit/cov/files.f,+seed=1) > $(BUILD)/unit/cov/run.log 2>&1 \
	  || { tail -20 $(BUILD)/unit/cov/run.log; exit 1; }
	tail -3 $(BUILD)/unit/cov/run.log

unit-part-control:
	mkdir -p $(BUILD)/unit/part-control
	$(call sim_run,cle_part_control_tb,,-f tb/cle_part_control.f,+seed=3) > $(BUILD)/unit/part-control/run.log 2>&1 \
	  || { tail -20 $(BUILD)/unit/part-control/run.log; exit 1; }
	tail -3 $(BUILD)/unit/part-control/run.log

# Bench and mutants through sign-off, one level at a time
# Coverage joins from RTL freeze on.
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

function-part:
	signoff run signoff/cle_part.toml --only $(FUNCTION_CHECKS) -j 4 --out $(BUILD)/signoff/ci-part

function-top:
	signoff run signoff/cle_top.toml --only $(FUNCTION_CHECKS) -j 4 --out $(BUILD)/signoff/ci-top

# Everything that CI runs
ci:
	bash scripts/ci.sh
