Release 2.2
===========

Release 2.2 is commit c649409: Release 2.1's two levels, built again from
the same sources, and ECO 2 on Release 2.1's routed top. ECO 2 is a
metal-only change built from 18 spare cells. The ring node now refuses a
PLL_MULT write outside 3.0 to 11.5 and VERSION reads 0x0302 (`ECO 2
<eco2.rst>`_). One ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=15``
in a fresh clone with an empty build folder built both levels, made the
ECO on the routed top, ran the sign-off command with ``--release`` on
cle_part, cle_top and cle_top_eco2, and ran every own check on the top and
on the ECO's top. ``make handoff``, from the ECO's top, and ``make
handoff-compare`` followed in the same build. The run took 7,239 s (2 hours
1 minute). All three configurations ended SIGNOFF PASS with their records
compared (19 of 19 each), the ECO's nine goals were met, and all 26 steps
of ``make signoff`` and both hand-off steps passed, so **Release 2.2 is
signed off**.

The records of cle_part and cle_top are Release 2.1's. They were written by
whole runs with ``--record`` on the development build of commit 619c669,
whose layouts this build made again. The ECO's start check found this
build's routed top equal to Release 2.1's checksum. The record of
cle_top_eco2 was written by a whole run with ``--record`` on the
development build of commit cb01a8c, whose ECO stage and patched copy are
the release's.

Three earlier attempts signed nothing off:

- The first, on commit cb01a8c, failed the ECO's size, equiv and gatesim
  checks, because a clean build had not synthesized the patched copy that
  they read. Commit c649409 makes ``make signoff`` build it first.
- The second, on c649409, had passed the layouts, the ECO and the patched
  synthesis when the build machine was restarted and every run on it ended.
- The third, on the same commit, passed cle_part in 1,120 s. It was then
  stopped because its clone lay where sign-off could not find the locked
  limits, so its lock check was not applicable. The fourth run, recorded
  here, was started where sign-off reads them, as Release 2.1's was, 32
  minutes into its session. It ended 2 hours 33 minutes in.

The run
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
     - Time
   * - gds-part, views-part
     - passed
     - 226 s, 19 s
   * - gds-top (with the routed repair)
     - passed
     - 392 s
   * - power-sources
     - passed, the committed feed points written again unchanged
     - 7 s
   * - eco, synth-eco, eco-design
     - passed: start checksum equal, 69 connections, 18 spares, no marker
       or antenna; the patched copy synthesized; its design description
     - 61 s, 13 s, 1 s
   * - signoff-part (``--release``)
     - SIGNOFF PASS, 29 checks
     - 1,216 s
   * - signoff-top (``--release``)
     - SIGNOFF PASS, 30 checks
     - 2,083 s
   * - signoff-eco (``--release``)
     - SIGNOFF PASS, 31 checks
     - 1,983 s
   * - flat-timing, insertion-delay, layout-check, spare-check, ir-sum,
       scan-shift, x-check (released top)
     - passed
     - 57, 54, 39, 23, 1, 25, 16 s
   * - equiv-eco
     - EQUIVALENT, the ECO's routed netlist against the patched RTL
     - 15 s
   * - eco-xor
     - XOR PASS, 48 layers, 12 differ, none below M1
     - 483 s
   * - eco-unit-test
     - passed, the patched unit benches
     - 213 s
   * - the same seven own checks on the ECO's top (the spare check aside)
     - passed
     - 4 minutes
   * - handoff, from the ECO's top, with its read-back and the spare lists
     - passed
     - 93 s
   * - handoff-compare against Release 2.0's abstracts
     - both equal: cle_top (288 pins), cle_part (301 pins)
     - 0 s

Sign-off, cle_part::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 868 s
   PASS  mutants      2 of 2 items passed, 1033 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cle_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off, cle_top::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2078 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off, cle_top_eco2::

   PASS  frozen       7 of 7 items passed, 285 s
   PASS  equiv        6 of 6 items passed, 357 s
   PASS  gatesim      24 of 24 items passed, 734 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cle_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check found no change in base_layers, placement, clock_tree,
