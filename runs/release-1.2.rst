Release 1.2
===========

Release 1.2 is commit e3be1d8: Release 1.1 with ECO 1 (`ECO 1 <eco1.rst>`_).
One ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone with an empty
build folder built Release 1.1's levels from the unchanged sources, applied
ECO 1 to the released top, ran the sign-off command with ``--release`` on
cle_part and on the ECO's top, proved the ECO's netlist equal to the patched
RTL and ran every own check on the ECO's top. ``make handoff`` followed in
the same build. The run took 7,827 s (2 hours 10 minutes). Both levels
ended SIGNOFF PASS, the ECO's record check passed against the figures that
its recorded run wrote, and every own check passed, so **Release 1.2 is
signed off**.

The run
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
     - Time
   * - gds-part, views-part
     - passed
     - 237 s, 19 s
   * - gds-top (with the routed repair)
     - passed
     - 446 s
   * - power-sources
     - passed, the committed feed points written again unchanged
     - 10 s
   * - eco, eco-design (synthesis of the patched copy, plan, edit, repair, final stages)
     - passed
     - 270 s, 1 s
   * - signoff-part (``--release``)
     - SIGNOFF PASS, 29 checks
     - 2,025 s
   * - signoff-eco (``--release``)
     - SIGNOFF PASS, 31 checks
     - 4,583 s
   * - equiv-eco
     - EQUIVALENT, exit 0
     - 16 s
   * - eco-flat-timing
     - passed
     - 59 s
   * - eco-insertion-delay
     - passed
     - 57 s
   * - eco-layout-check
     - passed
     - 45 s
   * - eco-ir-sum
     - passed
     - 0 s
   * - eco-scan-shift
     - passed
     - 44 s
   * - eco-x-check
     - passed
     - 15 s

The released top's routed DEF in this build is identical to Release 1.1's,
and the ECO's routed DEF to that of the ECO's recorded run.

Sign-off, cle_part::

   SIGNOFF PASS cle_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +18.0 ps at SS, hold +12.0 ps at FF, IR 0.41% and 0.39%, lines 99.7%
and branches 99.3%, mutants 29 of 30 and 14 of 20 in control logic (bars 26
and 14), the record 19 of 19 within its bars: the same figures as Release
1.1's.

Sign-off, cle_top_eco1::

   PASS  frozen       7 of 7 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS cle_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Setup +25.6 ps at SS and hold +11.8 ps at FF (Release 1.1: +25.4 ps and
+11.8 ps), IR 1.48% (VDD), 1.31% (VSS) and 0.31% (VDDA), power 276.7 mW on
the workload, lines 99.9% and branches 99.3% of the patched RTL, mutants 27
of 30 and 20 of 20 in control logic drawn on the patched RTL, DRC and LVS
clean. The ECO's goals: 1,025 cells added (at most 1,300), 414 removed (at
most 414), none moved or resized, 2,474 nets rerouted (at most 3,000). The
frozen check found no change to the ports, pins, pin order, outline,
placement or clock tree beyond the 414 removed gates and 21 new clock sinks
that it lists.

Own checks on the ECO's top, as they printed::

   PASS flat timing func SS
   PASS flat timing func FF
   PASS flat timing shift SS
   PASS flat timing shift FF
   PASS insertion delay SS: 105137 sinks within 640 ps
   PASS insertion delay TT: 105137 sinks within 640 ps
   PASS insertion delay FF: 105137 sinks within 640 ps
   PASS ir_VDD: 1.898% = partition 0.414% + top 1.484% (13.29 mV of 701 mV), at most 2.5%
   PASS ir_VSS: 1.703% = partition 0.391% + top 1.312% (11.93 mV of 700 mV), at most 2.5%
   PASS ir_VDDA: 0.312% (2.18 mV) at the top, at most 2.0%
   SCAN CHAINS PASS
   SCAN SHIFT PASS
   XPROP PASS

Flat timing's worst slacks were setup +26.61 ps in func at SS, hold
+11.78 ps at FF in both modes and +23.86 ps in shift at SS. The latest
clock arrivals were 577.47 ps at SS, 447.31 ps at TT and 381.99 ps at FF; at
SS the trunk to u_part0's clock pin is 223.44 ps, inside the plan's 225 ps.
The four-state runs read VERSION 0x0202 and RECORDS 0, and the scan shift
ran all 20 chains, chain 16 at 12,096 flops and chain 18 at 164.

Hand-off
--------

``make handoff`` on the release commit stopped at once: its ``handoff.mk``
expanded the handed-over top's folder before ``eco.mk`` had defined it
(``handoff: cannot start, /6_final.gds is missing or empty``). With that
line made a deferred assignment (the next commit), ``make handoff`` in the
same build wrote 25 files in 53 s and read them back::

   handoff: 25 files in build/handoff
     files: 25 in the manifest, 25 expected
   PASS handoff check
   handoff: the ECO's LEF equals the released top's (288 pins)

The GDS, Liberty, netlists, SPEF and SDC are the ECO's top's. The LEF
comparison was seen to fail on a copy of the ECO's LEF with its SIZE line
changed.

What was not run
----------------

- DRC ran, as sign-off sets it, on a part of the die's windows only, as in
  Release 1.1.
- The extraction rules are one model for every corner, and the SRAMs and
  the PLL have typical views only, so every figure that rests on them is an
  estimate.
- The released top's own sign-off (``make signoff-top``) is not part of this
  run; Release 1.1's record stands for it.
