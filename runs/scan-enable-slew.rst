Scan-enable slew at the top
===========================

Release 1.0 left the top over the slew limit at 36 scan-enable pins of the
ingress FIFO, 0.331 ns at SS against 0.32 ns, in both modes. This run finds
why the flow's repair let that through, mends it at both levels, and makes
the flow check fail on such a miss.

Cause
-----

The functional constraints hold ``scan_en`` at 0, and the top's shift repair
constraints hold it at 1. The timer checks no slew, capacitance or fanout on
a net that case analysis holds, so none of the flow's repairs saw the scan
enable's tree: not the design repair after placement, not the one after
global routing, and not the routed ECO, which times both modes. A timing
session on the release's routed top read the worst pin both ways::

   with the case analysis      u_ingress.read_select[13]$_DFFE_PP_/SE   38.0 ps, not checked
   with scan_en free           u_ingress.read_select[13]$_DFFE_PP_/SE  339.9 ps against 320.0

Nothing marks ``scan_en`` as ideal or as dont-touch. The flow's limit and
corner are sign-off's: the SS libraries give 320 ps, and the routed repair
aims at 160 ps at both corners. The partition was spared because its shift
repair constraints leave ``scan_en`` free, so its routed repair checks the
tree in shift.

The stitched tree does not last either. The first timing-driven placement
replaced its 657 BUFx4 cells with 725 repair buffers of BUFx2 to BUFx8 and up
to 46 loads, and timing repair after placement and after the clock tree
rebuilt it twice more. The failing net ended on a BUFx2 with 34 scan-enable
pins and one buffer. ``SCAN_ENABLE_FANOUT`` therefore shapes only the first
placement, and it stays at 24. The earlier trial with 16 passed without any
repair having checked the tree, so its margin held by chance.

The layout tool's warning in the ECO's log named the same pin at 339.7 ps,
but the flow check read no log of the ECO session and sorted the warning
under no check.

Fix
---

The routed repair, which is the last step to change either level's netlist,
runs a second time in the functional mode with every input port that case
analysis holds set free, and holds the ports again afterwards. Freed, the
test ports also reach the clock muxes' selects and move clock arrivals by a
picosecond or two, so that second repair makes no hold repair and aims at no
setup margin. It freed ``scan_clk``, ``scan_en`` and ``scan_mode`` at the
top, where it added 2 buffers and resized 1 cell on the scan-enable tree, and
``scan_en`` at the partition, where it found nothing to mend.

The flow checks' report of each checked stage now counts the pins over their
slew, capacitance and fanout limits at the slow and the fast corner, with the
held ports freed. Once routed, ``make flow-check`` fails on any such pin and
on a limit warning of the routed stages, unless ``signoff/pending`` lists the
level's ``_flow_slew``, ``_flow_capacitance`` or ``_flow_fanout`` key. It
also reads the ECO session's log as a stage of its own. A self-test runs the
check on copies of the top's run, each with one miss put in, ahead of every
flow check.

Results
-------

The build folder started as a copy of Release 1.0's. ``make gds-part
views-part`` reran the partition from routing, and its final DEF and views
came out byte for byte as before. ``make gds-top`` then reran the top from
synthesis, both with ``NUM_CORES=4``. The top's routed ECO repeated the
release's figures round for round up to the second routed repair. The top
was judged with ``signoff run
signoff/cle_top.toml --only electrical,slack``, and with ``--only electrical``
again after the two slew rows left ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - Slew at SS, sign-off, func and shift
     - 36 pins over, worst 0.331 ns
     - 0 pins over
   * - Capacitance at SS, TT and FF, sign-off
     - 0 pins over
     - 0 pins over
   * - Fanout
     - no limit in Liberty or the SDC
     - no limit in Liberty or the SDC
   * - Worst scan-enable slew at SS, flow extraction
     - 339.9 ps
     - 149.8 ps
   * - Pins over a limit at SS and FF, flow check
     - 36 (slew at SS)
     - 0
   * - Setup at SS, sign-off, func
     - +11.4 ps
     - +11.4 ps
   * - Hold at FF, sign-off, func and shift
     - +9.9 ps
     - +9.9 ps
   * - Setup and hold, flow, routed top
     - +10.5 ps, +10.2 ps
     - +10.5 ps, +10.2 ps
   * - Standard-cell area, routed top
     - 11,393.5 um2
     - 11,393.6 um2

The check on the release's layout, with its limit counts taken from the
release's final database::

   FAIL     cle_top slew limit at SS: 36 pins over at finish (u_ingress.read_select[13]$_DFFE_PP_/SE 339.89 320.00, ...)

and on this run::

   PASS     cle_top slew limit at SS: 0 pins over at finish, 3 held ports freed (scan_clk 0, scan_en 0, scan_mode 0)
   PASS     cle_part slew limit at SS: 0 pins over at finish, 1 held ports freed (scan_en 0)

Not checked
-----------

No whole sign-off run was made. Sign-off ran only its electrical and slack
checks on the top, so IR, power, DRC, LVS and the rest are unjudged on this
layout. The partition's sign-off run in the build folder is the release's,
whose GDS this run reproduced. Flat timing across both levels was not run.
The design repairs after placement and after global routing still do not see
the held nets, so the tree reaches routing as the timing repairs left it.
