Release 1.0
===========

Release 1.0 is commit faf4230, built and judged by one ``make signoff`` in a
fresh clone with an empty build folder, then ``make handoff`` from the same
build. The run started at 23:34 and ended after 2 hours 39 minutes. It ended
SIGNOFF PASS at the partition and SIGNOFF FAIL at the top, so **the design is
not signed off**. Every miss is in signoff/pending with its figure and cause.

The run
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
     - Time
   * - gds-part, views-part
     - passed
     - 220 s, 17 s
   * - gds-top (with the routed ECO)
     - passed
     - 491 s
   * - power-sources
     - passed, the committed feed points written again unchanged
     - 9 s
   * - signoff-part
     - SIGNOFF PASS, 28 checks
     - 2,308 s
   * - signoff-top
     - SIGNOFF FAIL, 27 checks passed, 3 failed
     - 5,419 s
   * - flat-timing
     - failed (shift FF)
     - 73 s
   * - insertion-delay
     - passed
     - 74 s
   * - layout-check
     - passed
     - 56 s
   * - ir-sum
     - failed
     - 0 s
   * - scan-shift
     - passed
     - 53 s
   * - x-check
     - passed
     - 22 s

The partition's routed netlist and DEF were identical to those of the
partition's earlier passing run, and the top's to those of the grid trial in
`Static IR and supply via stacks at the top <top-ir-and-stacks.rst>`_.

Sign-off, cle_part::

   SIGNOFF PASS cle_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +18.0 ps at SS, hold +12.0 ps at FF, IR 0.46% (VDD) and 0.51% (VSS)
against 0.7%, clock-pin slew 37.8 ps at TT, lines 99.7% and branches 99.3%,
mutants 30 of 30 and 20 of 20 in control logic, DRC and LVS clean. The lock
check had nothing to compare in the clone's location, and the locked files
were compared by ``signoff lock`` in the working checkout and by the top's
run.

Sign-off, cle_top::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 36 pins over; worst u_ingress.read_select[13]$_DFFE_PP_/SE 0.3308 ns (at most 0.32)
           fail slew/shift/SS: 36 pins over; worst u_ingress.read_select[13]$_DFFE_PP_/SE 0.3308 ns (at most 0.32)
   FAIL  ir           1 of 3 items passed
           fail drop/VDD: 2.1134 % (at most 1.8), 14.8 mV at u_part0 (79.968, 80.748)
           fail drop/VSS: 1.9971 % (at most 1.8), 14 mV at u_part2 (79.776, 286.571)
   FAIL  record       18 of 19 items passed
           fail power_mw: 275.54, recorded as 96.85 (within 1.94)
   SIGNOFF FAIL cle_top (not signed off): 27 passed; failed: ir, electrical, record;
           not applicable: frozen, antenna, rebuilt, faults

It passed lock, equivalence, rtl, structure, crossings (10 of 10), bench,
gate simulation, mutants (27 of 30, and 19 of 20 in control logic), coverage
(99.9% and 99.3%), slack in func and shift at every corner (setup +11.4 ps at
SS, hold +9.9 ps at FF), clocks, DRC with no class beyond a stock block's
(the M6.W.2 markers are gone), LVS with the PLL as a black box, levels (the
partition's run of this GDS and RTL in the same build folder), and goals
(39,177 cycles a symbol, die 216,678 um2).

Own checks::

   PASS flat timing func SS, func FF, shift SS (hold +11.5 ps)
   FAIL flat timing shift FF: hold -3.45 ps, u_ring.word_data[7][13] -> ring_out_data[13]
   PASS insertion delay SS 549.6 ps, TT 432.2 ps, FF 369.2 ps, 105,117 sinks within 640 ps
   PASS layout check (keep-out 0 cells, 0 signal shapes over the PLL, bypass mux 10.46 um,
        channels 12.0 um, partition utilization 63.13%, SLVT 12.10% over both levels)
   FAIL ir_VDD: 2.570% = partition 0.457% + top 2.113%, at most 2.5%
   FAIL ir_VSS: 2.510% = partition 0.512% + top 1.997%, at most 2.5%
   PASS ir_VDDA: 0.312% at the top, at most 2.0%
   SCAN SHIFT PASS (24 chains, shift and capture)
   XPROP PASS (routed netlist, no unknown control output)

The misses
----------

- **IR at the partitions' pins.** The earlier runs had no partition run in
  their build folder, so the partitions drew nothing from the top's grid. In
  one build folder each partition's 44.7 mW from its own run comes through
  the M5 to M8 stacks that land on its straps, which M6's height rules now
  hold to 6 cuts. The grid rebuilt with M8 straps at half the pitch read
  1.05% and 1.13% with the same solver and powers.
- **Scan-enable slew.** 36 scan-enable pins of the ingress FIFO see 0.331 ns
  against 0.32 ns at SS; each scan-enable buffer drives 24 pins.
- **Record.** The recorded power came from a run with no partition powers.
- **Flat shift hold on an output path.** The shift repair allowance of `Hold
  in shift at the top <shift-hold.rst>`_ covered the inputs, and one ring
  output misses by 3.45 ps at FF in the flat run.
- **Top mutant 93** (control, ``rtl/cle_dispatch.v:46``) survived this run;
  it is listed in tb/README.rst and has no better test yet.

Hand-off
--------

``make handoff`` from the same build wrote 22 files into ``build/handoff``
(gds, lef, lib at SS, TT and FF, netlist, spef, sdc, pll, MANIFEST), and its
read-back passed::

   files: 22 in the manifest, 22 expected
   PLL views: 5 compared with the repository
   netlist: 285 ports on cle_top, 299 on cle_part
   LEF: 285 signal pins against 285 ports, supplies VDD VDDA VSS
   LEF: notch covered on 10 of 10 layers
   LEF: PLL keep-out covered on 7 of 7 layers
   Liberty ss: 152 budgeted inputs and 85 outputs with their arcs, 3 clocks within their period
   corner order: 736 delay tables compared, each slower at SS than at TT than at FF
   SDC func: 5 clocks, 531 port delays, no helper
   SDC shift: 2 clocks, 566 port delays, no helper
   PASS handoff check

The GDS is the one that sign-off's DRC and LVS judged.

Not run
-------

``signoff run --release`` was not run, since the top is not signed off. CI
was tried on commit 6b2cbd4 (`Continuous integration in two branches
<ci-parallel.rst>`_), which changes only the CI script after faf4230. The
fixes for the misses above followed the release and are recorded with their
own runs.
