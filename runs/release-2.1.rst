Release 2.1
===========

Release 2.1 is commit 530a9b4: both levels with clusters of spare cells for
metal-only fixes, laid out again from Release 2.0's netlists at synthesis on
the same floorplan, pins and outline (`Spare cells <spare-cells.rst>`_). One
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` in a fresh clone
with an empty build folder built both levels, ran the sign-off command with
``--release`` on cle_part and cle_top, and ran every own check. ``make
handoff`` and ``make handoff-compare`` followed in the same build. The run
took 4,408 s (1 hour 13 minutes). Both levels ended SIGNOFF PASS, both
record checks passed, both goals of the top were met, and every own check
passed, so **Release 2.1 is signed off**.

Both levels' records were written before the release by whole runs with
``--record`` and without ``--release`` on the development build of commit
619c669, whose sources and layouts are the release's (530a9b4 adds only
documents). The partition's run passed 28 checks and the top's 29, and the
release run compared its figures with them (19 of 19 at each level).

A first release attempt on commit 619c669 stopped after 689 s, in the step
that writes the supply feed points, when the build machine's disk filled
up. Nothing was signed off in it. Old build folders were removed and the
run was started again on 530a9b4, 4 hours 19 minutes into the session.

The run
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
     - Time
   * - gds-part, views-part
     - passed
     - 218 s, 20 s
   * - gds-top (with the routed repair)
     - passed
     - 443 s
   * - power-sources
     - passed, the committed feed points written again unchanged
     - 8 s
   * - signoff-part (``--release``)
     - SIGNOFF PASS, 29 checks
     - 1,131 s
   * - signoff-top (``--release``)
     - SIGNOFF PASS, 30 checks
     - 2,353 s
   * - flat-timing, insertion-delay, layout-check, spare-check, ir-sum
     - passed
     - 59 s, 60 s, 41 s, 25 s, 1 s
   * - scan-shift, x-check
     - passed
     - 30 s, 19 s
   * - handoff, with its read-back and the spare lists
     - passed
     - 58 s
   * - handoff-compare against Release 2.0's abstracts
     - both equal: cle_top (288 pins), cle_part (301 pins)
     - 0 s

The partition's and the top's routed DEFs of this build are identical to
those of the development build that wrote the records.

Sign-off, cle_part::

   PASS  drc          3 of 3 items passed, 987 s
   PASS  mutants      2 of 2 items passed, 1123 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cle_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off, cle_top::

   PASS  drc          3 of 3 items passed, 2349 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - cle_part
     - cle_top
   * - Setup at SS, func
     - +15.0 ps
     - +27.6 ps
   * - Hold at FF, func and shift
     - +4.2 ps
     - +10.6 ps
   * - Static IR, VDD
     - 0.48% (at most 0.7%)
     - 1.51% (at most 1.8%)
   * - Power on the workload
     - 45.56 mW
     - 260.04 mW (goal at most 270.0 mW)
   * - Clock-pin slew at TT
     - 31.3 ps
     - 30.4 ps
   * - Lines and branches covered
     - 99.7% and 99.3%
     - 99.9% and 99.3%
   * - Mutants caught, all and control, by the design's own bench
     - 96.7% and 70.0% (14 of 20)
     - 28 of 30 and 20 of 20
   * - DRC markers judged, router markers
     - 0, 0
     - 0, 0

Worst paths
-----------

Sign-off's worst path of each kind::

   cle_top  setup SS +27.6 ps  s_axis_tdata[0] -> u_ingress.hold_data[0]
   cle_top  hold  FF +10.6 ps  u_regs.take_data[78] -> u_engine.u_seq_store.g_macro[2].u_sram.u_ram
   cle_part setup SS +15.0 ps  cfg_shift[17] -> cfg_shift_pin[17]
   cle_part hold  FF  +4.2 ps  seq_phase0[7] -> seq_phase0_pin[7]

The partition's worst setup and hold are port paths on the budgets of the
budget record. Across both levels, where the ports meet the top's real
paths, flat timing (``build/checks/flat_timing.txt``) gives::

   flat func SS setup all  worst  21.21 ps  u_egress.m_axis_tdata[17]$_SDFFE_PP0P_/QN -> m_axis_tdata[17]
   flat func FF hold  all  worst  11.42 ps  u_regs.take_data[78]$_DFFE_PP_/QN -> u_engine.u_seq_store.g_macro[2].u_sram.u_ram/wd_in[78]

Own checks
----------

Insertion delay (``build/checks/insertion_delay.txt``)::

   insertion SS max 571.56 ps at u_engine.u_seq_store.g_macro[0].u_sram.u_ram/clk
   insertion SS split: bypass mux and root 38.10 ps at u_clock_reset.u_core_clock_mux.u_ao/Y
   insertion SS split: u_part0 trunk 222.06 ps, partition tree 298.23 ps, pin 260.16 ps, latest sink 558.39 ps
   PASS insertion delay SS: 105613 sinks within 640 ps

Spares (``build/checks/spare-check.log``)::

   PASS count: 1145 spare cells in 44 clusters (at least 728), and 177 tie cells
   PASS distance: all 23251 flops within 26.7 um of a complete cluster (at most 30 um)
   PASS count: 1550 spare cells in 56 clusters (at least 480), and 268 tie cells
   PASS distance: all 14979 flops within 26.3 um of a complete cluster (at most 30 um)

The IR sum gave VDD 1.99% and VSS 1.34% over both levels and VDDA 0.31%,
the scan shift and capture simulation passed on all 20 chains, and the
four-state run found no unknown control output on the RTL or on the routed
netlist.

DRC on more windows
-------------------

Sign-off's DRC checks a sample of each die's windows, drawn from its seed.
Two more seeds were run at each level on the release layouts (the
development build at the same commit, whose DEFs are identical), each with
its own output folder (``signoff run ... --only drc --seed N``).

.. list-table::
   :header-rows: 1

   * - Level, seed
     - Windows drawn
     - Markers judged
     - Markers in rules that stock blocks break too, not judged
   * - cle_part, release run
     - 65 of 324
     - 0
     - 23,298
   * - cle_part, seed 101
     - 65 of 324
     - 0
     - 25,445
   * - cle_part, seed 202
     - 65 of 324
     - 0
     - 25,423
   * - cle_top, release run
     - 437 of 2,183
     - 0
     - 164,155
   * - cle_top, seed 101
     - 437 of 2,183
     - 0
     - 166,455
   * - cle_top, seed 202
     - 437 of 2,183
     - 0
     - 164,905

The top's seeds ran after the release, with 7 jobs each, in 2,750 s and
2,749 s. An earlier pair stopped at window 222 when the disk filled up, with
no verdict, and a second pair was stopped before it ended so that the
seeds could be run again with more jobs. No seed found a marker in a
judged rule. The counts of markers in the rules that stock blocks break
too differ from draw to draw, so the draws took different windows; how
far they overlap was not measured.

What this run did not cover
---------------------------

- DRC ran on sign-off's sample of windows, 437 of 2,183 at the top and 65 of
  324 in the partition, in each of three draws. Together they cover at most
  three fifths of each die.
- At a release only the design's own bench counts for mutants, so the
  partition's control logic stays at 14 of 20, on the bar. Its six
  survivors are caught by the partition's control bench
  (``tb/cle_part_control_tb.sv``), which sign-off runs outside a release
  (20 of 20).
- CI last ran from a clean clone of commit d0445ff (16 of 16 steps in
  1,464 s). The later commits change the top's routed repair aim, one flow
  message's class and documents, and CI was not run again on them.
- The release ran 4 hours 19 minutes into its session and ended at 5 hours
  41 minutes, after the first attempt was lost to a full disk.
