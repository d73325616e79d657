Partition to GDS
================

The partition was taken from its placement to GDS with ``make gds-part`` and
its views were written with ``make views-part``. The netlist came from the RTL
with the reset synchronizer at the partition's reset pin, synthesized again for
this run. Each stage starts from the saved database of the stage before, in
``build/flow/cle_part``.

The clock tree comes from the clock pin at the northeast corner. The four
SRAMs' clock pins are taken off the clock net before the tree is built and
hung on the nearest leaf of the register tree after it. The port delays are
then set again against the built tree, and setup and hold are repaired at the
slow and the fast corner, with a hold margin of 10 ps. After detailed routing,
a repair on extracted wires times the functional and the shift mode together,
aims at 10 ps of setup margin and at a slew of 160 ps, and routes what it
changes.

Results
-------

Setup is at the slow corner, hold at the slow and the fast corner, both with
5% derates. The clock is propagated from the tree on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Utilization
   * - Synthesis
     - about 1:00
     - +1 ps (estimate)
     -
     -
     -
     -
     -
   * - Placement, repaired
     - 0:50
     - -17.1 ps
     - -17 ps
     - +1.1 ps
     -
     -
     - 63.6%
   * - Clock tree, repaired
     - 0:18
     - +3.1 ps
     - 0
     - +10.0 ps
     -
     -
     - 64.1%
   * - Global route, repaired
     - 0:15
     - +12.4 ps
     - 0
     - +10.2 ps
     - none
     -
     - 65.6%
   * - Detailed route, routed repair
     - 0:47
     - +10.4 ps
     - 0
     - +12.6 ps
     -
     - 0
     - 66.0%
   * - Fill cells, final report and GDS
     - 0:21
     - +7.4 ps
     - 0
     - +12.6 ps
     -
     - 0
     - 66.0%
   * - Views (three Liberty files and the LEF)
     - 0:20
     -
     -
     -
     -
     -
     -

The wall times are those of the steps' logs under ``make NUM_CORES=8``. The
synthesis time is the make run's total less its steps. ``make gds-part
views-part`` from the placement took 2:26 in all. Global routing left 5 gcell edges
over the capacity that it keeps in hand, all with free tracks, so no edge is
over its real capacity. No pin exceeds the slew limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard-cell area
     - 13,881 um2 (5,618 um2 of SRAMs)
   * - Clock buffers
     - 588, SLVT, depth 9 to 12
   * - Tree's own latency at SS
     - 266.2 to 279.0 ps, skew 12.8 ps
   * - Latency at SS with derates, from the routed view session
     - 204.0 ps (earliest register) to 301.6 ps (SRAM clock pin)
   * - Timing repair cells at the end
     - 7,667 buffers and 1,682 inverters, most of them for hold

All figures are from the logs and reports of ``make gds-part views-part``
(``build/flow/cle_part/logs`` and ``reports``). The latency of 301.6 ps,
counted with the 5% late derate, leaves 63 ps of the partition's 365 ps share.

Decisive runs
-------------

Clock tree buffers
~~~~~~~~~~~~~~~~~~

The first tree used LVT buffers up to BUFx16f. It was 12 to 14 levels deep,
and its own latency was 366.2 to 375.3 ps, over the partition's 365 ps share
before any derate. A tree of SLVT buffers of the same sizes, built on the same
placement, came out at 266.3 to 278.1 ps, 9 to 12 levels deep. The flow now
builds the tree from SLVT buffers, which add about 600 cells to the SLVT share.

SRAM clock pins
~~~~~~~~~~~~~~~

In the first tree the SRAMs' clock pins were hung on the first net named as a
leaf that drove registers. The tree joins buffers, registers and clock gates
on one net high up, so that net was early, and the SRAM in lane 0 was clocked
at 125.3 ps against 415.4 ps for the latest register. That took 217 ps of
setup skew from a register into the SRAM, and the tree stage ended at
-31.0 ps (TNS -127 ps). The hook now takes only nets that drive nothing but
registers, and the SRAMs' clock pins sit at 301.6 to 341.2 ps, at the late end
of the registers' spread.

SRAM strip
~~~~~~~~~~

With the SRAMs flush with the core's south edge, no horizontal layer crosses
them, so a wire between the middle channel and the east region goes round the
SRAMs' north end. Global routing read the worst setup path at -204.0 ps,
through a repair buffer whose wire ran 42 um apart by placement.

.. code-block:: text

   u_buffer.sample_re[10]$_DFF_P_/QN      390.02
   load_slew11037/Y (BUFx3_ASAP7_75t_SL)   439.33
   load_slew11038/Y (BUFx3_ASAP7_75t_SL)   686.99   (247.67 ps)
   ...
   g_lane[0].u_lane.u_multiply.partial_re[17]$_DFF_P_/D   -204.02 slack

The routed repair closed setup there (+10.5 ps), but such wires stayed. One
ran 259 um from (73.3, 1.6) to (115.2, 1.6) um, and sign-off timed five pins
over the 320 ps slew limit, the worst at 643 ps, where the flow's own
extraction read 313 ps. A repair aimed at 160 ps then made new wires of the
same kind (278 um, 346 ps in the final report), and took 7 minutes.

The SRAMs now sit 2.16 um above the core's edge. Their halo takes the rows
under them, which leaves a strip of 3.24 um for wires only. With it, global
routing read +12.4 ps in place of -204.0 ps, the routed repair needed one
round of 25 s, and no pin is over either slew aim.

.. list-table::
   :header-rows: 1

   * - Figure
     - SRAMs at the core's edge
     - SRAMs 2.16 um above it
   * - WNS at global route
     - -204.0 ps
     - +12.4 ps
   * - WNS and hold, final report
     - +10.1 ps, +9.6 ps
     - +7.4 ps, +12.6 ps
   * - Pins over 320 ps, final report
     - 6
     - 0
   * - Routed repair
     - 7:16, 37 rounds
     - 0:25, 1 round

Shift mode
~~~~~~~~~~

The flow's constraints time the functional mode, in which scan_in has no hold
check. Sign-off's shift mode missed hold from scan_in[2] to the first register
of its chain, by 5.7 ps at TT and 12.8 ps at FF. The routed repair now reads
the shift repair constraints as a second mode at both corners and repairs hold
in both modes.

Sign-off timing
---------------

``signoff run signoff/cle_part.toml --only timing`` on the final layout passed
slack (setup +7.6 ps, hold +12.2 ps over all modes and corners), electrical,
corners, constrained, exceptions, sdc and parasitics, and failed clocks:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 87.54 ps (at most 60), g_lane[0].u_profile.tap_first_4$_DFF_P_/CLK; 18 of 23251 pins over
         fail slew/shift/TT: 87.54 ps (at most 60), g_lane[0].u_profile.tap_first_4$_DFF_P_/CLK; 18 of 23251 pins over

The tree builder read at most 44.8 ps of slew at a register, at SS on
estimated wires, so 18 clock pins lost their slew in routing. They are not
mended yet. The layout, grid, routing and DRC checks of sign-off were run only
on the earlier layout with the SRAMs at the core's edge, where placement, grid,
macros and routing passed.

Not done
--------

The 18 clock pins over the 60 ps slew limit at TT still fail sign-off's clocks
check. Sign-off's drc, lvs, power and ir checks were not run on the partition.
