Release 1.1
===========

Release 1.1 is commit c09fe37, built and judged by one
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone with an empty
build folder, then ``make handoff`` from the same build. The flag runs the
sign-off command with ``--release`` at both levels, so each level is held to
the release bars with nothing open: signoff/pending is empty, and the
partition's mutants and coverage rest on the top's bench alone. The run
took 8,325 s (2 hours 19 minutes). Both levels ended SIGNOFF PASS and every
own check passed, so **the design is signed off**.

The run
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
     - Time
   * - gds-part, views-part
     - passed
     - 210 s, 13 s
   * - gds-top (with the routed ECO)
     - passed
     - 398 s
   * - power-sources
     - passed, the committed feed points written again unchanged
     - 7 s
   * - signoff-part (``--release``)
     - SIGNOFF PASS, 29 checks
     - 2,036 s
   * - signoff-top (``--release``)
     - SIGNOFF PASS, 30 checks
     - 5,366 s
   * - flat-timing
     - passed
     - 85 s
   * - insertion-delay
     - passed
     - 78 s
   * - layout-check
     - passed
     - 51 s
   * - ir-sum
     - passed
     - 0 s
   * - scan-shift
     - passed
     - 55 s
   * - x-check
     - passed
     - 26 s

The top's routed DEF is identical to that of the last trial build of the
same commit, and the partition's to Release 1.0's.

Sign-off, cle_part::

   SIGNOFF PASS cle_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +18.0 ps at SS, hold +12.0 ps at FF, IR 0.41% (VDD) and 0.39% (VSS)
against 0.7% on 1,216 feed points a rail, lines 99.7% and branches 99.3%,
mutants 29 of 30 over all modules and 14 of 20 in control logic (bars 26
and 14), DRC and LVS clean, the record within its bars. The seven mutants
that the partition bench caught and the top's bench does not are listed in
``tb/README.rst`` with the reason why no port of ``cle_top`` shows them.

Sign-off, cle_top::

   SIGNOFF PASS cle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup at SS, func
     - +11.4 ps
     - +25.4 ps (``s_axis_tvalid`` to ``u_ingress.hold_data[46]``)
   * - Hold at FF, func and shift
     - +9.9 ps
     - +11.8 ps
   * - Static IR, VDD
     - 2.11% at u_part0 (fail)
     - 1.48% at u_part0
   * - Static IR, VSS
     - 2.00% at u_part2 (fail)
     - 1.31% at ``_085326_`` (494.0, 198.2 um)
   * - Static IR, VDDA
     - 0.31%
     - 0.31%
   * - Slew at SS
     - 36 pins at 0.331 ns (fail)
     - 0 pins over
   * - Record
     - power 275.54 mW against 96.85 mW (fail)
     - 19 of 19 within their bars (power 276.6 mW, recorded 275.91 mW)
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.9%, 99.3%
     - 99.9%, 99.3%
   * - DRC (437 of 2,183 windows), LVS
     - pass
     - pass, no M6.W.2 marker
   * - Power at TT, workload
     - 275.5 mW
     - 276.6 mW

Control mutant 93 survived again, as in Release 1.0. The bench gives the
same output with and without it in every run, and sign-off's proof that it
changes no output decides in some runs and not in others. ``tb/README.rst``
gives why no port of ``cle_top`` shows it.

Own checks, as they printed::

   PASS flat timing func SS
   PASS flat timing func FF
   PASS flat timing shift SS
   PASS flat timing shift FF
   PASS insertion delay SS: 105117 sinks within 640 ps
   PASS insertion delay TT: 105117 sinks within 640 ps
   PASS insertion delay FF: 105117 sinks within 640 ps
   PASS ir_VDD: 1.898% = partition 0.414% + top 1.484% (13.29 mV of 701 mV), at most 2.5%
   PASS ir_VSS: 1.703% = partition 0.391% + top 1.313% (11.93 mV of 700 mV), at most 2.5%
   PASS ir_VDDA: 0.312% (2.18 mV) at the top, at most 2.0%
   SCAN CHAINS PASS
   SCAN SHIFT PASS
   XPROP PASS

Flat timing's worst slacks were setup +26.90 ps and hold +24.22 ps in func
at SS, hold +11.78 ps in func at FF, and hold +22.50 ps (SS) and +11.78 ps
(FF) in shift. The latest clock arrivals were 575.95 ps at SS (at
``u_engine.u_seq_store.g_macro[0].u_sram.u_ram/clk``), 445.90 ps at TT and
380.59 ps at FF.

At SS the insertion splits as bypass mux and root 63.4 ps, trunk to the
partition's clock pin 222.0 ps and partition tree 270.7 ps. The trunk took
41 ps more than in Release 1.0 and stands 52 ps over its planned 170 ps,
and the whole path stays 64 ps inside the 640 ps cap. The flat shift hold at
FF that failed in Release 1.0 (-3.45 ps on ``ring_out_data[13]``) now
passes with the output allowance of the shift repair.

The layout check passed every item, among them partition utilization
63.13% at the floorplan and 65.76% routed, SLVT 11.93% (cle_part), 18.20%
(cle_top) and 13.11% over all cells, channels of 12.000 um, no cell within
10 um of the PLL and no signal shape over it, and the bypass mux 10.46 um
from CLKOUT.

Hand-off
--------

``make handoff`` from the same build wrote 25 files and read them back::

   handoff: 25 files in build/handoff
     files: 25 in the manifest, 25 expected
   PASS handoff check

They are the merged GDS, the LEF with the notch and the PLL keep-out, the
Liberty of cle_top at SS, TT and FF in the functional and the shift mode,
the SPEF of both levels at each corner, both final netlists, the SDC of both
modes as kept and as resolved, and the five PLL views.

CI
--

``.ci/run`` from a fresh clone of the release commit with an empty HOME
passed 14 of 14 steps in 1,519 s (25 minutes), beside this run's flow and
sign-off. A second run from a fresh clone of commit fc5a4b2, with an empty
HOME and no other run on the machine, passed
14 of 14 in 1,996 s (33 minutes). Commits after fc5a4b2 change only this
record.

What was not run
----------------

- DRC ran, as sign-off sets it, on 437 of the die's 2,183 windows; the rest
  of the die was not checked by the deck.
- The extraction rules are one model for every corner, and the SRAMs and
  the PLL have typical views only, so every figure that rests on them is an
  estimate.
- Capture mode has no Liberty and no constraint set.