ports, pins, pin_order and outline. The goals read::

   pass cells_added | 0 (at most 0)
   pass cells_removed | 0 (at most 0)
   pass cells_moved | 0 (at most 0)
   pass cells_resized | 0 (at most 0)
   pass nets_rerouted | 44 (at most 60)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cle_part
     - cle_top
     - cle_top_eco2
   * - Setup at SS, func
     - +15.0 ps
     - +27.6 ps
     - +27.5 ps
   * - Hold at FF, func and shift
     - +4.2 ps
     - +10.6 ps
     - +10.6 ps
   * - Static IR, VDD
     - 0.48% (at most 0.7%)
     - 1.51% (at most 1.8%)
     - 1.51%
   * - Power on the workload
     - 45.56 mW
     - 260.04 mW (goal at most 270.0 mW)
     - 260.04 mW
   * - Cells at synthesis
     - 72,701
     - 47,982 (goal at most 55,000)
     - 47,485, the patched copy
   * - Lines and branches covered
     - 99.7% and 99.3%
     - 99.9% and 99.3%
     - 99.9% and 99.3%
   * - Mutants caught, all and control, by the design's own bench
     - 29 of 30 and 14 of 20
     - 28 of 30 and 20 of 20
     - 28 of 30 and 20 of 20
   * - DRC markers judged, markers in rules that stock blocks break too
     - 0, 23,298
     - 0, 164,155
     - 0, 164,029

The ECO's worst paths are the released top's: setup at SS from
s_axis_tdata[0] to u_ingress.hold_data[0], hold at FF from
u_regs.take_data[78] into the sequence store's SRAM. The ECO moved both by
at most 0.1 ps, against the 3 ps that ECO 2 allows.

Own checks
----------

Flat timing across both levels gives the same worst paths on the released
top and on the ECO's top::

   flat func SS setup all  worst  21.21 ps  u_egress.m_axis_tdata[17]$_SDFFE_PP0P_/QN -> m_axis_tdata[17]
   flat func FF hold  all  worst  11.42 ps  u_regs.take_data[78]$_DFFE_PP_/QN -> u_engine.u_seq_store.g_macro[2].u_sram.u_ram/wd_in[78]

Insertion delay is 571.56 ps at SS on both tops (at most 640 ps). The IR
sum over both levels gives VDD 1.990%, VSS 1.344% and VDDA 0.312% on both.
The scan shift and capture simulation and the four-state run passed on
both tops. The spare check passed on the released levels, and the hand-off
lists 18 used, 1,532 free and 268 tie cells at the top and 1,145 free and
177 tie cells in the partition. Every Liberty view (func and shift, at SS,
TT and FF) was read back with its arcs.

The mask XOR (``build/flow/cle_top/reports/asap7/cle_top/eco2/xor.rpt``)::

   gds_xor: [32/48] 55/0 V5 drawing (via): 101,443 and 101,474 shapes, 123 XOR polygons of 0.094464 um2
   gds_xor: [35/48] 70/0 M7 drawing (metal): 68,645 and 68,686 shapes, 30 XOR polygons of 15.682368 um2
   gds_xor: [37/48] 80/0 M8 drawing (metal): 13,261 and 13,261 shapes, 0 XOR polygons of 0.000000 um2
   gds_xor: XOR PASS

The ECO's equivalence (``make equiv-eco``) ended::

   Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one),
   assuming inputs held at constants: scan_en=0 ...

DRC where the ECO changed wires
-------------------------------

