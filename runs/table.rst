Runs
====

Setup is at the slow corner. Hold is at the slow corner, and from the clock
tree on at the fast corner too. Both carry 5% derates. Before clock tree synthesis
the clocks are ideal. Overflow is that of global routing over the real
capacity of each gcell edge, and the DRC count is the router's after detailed
routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
   * - `First synthesis <synthesis-first.rst>`_
     - cle_part
     - synthesis
     - +1 ps (estimate)
     -
     -
     -
     -
     - 11,260 um2 cells
   * - `First synthesis <synthesis-first.rst>`_
     - cle_top
     - synthesis
     - +4 ps (estimate)
     -
     -
     -
     -
     - 9,253 um2 cells
   * - `First placement <placement-first.rst>`_
     - cle_part
     - placement, repaired
     - +16.2 ps
     - 0
     - +21.3 ps
     -
     -
     - 13,092 um2 cells, 63.3% of the core
   * - `First placement <placement-first.rst>`_
     - cle_top
     - placement, repaired
     - -74.2 ps (clk_core -28.2 ps)
     - -507 ps
     - +26.6 ps
     -
     -
     - 10,915 um2 cells
   * - `Partition to GDS <partition-route.rst>`_
     - cle_part
     - global route, repaired
     - +12.4 ps
     - 0
     - +10.2 ps
     - 0 (5 edges over the reserve, with free tracks)
     -
     - 13,767 um2 cells, 65.6% of the core
   * - `Partition to GDS <partition-route.rst>`_
     - cle_part
     - GDS, extracted
     - +7.4 ps (sign-off +7.6 ps)
     - 0
     - +12.6 ps (sign-off +12.2 ps)
     - 0
     - 0
     - 13,881 um2 cells, 66.0% of the core
   * - `Top to GDS <top-route.rst>`_
     - cle_top
     - global route, repaired
     - -48.3 ps
     - -1,912 ps
     - +8.3 ps
     - 0 (634 edges over the reserve, with free tracks)
     -
     - 11,552 um2 cells, 68.5%
   * - `Top to GDS <top-route.rst>`_
     - cle_top
     - GDS, extracted
     - -24.3 ps
     - -364 ps
     - +8.3 ps
     - 0
     - 272
     - 11,552 um2 cells, 68.5%
   * - `First partition sign-off <partition-signoff-first.rst>`_
     - cle_part
     - whole sign-off, SIGNOFF FAIL
     - +7.6 ps
     - 0
     - +12.2 ps
     -
     - 0 (deck)
     - 30,297 um2 die
   * - `Flow items closed <flow-items-closed.rst>`_
     - cle_part
     - GDS, extracted
     - +14.1 ps
     - 0
     - +12.6 ps
     - 0
     - 0
     - 13,814 um2 cells, 65.8% of the core
   * - `Flow items closed <flow-items-closed.rst>`_
     - cle_top
     - global route, repaired
     - -12.3 ps
     - -12 ps
     - +10.0 ps
     - 0 (599 edges over the reserve, with free tracks)
     -
     - 11,488 um2 cells, 68.5%
   * - `Flow items closed <flow-items-closed.rst>`_
     - cle_top
     - GDS, extracted
     - +34.1 ps
     - 0
     - +7.7 ps
     - 0
     - 0
     - 11,488 um2 cells, 68.5%
   * - `Shift timing and IR at the top <top-shift-and-ir.rst>`_, balanced port clocks
     - cle_top
     - GDS after the routed ECO
     - +13.8 ps
     - 0
     - +11.5 ps
     - 0
     - 0
     - 11,660 um2 cells, 68.6%
   * - `Shift timing and IR at the top <top-shift-and-ir.rst>`_, M9 straps of 2.4 um
     - cle_top
     - GDS after the routed ECO
     - -15.1 ps
     -
     - +12.2 ps
     -
     - 195 (M9 spacing)
     -
   * - `Shift timing and IR at the top <top-shift-and-ir.rst>`_, m_axis reset synchronizer, final
     - cle_top
     - GDS after the routed ECO
     - +20.4 ps
     - 0
     - +12.4 ps
     - 0 (669 edges over the reserve, with free tracks)
     - 0
     - 11,808 um2 cells, 68.6%
   * - `Partition sign-off pass <partition-signoff-pass.rst>`_
     - cle_part
     - whole sign-off, SIGNOFF PASS
     - +18.0 ps
     - 0
     - +12.0 ps
     -
     - 0 (deck)
     - 30,297 um2 die
   * - `First whole sign-off of the top <top-signoff-first.rst>`_
     - cle_top
     - whole sign-off
     - met in func and shift
     - 0
     - -3.3 ps (one shift endpoint at FF)
     -
     - 792 (M6.W.2, deck)
     - 216,678 um2 die
   * - `Static IR and supply via stacks at the top <top-ir-and-stacks.rst>`_, SRAM strap pairs and grids, 6-cut stacks, shift repair allowance
     - cle_top
     - GDS after the routed ECO
     - +10.5 ps
     - 0
     - +10.2 ps
     - 0 (232 tracks on 223 edges over the reserve, none short)
     - 0
     - 11,394 um2 cells, 68.4%
   * - `Release 1.0 <release-1.0.rst>`_, cle_part
     - cle_part
     - whole sign-off, SIGNOFF PASS
     - +18.0 ps
     - 0
     - +12.0 ps
     -
     - 0 (deck)
     - 30,297 um2 die
   * - `Release 1.0 <release-1.0.rst>`_, cle_top
     - cle_top
     - whole sign-off, SIGNOFF FAIL (IR, slew, record)
     - +11.4 ps
     - 0
     - +9.9 ps
     - 0 (232 tracks over the reserve, none short)
     - 0 (deck and router)
     - 216,678 um2 die, 11,160 um2 cells
   * - `Closure after Release 1.0 <after-release-1.0.rst>`_, M8 every 6.4 um, trial
     - cle_top
     - GDS after the routed ECO, --only sign-off
     - +3.3 ps
     - 0
     - +12.0 ps
     - 0 (1,071 tracks over the reserve, none short)
     - 0 (router)
     - 11,423 um2 cells
   * - `Scan-enable slew at the top <scan-enable-slew.rst>`_, limits of the held nets in the routed repair
     - cle_top
     - GDS after the routed ECO, --only sign-off
     - +11.4 ps
     - 0
     - +9.9 ps
     -
     - 0 (router)
     - 11,394 um2 cells
   * - `Supply feed of the partitions <partition-feed.rst>`_, denser M8 and split stacks over the partitions
     - cle_top
     - GDS after the routed ECO, --only sign-off
     - +7.6 ps
     - 0
     - +12.2 ps
     - 0 (306 tracks over the reserve, none short)
     - 0 (router), 210 M6.W.2 (deck, 437 windows)
     - 11,410 um2 cells
   * - `Release 1.1 <release-1.1.rst>`_, cle_part
     - cle_part
     - whole sign-off at the release bars, SIGNOFF PASS
     - +18.0 ps
     - 0
     - +12.0 ps
     -
     - 0 (deck)
     - 30,297 um2 die
   * - `Release 1.1 <release-1.1.rst>`_, cle_top
     - cle_top
     - whole sign-off at the release bars, SIGNOFF PASS
     - +25.4 ps
     - 0
     - +11.8 ps
     - 0 (252 tracks over the reserve, none short)
     - 0 (deck and router)
     - 216,678 um2 die, 11,595 um2 cells
   * - `ECO 1 <eco1.rst>`_, first whole run
     - cle_top_eco1
     - whole sign-off, stopped once parasitics, power and IR had failed on
       the new flops' names
     - +25.6 ps
     - 0
     - +11.8 ps
     -
     - 0 (router)
     - 11,645 um2 cells
   * - `ECO 1 <eco1.rst>`_, whole run with ``--record``
     - cle_top_eco1
     - whole sign-off, SIGNOFF PASS, 30 checks
     - +25.6 ps
     - 0
     - +11.8 ps
     - 4 after the incremental global route, which then rerouted around them
     - 0 (deck and router)
     - 216,678 um2 die, 11,645 um2 cells
   * - `Release 1.2 <release-1.2.rst>`_, cle_top_eco1
     - cle_top_eco1
     - whole sign-off at the release bars, SIGNOFF PASS, 31 checks
     - +25.6 ps
     - 0
     - +11.8 ps
     - 4 after the ECO's incremental global route, which then rerouted around them
     - 0 (deck and router)
     - 216,678 um2 die, 11,645 um2 cells
   * - `Power recovery <power-recovery.rst>`_, first gated layout
     - cle_top
     - sign-off's timing, clock, electrical, crossing and power groups; power 255.67 mW
     - +19.6 ps
     - 0
     - +12.3 ps
     - not read
     - 0 (router)
     - 216,678 um2 die
   * - `Power recovery <power-recovery.rst>`_, layout of commit ee58441
     - cle_top
     - sign-off's groups but coverage, mutants, gate simulation, equivalence, DRC and LVS, all passing; record written; power 255.55 mW
     - +16.7 ps
     - 0
     - +11.9 ps
     - 333 over at global route (most 4, on M6), none left after detailed routing
     - 0 (router)
     - 216,678 um2 die, 11,205 um2 cells
   * - `Release 2.0 <release-2.0.rst>`_
     - cle_part
     - whole sign-off at the release bars, SIGNOFF PASS, 29 checks
     - +18.0 ps
     - 0
     - +12.0 ps
     - as Release 1.1
     - 0 (deck and router)
     - 30,297 um2 die
   * - `Release 2.0 <release-2.0.rst>`_
     - cle_top
     - whole sign-off at the release bars, SIGNOFF PASS, 30 checks; power 255.50 mW
     - +16.7 ps
     - 0
     - +11.9 ps
     - 333 over at global route, none after detailed routing
     - 0 (deck and router)
     - 216,678 um2 die, 11,205 um2 cells
   * - `Spare cells <spare-cells.rst>`_, first partition with spares
     - cle_part
     - whole sign-off, SIGNOFF FAIL: tie nets named as their tie cells broke the parasitics and every check that reads the netlist; the rest passed
     - not read
     -
     - not read
     - not read
     - 0 (router)
     - 30,297 um2 die
   * - `Spare cells <spare-cells.rst>`_, whole run with ``--record``
     - cle_part
     - whole sign-off, SIGNOFF PASS, 28 checks
     - +15.0 ps
     - 0
     - +4.2 ps
     - none left after detailed routing
     - 0 (deck and router)
     - 30,297 um2 die, 13,983 um2 cells
   * - `Spare cells <spare-cells.rst>`_, top with spares, routed repair aiming 10 ps
     - cle_top
     - whole sign-off with ``--record``, SIGNOFF PASS, 29 checks, but flat timing -6.0 ps at SS; its record was replaced by the next run's
     - +1.5 ps
     - 0
     - +10.7 ps
     - none left after detailed routing
     - 0 (router)
     - 216,678 um2 die
   * - `Spare cells <spare-cells.rst>`_, whole run with ``--record``, repair aiming 30 ps
     - cle_top
     - whole sign-off, SIGNOFF PASS, 29 checks; power 260.04 mW
     - +27.6 ps
     - 0
     - +10.6 ps
     - none left after detailed routing
     - 0 (deck and router)
     - 216,678 um2 die, 11,438 um2 cells
   * - `Release 2.1 <release-2.1.rst>`_
     - cle_part
     - whole sign-off at the release bars, SIGNOFF PASS, 29 checks
     - +15.0 ps
     - 0
     - +4.2 ps
     - none after detailed routing
     - 0 (deck and router)
     - 30,297 um2 die, 13,983 um2 cells
   * - `Release 2.1 <release-2.1.rst>`_
     - cle_top
     - whole sign-off at the release bars, SIGNOFF PASS, 30 checks; power 260.04 mW
     - +27.6 ps
     - 0
     - +10.6 ps
     - none after detailed routing
     - 0 (deck and router)
     - 216,678 um2 die, 11,438 um2 cells
   * - `ECO 2 <eco2.rst>`_, whole run with ``--record``
     - cle_top_eco2
     - whole sign-off, SIGNOFF PASS, 30 checks; power 260.04 mW; 44 nets rerouted, no cell changed
     - +27.5 ps
     - 0
     - +10.6 ps
     - none after the ECO's detailed routing
     - 0 (deck and router)
     - 216,678 um2 die, 11,438 um2 cells
   * - `Release 2.2 <release-2.2.rst>`_
     - cle_part
     - whole sign-off at the release bars, SIGNOFF PASS, 29 checks
     - +15.0 ps
     - 0
     - +4.2 ps
     - none after detailed routing
     - 0 (deck and router)
     - 30,297 um2 die, 13,983 um2 cells
   * - `Release 2.2 <release-2.2.rst>`_
     - cle_top
     - whole sign-off at the release bars, SIGNOFF PASS, 30 checks; power 260.04 mW
     - +27.6 ps
     - 0
     - +10.6 ps
     - none after detailed routing
     - 0 (deck and router)
     - 216,678 um2 die, 11,438 um2 cells
   * - `Release 2.2 <release-2.2.rst>`_
     - cle_top_eco2
     - whole sign-off at the release bars, SIGNOFF PASS, 31 checks; power 260.04 mW; 44 nets rerouted, no cell changed
     - +27.5 ps
     - 0
     - +10.6 ps
     - none after the ECO's detailed routing
     - 0 (deck and router)
     - 216,678 um2 die, 11,438 um2 cells
   * - `ECO 3 <eco3.rst>`_
     - cle_top_eco3
     - metal-only stage on Release 2.2's top, whole sign-off in the development build (29 checks passed, levels failed before the partition's run was made); 31 nets rerouted, no cell changed
     - +12.9 ps
     - 0
     - +10.6 ps
     - none after the ECO's detailed routing
     - 0 (deck and router)
     - 216,678 um2 die, 11,438 um2 cells
   * - `Release 2.3 <release-2.3.rst>`_
     - cle_top
     - whole sign-off at the release bars on commit 7e49f1a, SIGNOFF FAIL: 29 checks passed, record 18 of 19 (exceptions 30 against 28 recorded)
     - +27.6 ps
     - 0
     - +10.6 ps
     - none after detailed routing
     - 0 (deck and router)
     - 216,678 um2 die, 11,438 um2 cells
   * - `Release 2.3 <release-2.3.rst>`_
     - cle_part
     - whole sign-off at the release bars on commit 06dc3c3, SIGNOFF PASS, 29 checks, record 19 of 19
     - +15.0 ps
     - 0
     - +4.2 ps
     - none after detailed routing
     - 0 (deck and router)
     - 30,297 um2 die, 13,983 um2 cells
   * - `Release 2.3 <release-2.3.rst>`_
     - cle_top
     - whole sign-off at the release bars on commit 06dc3c3, SIGNOFF PASS, 30 checks, record 19 of 19
     - +27.6 ps
     - 0
     - +10.6 ps
     - none after detailed routing
     - 0 (deck and router)
     - 216,678 um2 die, 11,438 um2 cells
   * - `Release 2.3 <release-2.3.rst>`_
     - cle_top_eco3
     - whole sign-off at the release bars on commit 06dc3c3, SIGNOFF PASS, 31 checks, goals 9 of 9; the ECO's scan check failed (spare flop on no chain); 31 nets rerouted
     - +12.9 ps
     - 0
     - +10.6 ps
     - none after the ECO's detailed routing
     - 0 (deck and router)
     - 216,678 um2 die, 11,438 um2 cells
   * - `ECO 3 <eco3.rst>`_, scan splice
     - cle_top_eco3
     - metal-only stage with the spare flop spliced into chain 17, whole sign-off with --record in the development build, SIGNOFF PASS, 30 checks; 33 nets rerouted, no cell changed; own checks passed
     - +10.6 ps
     - 0
     - +10.6 ps
     - none after the ECO's detailed routing
     - 0 (deck and router)
     - 216,678 um2 die, 11,438 um2 cells
   * - `Release 2.3 <release-2.3.rst>`_
     - cle_part
     - whole sign-off at the release bars on commit 70c1f7a, SIGNOFF PASS, 29 checks, record 19 of 19
     - +15.0 ps
     - 0
     - +4.2 ps
     - none after detailed routing
     - 0 (deck and router)
     - 30,297 um2 die, 13,983 um2 cells
   * - `Release 2.3 <release-2.3.rst>`_
     - cle_top
     - whole sign-off at the release bars on commit 70c1f7a, SIGNOFF PASS, 30 checks, record 19 of 19
     - +27.6 ps
     - 0
     - +10.6 ps
     - none after detailed routing
     - 0 (deck and router)
     - 216,678 um2 die, 11,438 um2 cells
   * - `Release 2.3 <release-2.3.rst>`_
     - cle_top_eco3
     - whole sign-off at the release bars on commit 70c1f7a, SIGNOFF PASS, 31 checks, goals 9 of 9; 33 nets rerouted; all 26 steps of make signoff passed, hand-off passed
     - +10.6 ps
     - 0
     - +10.6 ps
     - none after the ECO's detailed routing
     - 0 (deck and router)
     - 216,678 um2 die, 11,438 um2 cells