Sign-off's DRC checks a sample of the die's 10 um windows, so it was read
which windows of the ECO's draw hold the rerouted wires.
``scripts/drc_window_cover.py`` takes the nets whose routing differs
between Release 2.1's routed DEF and the ECO's, maps each wire segment, old
and new, onto the die's grid of windows, and places each window that the
deck ran on by its vias, which lie within the window grown by 1 um. A
window whose vias fit more than one place, or that holds no via, is left
unplaced and counted. The script fails when no checked window holds a
changed segment, or when two windows of a draw fall on one place. It was
seen failing on the partition's draw, which lies off the top's changed
area.

Four more draws of the ECO's DRC ran after the release on the same build,
two at a time, each with its own output folder (``signoff run
signoff/cle_top_eco2.toml --only drc --seed N -j 7 --out FOLDER``), in
2,663 to 3,006 s::

   $PYTHON_EXE scripts/drc_window_cover.py --windows 2183 \
       --released build/flow/cle_top/results/asap7/cle_top/base/6_final.def \
       --changed build/flow/cle_top/results/asap7/cle_top/eco2/6_final.def \
       --drc build/signoff/cle_top_eco2/drc SEED101/drc SEED202/drc SEED303/drc SEED404/drc

   cover: 44 nets differ, 44 with wires, old or new
   cover: the die's 2183 windows are 59 columns by 37 rows, 9.980 by 9.946 um
   cover: 27 of the die's windows hold a changed segment
   cover: 25 of the 27 windows with a changed segment were checked in 5 draws; not checked (column, row): (39, 7) (39, 12)
   cover: PASS

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows with a changed segment checked
     - Windows not placed
     - Markers judged
     - Markers in rules that stock blocks break too, not judged
   * - Release run
     - 18 of 27, cluster 11's among them
     - 33 of 437
     - 0
     - 164,029
   * - Seed 101
     - 21 of 27
     - 29 of 437
     - 0
     - 166,499
   * - Seed 202
     - 21 of 27
     - 30 of 437
     - 0
     - 164,945
   * - Seed 303
     - 20 of 27
     - 28 of 437
     - 0
     - 168,065
   * - Seed 404
     - 21 of 27
     - 33 of 437
     - 0
     - 164,305

Every draw took 18 or more of the 27 windows, far more than the fifth of
the die that it checks, which suggests that the draw favours the top's own
routed area, but how it draws was not read. No draw found a marker in a
judged rule. Two windows with changed wires, (39, 7) and (39, 12), were in
no draw. The windows that the script left unplaced (28 to 33 a draw) hold a
few shapes each and no wire, all but one in files of 4 to 5 KB, and the one
with vias lies at the PLL, so neither of the two is among them.

What this run did not cover
---------------------------

- DRC ran on sign-off's sample, 437 of 2,183 windows at the top and 65 of
  324 in the partition. Of the 27 windows that hold the ECO's rerouted
  wires, the release's draw checked 18 and five draws together 25.
- Windows that the cover script could not place (28 to 33 a draw) are not
  counted as checked. They hold no wire, so they do not change its counts
  of windows with changed wires.
- At a release only the design's own bench counts for mutants, so the
  partition's control logic stays at 14 of 20, on the bar. Its six
  survivors are caught by the partition's control bench, which sign-off
  runs outside a release.
- The sign-off mutant draw of the ECO put no mutant in the range check, its
  status or VERSION. The shell's mutant check covers that logic (ECO 2
  multiplier range).
- The release's unit benches had the first three bench patches of ECO 2.
  The fourth, the reset window test of the PLL registers, landed after
  commit c649409 and is run by CI.
- Sign-off's bench check gave no note on the runs' time in this run. In
  earlier runs on a loaded machine it noted 43 s for ECO 2's bench and 57 s
  for Release 2.1's, against 40 s (ECO 2 multiplier range).
- CI ran from a clean clone of commit 8e73183 after the release, which
  adds the fourth bench patch, a report script and documents to c649409,
  with ``.ci/run`` on the otherwise idle build machine: 20 of 20 steps
  passed in 1,810 s.
  The ECO's metal stage took 13 s there, its equivalence 30 s and the
  patched unit benches 218 s.
