Spare cells (Release 2.1)
=========================

Release 2.0 holds no spare cell at either level, so a fix found after
tape-out would need new base layers in cle_part and in cle_top. Release 2.1
adds clusters of spare cells to both levels, so that a fix of the size that
a register-ring or control fix needs (tens of gates and a few flops) can be
made in metal only, anywhere on either level. The function, the RTL, the
netlists at synthesis, LANES = 2, the 23 SRAMs, the pins, the outlines, the
partition placement and the pin tables stay Release 2.0's.

Plan
----

This plan was committed before the layout scripts changed. Its first
figures came from the spare stage run on Release 2.0's global placement of
each level (``3_3_place_gp.odb`` of the development build at commit
87aadc5). The plan was then corrected where the placed levels and a
reading of it by a reader who did not write it (design review, P1 to P6)
showed faults, and its table comes from the stage in the flow.

Cluster mix
~~~~~~~~~~~

A small fix is built from inverting gates, a few complex gates that save
a level of logic, a parity or compare bit, a mux, drivers for a longer
wire, and a register or two. Every cluster holds the same gates at both
levels, since the fixes expected at the top (ring node, FIFO port sides,
sequencer control) and in the partition (step and drain control) are made
of the same kinds of logic.

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - Cell (RVT)
     - Count
     - Reason
   * - NAND2x1, NOR2x1
     - 3, 3
     - any function, and the most common gates of a control fix
   * - NAND3x1, NOR3x1
     - 2, 2
     - decodes and qualifiers of three terms in one level
   * - AOI21x1, OAI21x1
     - 2, 2
     - an enable or a reset term added to an existing condition
   * - AOI22x1, OAI22x1
     - 1, 1
     - two-way selects and sums of products in one level
   * - XOR2x1, XNOR2x1
     - 1, 1
     - a parity, compare or toggle bit
   * - AO22x1
     - 1
     - a mux, with an inverter for the select, as the clock mux wrapper does
   * - INVx1, INVx3
     - 2, 1
     - inversion and a stronger driver for a fanout of a few loads
   * - BUFx2, BUFx4
     - 1, 1
     - a repeater for a wire of some tens of microns, or a hold delay
   * - SDFHx1
     - 2 on each clock root in reach
     - a register, of the same scan flop as the design's own
   * - DFFASRHQNx1
     - 1 on each clock root whose flops with a reset are in reach
     - a register with an asynchronous set or reset, for a fix to a reset
       synchronizer or a FIFO side's reset hand-over

That is 24 gates and 2 flops for each clock root. The ``xp`` and ``x1p``
sizes, which the flow keeps out of the design, stay out here too. RVT is
the design's main threshold (71% of the partition's cells) and leaks least,
and no spare joins the SLVT count. A fix on a path that needs a faster
cell than RVT is not a metal-only fix, and is not planned for.

The spare flops take the clock of the region around them. Each cluster
gets a pair of SDFHx1 for every clock root with a flop within 30 um of its
site, where a flop's root is its clock net traced back through the clock
gates to the ungated net. In the partition that is always clk_core. At
the top, clusters near the ingress FIFO's write side, the egress FIFO's
read side and the ring node also get pairs on s_axis_aclk, m_axis_aclk and
ring_clk, so that a fix on a port side finds registers of its own clock.
Where flops with an asynchronous set or reset (the reset synchronizers,
DFFASRHQNx1) lie within 30 um, the cluster also gets one DFFASRHQNx1 on
their root.

Count and grid
~~~~~~~~~~~~~~

Every flop must lie within 30 um (Manhattan) of a complete cluster, that
is one with the whole gate mix and a flop pair on that flop's own root,
measured to the cluster's farthest cell. A single cluster is 24 gates,
while a fix may need tens of gates and a few flops, so every flop must
also have at least 48 spare gates and 4 spare flops of its own clock in
the clusters within 60 um, two clusters' worth. Holding two whole
clusters within 30 um of every flop would double the count, and 60 um of
wire costs a control fix little.

A diamond lattice covers the plane with the fewest points for a Manhattan
reach: points stand on rows a pitch apart, a pitch apart within a row at
twice the pitch, every other row shifted by one pitch, so each point covers
the diamond of radius one pitch. Only points with a flop within one pitch
are kept. Once the lattice's clusters are legalized, the stage measures
every flop against them as the check does, and adds a cluster at the first
flop that lies beyond 27 um of a complete cluster, or that lacks the
capacity above, until no flop does. The 3 um left from the reach are for
flops that move in resizing, detailed placement and the tree.

The pitch was found from the placed levels. The plan first set it at
26 um, and the first placed partition then left 66 of 23,251 flops at
30.1 um, since a legalized cluster spreads up to 8 um from its point and
flops moved after the sites were chosen. At 24 um with added sites the
partition needed 23 added clusters (59 in all), and at 22 um 3 (44 in
all), at the top 2 (54 in all), which is the pitch kept.

.. list-table:: The stage in the flow of Release 2.0's netlists, pitch 22 um
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - 1% of that
     - Lattice points
     - Clusters added
     - Clusters
     - Spare gates and flops
     - Tie cells
     - Spare area
   * - cle_part
     - 72,701
     - 728
     - 41
     - 3
     - 44
     - 1,056 + 89 = 1,145 (1.57%)
     - 177
     - 160.8 um2
   * - cle_top
     - 47,982
     - 480
     - 52
     - 2
     - 54
     - 1,296 + 196 = 1,492 (3.11%)
     - 257
     - 230.8 um2

The partition's count is set by the grid as much as by the 1% bar, and the
top's by the grid, since the top's flops are spread over the channels, the
west and north strips and the top region. The spare area adds 0.7 points
of utilization to the partition's rows, whose placement may grow ten
points over its 63%, and 0.7 points to the top's.

Power is estimated from Release 2.0's top, where the clock network and the
clock pins of about 4,700 ungated flops draw about 15 mW, or about 3 uW a
flop. The spare flops (89 in each partition and 196 at the top, 552 in
all) then add about 1.7 mW at clk_core's rate, less for the port and ring
clocks, and the tied gates only leakage, which is below 0.01 mW at TT. The
top's power on the workload is expected near 257 mW against the goal of
270.0 mW.

Placement
~~~~~~~~~

The spares are added in a stage of their own, ``flow/spare_cells.tcl``,
run after global placement at each level. The stage keeps the database
without spares as ``3_3_place_function.odb`` and writes its result as the
global placement that resizing and detailed placement continue from.

- Flops that global placement left off the rows (over a macro, at the top
  over a partition) are taken at the nearest row, where detailed
  placement will put them, before the lattice is laid.
- The lattice is laid over the core and its points moved onto the nearest
  row, so that no site lies in the notch, the PLL keep-out (a placement
  blockage with its rows cut), a macro halo or between rows. The channels
  between the partitions hold rows and flops like the rest of the top, and
  take clusters under the same rule.
- Each cluster's cells start in a block about 4 um wide at the site. The
  placed cells are locked, and detailed placement legalizes the spares
  alone into free sites around the point. The spares are then fixed, and
  the other cells return to placed.
- Every input of a spare is tied low through a TIELOx1 of the cluster, at
  most 16 inputs a tie cell, except SETN and RESETN of the reset flop,
  which a TIEHIx1 holds high. Every output is left unconnected, so no net
  with a single pin is written. Each tie net is named after its tie cell
  with ``_y`` added, since a parasitics reader takes a net node that
  shares a cell's name for a pin of that cell.
- Names start with ``spare_``, then the cluster number and the cell
  (``spare_07_nand2x1_1``, ``spare_07_flop_25``, ``spare_07_tie_2``), so
  that every script finds the spares by one query.
- Gates, tie cells and tie nets are marked dont-touch, so that no repair
  resizes, removes or buffers them. The flops stay free, since a
  dont-touch sink stops the tree builder.
- Spare flops are on their region's clock tree, on the ungated root, so a
  fix that uses one needs no clock wiring. They take part in the tree's
  balance like any sink. Their D, SI and SE pins are tied low, and they
  join no scan chain: chains, their lengths and the scan ports stay
  Release 2.0's, and a flop whose data input is tied low and whose output
  is open has no fault to test. A fix that puts a spare flop to use can
  join SE to the scan enable and splice SI and QN into the nearest chain
  in metal.

Netlists at synthesis
~~~~~~~~~~~~~~~~~~~~~

Both levels keep Release 2.0's netlists at synthesis. The partition's
depends only on the RTL and its constraints, and comes out byte-equal to
2.0's (72,701 cells). The top is synthesized with the partition as a black
box timed by its SS view, and the first spare build, which took the view
of the partition laid out again with spares, gave 47,568 cells in place of
2.0's 47,982. The top is therefore synthesized against Release 2.0's SS
view of the partition, committed in ``views/release-2.0``, and its netlist
comes out byte-equal to 2.0's. Placement, the clock tree, repair and
sign-off of the top take the new partition's own views.

Checks
~~~~~~

``scripts/check_spares.tcl`` reads a placed or routed DEF and holds the
level to this plan: the count against 1% of the cells at synthesis, the
mix in every cluster, the distance from every flop to the farthest cell of
its nearest complete cluster, the same for flops with a reset and the
spare reset flops, the capacity within 60 um, every spare input on a tie
cell of the planned level and every output open, every spare fixed, spare
flops on an ungated root, and no spare in a blockage, a macro halo or off
the rows. It also gives utilization with the function's cells and the
spares apart. It runs on the placed DEF with the floorplan check and on
the routed DEF of both levels as ``make spare-check``. ``make
spare-check-selftest`` requires the placed top to pass and a copy of it
without the cluster that is the only one within reach of the most flops
to fail the distance check.

Both scan tracers leave the spare flops out of the flops that must be on
a chain: the floorplan check counts them apart, and the scan shift check
does so only for a spare flop whose SI, SE and D lie on spare tie nets.

``make handoff`` adds a spare list for each level (instance, cell,
location, status, and the net on each input, which is the clock or a tie
net) and reads it back against the handed-over netlists.

The partition's and the top's LEF must equal Release 2.0's, since the
spares lie inside the outline and under the abstract's blockages.

Equivalence is proved on each routed netlist with its spares against the
RTL, and the record says what the checker does with the spares' open
outputs and unmatched flops.

Targets
~~~~~~~

These targets were fixed before the first sign-off run of Release 2.1.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Spare cells, cle_part
     - at least 728 (1% of 72,701), measured by the spare check on the routed DEF
   * - Spare cells, cle_top
     - at least 480 (1% of 47,982), measured the same way
   * - Reach
     - every flop within 30 um of a complete cluster, every flop with a
       reset within 30 um of a spare flop with one, at both levels
   * - Capacity
     - at least 48 spare gates and 4 spare flops of its own clock within
       60 um of every flop
   * - Ties, placement, keep-outs
     - every input tied, every output open, every spare fixed, none in a
       blockage, halo or off the rows
   * - Power on the workload, cells at synthesis
     - at most 270.0 mW and at most 55,000, Release 2.0's goals, kept in the
       top's sign-off configuration
   * - Locked limits
     - all, at both levels, with ``--release``
   * - Insertion delay
     - at most 640 ps at every corner, mux and root 45 ps, trunk 225 ps,
       partition tree 310 ps
   * - Abstracts
     - both levels' LEF equal to Release 2.0's

Results
-------

The figures below come from the development build of the commit that
Release 2.1 was run on, whose layouts are the release's, and the spare
check on its routed DEFs (``make spare-check``).

.. list-table:: Spares on the routed levels
   :header-rows: 1

   * - Item
     - cle_part
     - cle_top
   * - Clusters (lattice points and added)
     - 44 (41 and 3)
     - 56 (54 and 2)
   * - Spare gates and flops
     - 1,056 + 89 = 1,145 (target at least 728)
     - 1,344 + 206 = 1,550 (target at least 480)
   * - Spare flops by clock
     - 88 SDFHx1 and 1 DFFASRHQNx1 on clk_core
     - 192 SDFHx1 and 14 DFFASRHQNx1 on clk_core, s_axis_aclk,
       m_axis_aclk and ring_clk
   * - Tie cells
     - 177
     - 268
   * - Farthest flop from a complete cluster
     - 26.7 um (target at most 30 um)
     - 26.3 um
   * - Farthest flop with a reset from a spare flop with one
     - 12.0 um
     - 23.5 um
   * - Fewest spare gates and flops of the own clock within 60 um
     - 72 and 6 (target at least 48 and 4)
     - 48 and 4
   * - Spare and tie area, share of the rows
     - 160.8 um2, 0.70%
     - 240.5 um2, 0.71%

Every spare input is on a tie cell of the planned level, every output is
open, every spare is fixed, every spare flop is on an ungated root, and no
spare lies in a blockage, a macro halo or off the rows, at both levels.
``make spare-check-selftest`` passed the placed top and failed the copy
without cluster 32, the only cluster within reach of 740 flops, with 740
flops beyond 30 um (the farthest 38.7 um). The scan shift tracer, given a
copy of the partition's netlist with the SI pin of spare_00_flop_24 moved
from its tie net to scan_en, failed with "1 spare flops not tied off".

Equivalence
~~~~~~~~~~~

Both routed netlists, spares and all, were proved equal to the RTL
(``make equiv-part equiv-top``, exit 0, EQUIVALENT). The checker compares
the outputs (67 at the partition, 85 at the top) and the pins of the
macros (556 and 2,286) with the registers free, not paired one to one.
The spare flops stand as extra state on the netlist's side only, 89 in
the partition and 206 at the top, and reach no compared point, since their
outputs are open. The spare gates' open outputs feed nothing, so they lie
in no compared cone and the checker never looks at them. Their inputs are
the tie cells' constants. A spare that a later fix connects then lies in a
compared cone and is proved like any other cell.

Before and after
~~~~~~~~~~~~~~~~

Release 2.0's figures are those of its release run (commit ee58441), and
Release 2.1's those of the whole sign-off runs with ``--record`` and the
own checks on the development build of commit 619c669.

.. list-table::
   :header-rows: 1

   * - Figure
     - cle_part 2.0
     - cle_part 2.1
     - cle_top 2.0
     - cle_top 2.1
   * - Cells at synthesis
     - 72,701
     - 72,701
     - 47,982
     - 47,982
   * - Placed cells (sign-off), spares and ties included in 2.1
     - 81,988
     - 84,398
     - 73,502
     - 75,266
   * - Cell area
     - 13,699 um2
     - 13,983 um2
     - 11,205 um2
     - 11,438 um2
   * - Utilization (sign-off)
     - 65.76%
     - 66.72%
     - 68.46%
     - 68.57%
   * - Setup at SS, func
     - +18.0 ps
     - +15.0 ps
     - +16.7 ps
     - +27.6 ps
   * - Setup at FF, func
     - +114.8 ps
     - +118.2 ps
     - +267.8 ps
     - +258.8 ps
   * - Hold at SS, func
     - +28.2 ps
     - +23.9 ps
     - +30.4 ps
     - +28.1 ps
   * - Hold at FF, func and shift
     - +12.0 ps
     - +4.2 ps (an input port path; registers +12.1 ps)
     - +11.9 ps
     - +10.6 ps
   * - Insertion delay at SS, latest sink from CLKOUT
     - partition tree 270.6 ps
     - partition tree 298.2 ps
     - 500.2 ps (trunk 192.2 ps)
     - 571.6 ps (trunk 222.1 ps)
   * - Static IR, VDD and VSS
     - 0.41%, 0.39%
     - 0.48%, 0.41%
     - 1.48%, 0.94%
     - 1.51%, 0.93%
   * - Power on the workload (the top's includes the partitions)
     - 44.66 mW
     - 45.56 mW
     - 255.50 mW
     - 260.04 mW

The spares cost about 0.9 mW in each partition, most of it in the clock
network (3.79 to 4.48 mW), and the top's power on the workload rose by
4.5 mW, against the plan's estimate of about 1.7 mW: the estimate counted
the spare flops' clock pins and left out the clock buffers that the trees
added to reach them. The goal of 270.0 mW holds with 10.0 mW to spare.

The partition's setup at SS fell by 3 ps and its hold at FF to +4.2 ps,
on the input register of seq_phase0[7], whose budget gives data at the pin
no later than the clock. The partition's tree is 27.6 ps longer, so that
register is clocked later against the same budget. Its register-to-register
hold is +12.1 ps, as in 2.0, and in flat timing across both levels, where
that input comes from the top's registers, hold is +11.4 ps at FF at worst.

The top's setup improved, since its routed repair now aims 30 ps past
setup. With the aim of 10 ps of Release 2.0, the first top with spares
ended at +1.5 ps in sign-off and -6.0 ps in flat timing on
m_axis_tdata[17], an output whose budget counts from the reference
register's clock, a long and derated path that the repair's own timing
read 13 ps more kindly (+14.5 ps). Now the same path is +27.6 ps in
sign-off and +21.2 ps in flat timing.

What was not done
~~~~~~~~~~~~~~~~~

- The spare flops' clock cost was estimated from clock pins alone. The
  measured rise is given above, and the clock tree trials of `Insertion
  delay`_ give the tree without the spare flops.
- No metal-only fix was tried on the spares. The capacity target says what
  a fix can find within 60 um; that a real fix routes within its timing
  was not shown.
- The top's spare picture shows clusters as small marks at this scale; the
  spare lists of the hand-off give every location.

Insertion delay
---------------

At SS the trunk of Release 2.1 takes 29.9 ps more than Release 2.0's, up to
222.1 ps of its 225 ps budget, and the partition's tree 27.6 ps more, up to
298.2 ps of 310 ps (Budget record, Clock insertion). Both growths are traced
here from the two releases' own databases and sign-off extraction. No layout
was changed.

Runs
~~~~

The timing figures come from the session of ``make insertion-delay`` at SS
(both netlists, the sign-off extraction of both levels, the functional
constraints), run on the build folders of Release 2.0 (commit ee58441) and
Release 2.1 (commit 530a9b4) with the scripts of this branch, three threads
and ``CHECKS_DIR`` set to a scratch folder. The tree's structure comes from
each level's final DEF. The trials build the clock tree again with the flow's
own step on a copy of a release's placed database, and are judged at the tree
builder's estimate after the flow's post-tree step (SRAM leaves and repair).

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Gives
   * - Trunk stages
     - ``make clock-trunk BUILD=RELEASE_BUILD CHECKS_DIR=SCRATCH FLAT_THREADS=3``
     - the delay, slew and routed wire of each trunk stage
   * - Clock paths
     - ``scripts/clock_path.tcl``, in the session and environment of ``make
       clock-trunk`` with ``CLOCK_PATH_REPORT`` for ``TRUNK_REPORT`` and the
       extra sinks in ``CLOCK_PATH_SINKS``
     - every stage to the latest sink of the top and of each copy, and to
       each release's latest sinks in the other release
   * - Sink arrivals
     - ``scripts/clock_sinks.py SS.pins --level top --level u_part1``
     - the late arrivals of flops, spare flops and SRAMs from the session's
       pin report
   * - Tree levels
     - ``scripts/clock_levels.py 6_final.def ROOT --path SS.stages --level
       LEVEL``, with the root ``clk_core`` in the partition and
       ``u_clock_reset.u_core_clock_mux.u_ao/Y`` at the top
     - the cells, cell types, routed wire, fanout and sinks of each level, the
       ungated tree and the gated subtrees apart, and where the spare flops
       hang
   * - Clock tree trials
     - ``scripts/cts_trial.sh part|top PLACED_BUILD TRIAL_BUILD [VIEWS_BUILD]
       [spares-off|spares-hung]``
     - the tree built again by ``make cts-part`` or ``make cts-top`` on three
       threads, with the spare flops' clock pins taken off before the tree or
       hung on its leaves after it, and the top with another release's
       partition views

The trials rebuilt both releases' trees exactly from their placed databases
(588 and 741 partition buffers, 1,527 and 1,577 on the top's clk_core, with
the logs' latencies to 0.1 ps), and their trunk came within 1 ps of sign-off
on Release 2.1 (223.0 ps against 222.0 ps) and within 6 ps on Release 2.0
(198.0 ps against 192.0 ps).

The trunk
~~~~~~~~~

The trunk keeps its route and layers. Its wire delay grew by 2.4 ps and its
buffers' delay by 27.6 ps, since Release 2.1 reaches the partitions through
seven buffers where Release 2.0 used six. The top's own tree leaves the trunk
at the cross in both releases, and at the second repeater in Release 2.0 but
the third in Release 2.1. At the cross a BUFx8 now feeds the top's tree and
an added BUFx12f, which feeds the cross buffer, where one BUFx12f did both
in Release 2.0. The same pattern added the three buffers of Release 1.1
(`Clock trunk at the top <clock-trunk.rst>`_).

.. list-table:: Run: trunk stages (``make clock-trunk``) on both releases, SS, ``u_part1``, delay of each buffer and of the wire before the next input
   :header-rows: 1

   * - Stage
     - Release 2.0
     - Release 2.1
   * - Mux output to the root buffer
     - 3.6 um, 0.6 ps
     - 7.1 um, 0.8 ps
   * - Root buffer ``clkbuf_0``
     - BUFx16f at (413.3, 31.6), 22.9 ps
     - BUFx16f at (413.5, 41.6), 23.2 ps
   * - Wire
     - 143.3 um, 18.2 ps
     - 120.2 um, 14.7 ps
   * - Repeater ``clkbuf_2_0_0``
     - BUFx12f at (364.0, 124.5), two loads with the top's tree, 28.0 ps
     - BUFx12f at (368.1, 115.3), one load, 23.0 ps
   * - Wire
     - 197.9 um with the branch, 17.9 ps
     - 117.1 um, 16.5 ps
   * - Repeater ``clkbuf_3_0_0``
     - BUFx12f at (312.6, 180.1), 23.6 ps
     - BUFx16f at (317.3, 179.8), two loads with the top's tree, 28.4 ps
   * - Wire
     - 71.7 um, 8.3 ps
     - 202.3 um with the branch, 10.8 ps
   * - Repeater ``clkbuf_4_0_0``
     - BUFx12f at (252.1, 179.8), 20.3 ps
     - BUFx12f at (265.5, 182.8), 22.2 ps
   * - Wire to the cross
     - 83.7 um, 8.6 ps
     - 124.5 um, 13.7 ps
   * - Branch buffer at the cross, to the cross buffer and the top's tree
     - ``clkbuf_5_0__f`` BUFx12f at (184.2, 181.7), 18.9 ps
     - ``clkbuf_5_0_0`` BUFx8 at (177.4, 183.1), 29.9 ps, then 1.5 um and
       0.3 ps
   * - Added buffer at the cross ``clkbuf_6_0__f``
     -
     - BUFx12f at (177.1, 182.8), 15.7 ps
   * - Wire
     - 9.8 um, 1.0 ps
     - 3.2 um, 0.5 ps
   * - Cross buffer ``clkbuf_leaf_0``, four partition pins
     - BUFx12f at (176.1, 182.2), 20.6 ps
     - BUFx12f at (176.2, 184.1), 19.5 ps
   * - Wire to the partition's first cell
     - 40.5 um, 3.3 ps
     - 40.4 um, 2.8 ps
   * - Buffers, their delay and the wires' delay
     - 6, 134.3 ps, 57.7 ps
     - 7, 161.8 ps, 60.1 ps
   * - Routed trunk wire with the branches' stubs
     - 550.6 um
     - 616.3 um
   * - Trunk
     - 192.0 ps
     - 222.0 ps

The trunk is not the shortest path that its route allows. The tree builder
balances each partition's clock pin, whose view carries the partition's own
insertion delay, against the top's registers, and the trunk takes whatever
delay that balance leaves it. The trials on the top show how the buffers
follow the spare flops. On Release 2.1's placement with the top's 206 spare
flops off the tree the trunk has four buffers and 203.2 ps, where the release
has seven and 223.0 ps at the same estimate. With Release 2.0's partition
views in place of 2.1's it keeps seven buffers and grows to 251.1 ps, so a
partition 27.6 ps faster made the trunk 28.1 ps slower.

.. list-table:: Runs: clock tree trials of the top (``scripts/cts_trial.sh top``), at the tree builder's estimate, SS
   :header-rows: 1

   * - Placement, partition views, spare flops
     - clk_core sinks
     - Buffers
     - Path depth
     - Trunk to ``u_part1``
     - Latest top sink
   * - 2.0, 2.0, none
     - 12,114
     - 1,527
     - 8 to 20
     - 198.0 ps, 6 buffers
     - 503.2 ps
   * - 2.1, 2.1, on the tree (the release)
     - 12,234
     - 1,577
     - 9 to 21
     - 223.0 ps, 7 buffers
     - 579.0 ps
   * - 2.1, 2.1, off the tree
     - 12,114
     - 1,569
     - 6 to 17
     - 203.2 ps, 4 buffers
     - 582.6 ps
   * - 2.1, 2.0, on the tree
     - 12,234
     - 1,573
     - 9 to 20
     - 251.1 ps, 7 buffers
     - 587.7 ps
   * - 2.1, 2.0, off the tree
     - 12,114
     - 1,568
     - 6 to 16
     - 190.4 ps, 4 buffers
     - 548.4 ps

Of the trunk's growth of 25.0 ps at the estimate, 19.8 ps goes with the spare
flops' clock pins, through the balance that sets the trunk's buffers, and
5.2 ps with the top's placement and the partition's views together. The
responses do not add: the partition's views move the trunk by +28.1 ps with
the spare flops on the tree and by -12.8 ps with them off. The latest top
sink does not follow the trunk either. It is set by the top's own tree, which
came out 45.2 ps later on Release 2.1's placement than on 2.0's with the
spare flops off and 2.0's views (548.4 ps against 503.2 ps).

The spare flops cost the top little tree of their own. The 120 on clk_core
hang at levels 17 and 18 like the flops beside them, 116 of them share a leaf
with the function's flops, and 2 buffers with 32.9 um of wire drive spare
flops alone.

.. list-table:: Run: tree levels of the top's clk_core tree (``scripts/clock_levels.py`` on both final DEFs) and sink arrivals at SS (``scripts/clock_sinks.py``)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Cells, with the 92 clock gates
     - 1,625
     - 1,675
   * - BUFx16f, BUFx12f, BUFx8, BUFx4
     - 77, 601, 310, 545
     - 76, 642, 121, 744
   * - Cells and routed wire on the ungated tree
     - 456, 10,908.8 um
     - 400, 11,424.4 um
   * - Cells and routed wire behind a clock gate
     - 1,169, 20,634.8 um
     - 1,275, 21,406.0 um
   * - Level of the partition pins
     - 6
     - 7
   * - Levels of the top's flops and SRAMs
     - 15 to 18
     - 17 to 19
   * - Flops on no clock gate, late
     - 3,996 at 457.5 to 493.3 ps
     - 3,996 at 525.3 to 563.1 ps
   * - SRAMs, late
     - 470.1 to 478.6 ps
     - 537.1 to 571.6 ps
   * - Spare flops on clk_core, late
     -
     - 120 at 524.7 to 563.0 ps

The latest sink of Release 2.1, a sequence-store SRAM at 571.6 ps, is reached
through a branch that leaves the trunk at the cross and passes six BUFx4 of
22.2 to 27.0 ps each within 20 um of it before it runs east along the
partitions' trunk edge, 18 cells in all.

The partition tree
~~~~~~~~~~~~~~~~~~

Only 2,307 of the partition's 23,251 flops, its four SRAMs and its 21 clock
gates hang on the ungated clk_core tree. The other 20,944 flops are behind the
gates. The 89 spare flops must be on the ungated root, and they lie in 44
clusters over the whole core, so in Release 2.1 the ungated tree reaches
places that it did not reach before, and the tree builder balances every
other sink against it. The whole tree came out about 28 ps later, not the
spare flops alone. The function's flops arrive 275.0 to 298.2 ps after the
pin (246.8 to 267.3 ps in Release 2.0, means 282.1 and 254.4 ps), the spare
flops 275.3 to 295.1 ps, and the SRAMs 293.3 to 295.2 ps (259.2 to 270.5 ps).
The latest sink is a function flop behind a clock gate,
``g_lane[1].u_profile.read_data[117]``.

.. list-table:: Run: tree levels of the partition (``scripts/clock_levels.py`` on both final DEFs), counted from the partition pin, clock gates included
   :header-rows: 1

   * - Level
     - Cells, 2.0 / 2.1
     - Routed wire, 2.0 / 2.1
     - Mean fanout, 2.0 / 2.1
     - Sinks, 2.0 / 2.1
   * - 1 to 3
     - 4 / 3
     - 218.1 / 244.0 um
     - 1.8 / 1.7
     - 0 / 0
   * - 4 to 8
     - 79 / 45
     - 2,636.6 / 988.6 um
     - 3.0 / 1.4
     - 0 / 0
   * - 9
     - 159 / 22
     - 7,346.6 / 721.4 um
     - 44.1 / 2.3
     - 6,758 / 0
   * - 10
     - 246 / 50
     - 11,953.4 / 2,231.5 um
     - 46.5 / 5.7
     - 11,322 / 0
   * - 11
     - 115 / 284
     - 4,754.2 / 11,375.8 um
     - 41.8 / 37.2
     - 4,795 / 10,192 (15 spare flops)
   * - 12
     - 10 / 362
     - 489.5 / 13,119.5 um
     - 38.0 / 36.3
     - 380 / 13,152 (74 spare flops)
   * - All
     - 613 / 766
     - 27,407.6 / 28,684.8 um
     -
     - 23,255 / 23,344

The cells are 592 buffers and 21 gates in Release 2.0 (BUFx12f 492, BUFx8
73, BUFx16f 14, BUFx4 13) and 745 buffers and the same 21 gates in 2.1
(BUFx12f 606, BUFx8 105, BUFx16f 13, BUFx4 21). The ungated tree grew from
165 to 213 cells and the gated subtrees from 448 to 553. Every sink now hangs
at level 11 or 12, where Release 2.0 had most at levels 9 and 10, and the
largest leaf drives 57 pins instead of 64. Of the 89 spare flops, 67 share a
leaf with the function's flops and 22 sit on leaves of spare flops alone, and
10 cells with 277.7 um of wire drive spare flops alone.

.. list-table:: Run: clock paths (``scripts/clock_path.tcl``) to ``u_part1/g_lane[1].u_profile.read_data[117]`` at SS, the wire to each cell's input and the cell
   :header-rows: 1

   * - Level
     - Release 2.0
     - Release 2.1
   * - 1, root
     - BUFx16f, 21.3 ps
     - BUFx16f, 20.8 ps
   * - 2
     - BUFx12f, 8.3 + 19.4 ps
     - BUFx12f, 7.7 + 18.9 ps
   * - 3
     - BUFx12f, 9.8 + 20.1 ps
     - BUFx16f with three loads, 8.4 + 24.8 ps
   * - 4
     - BUFx8 driving 0.6 fF, 7.2 + 25.8 ps
     - BUFx12f, 7.9 + 20.0 ps
   * - 5
     - BUFx12f, 0.8 + 16.9 ps
     - BUFx12f, 2.2 + 19.2 ps
   * - 6
     - BUFx12f, 2.6 + 17.2 ps
     - BUFx12f, 1.3 + 17.7 ps
   * - 7
     - BUFx12f, 10.4 + 19.4 ps
     - BUFx8 driving 0.9 fF, 7.6 + 26.0 ps
   * - 8
     - leaf BUFx12f, 1.1 + 14.7 ps
     - BUFx12f, 0.6 + 15.3 ps
   * - 9
     - the read gate's ICGx3, 0.3 + 17.4 ps
     - leaf BUFx12f, 0.2 + 16.1 ps
   * - 10
     - the gate's root BUFx16f, 0.3 + 22.2 ps
     - the read gate's ICGx3, 1.7 + 18.8 ps
   * - 11
     - the gate's leaf BUFx12f with 19 flops, 6.0 + 21.7 ps
     - the gate's root BUFx16f, 0.4 + 21.5 ps
   * - 12
     -
     - the gate's leaf BUFx8 with 21 flops, 5.4 + 32.1 ps
   * - Cells and their delay, wires and theirs (with 2.8 and 3.7 ps to the flop)
     - 11, 216.0 ps, 49.6 ps
     - 12, 251.3 ps, 47.0 ps
   * - From the pin
     - 265.6 ps (the latest sink of 2.0 was an SRAM at 270.5 ps)
     - 298.2 ps

The path passes one more ungated level (21.2 ps more to the gate), and
behind the gate a BUFx8 leaf with two more flops takes 10.4 ps more than the
BUFx12f of Release 2.0. Its wires are 2.6 ps faster, so the growth is in the
cells and their number, not in wire length.
The trials split the growth between the spare flops and the placement that
the spare clusters moved.

.. list-table:: Runs: clock tree trials of the partition (``scripts/cts_trial.sh part``), at the tree builder's estimate, SS
   :header-rows: 1

   * - Placement, spare flops
     - Sinks
     - Buffers
     - Path depth
     - Latency by the tree builder
     - Latest sink
   * - 2.0, none
     - 23,251
     - 588
     - 9 to 12
     - 266.2 to 279.0 ps
     - 299.7 ps
   * - 2.1, on the tree (the release)
     - 23,340
     - 741
     - 11 to 12
     - 290.8 to 301.9 ps
     - 326.2 ps
   * - 2.1, off the tree
     - 23,251
     - 623
     - 10 to 12
     - 278.0 to 289.2 ps
     - 311.5 ps
   * - 2.1, hung after the tree on the nearest ungated leaf, at most two a
       leaf
     - 23,340
     - 623
     - 10 to 12
     - 278.0 to 289.2 ps
     - 384.3 ps (``spare_13_flop_25``)

Of the growth of 26.5 ps at the estimate, 14.7 ps and 118 buffers go with
the spare flops' clock pins, and 11.8 ps and 35 buffers with the placement.
The latest sink at the estimate is the SRAM ``g_lane[0].u_profile.u_ram`` in
the first three trials. With the spare flops off, the tree comes close to
Release 2.0's, with 180 cells on the ungated tree, 468 behind the gates, most
sinks at level 10 and leaves of up to 64 pins. The spare flops thus cost 33 cells on the
ungated tree, and 85 behind the gates that only balance against it. Hung on
the built tree's leaves, the spare flops stand up to 98.7 um from a register
of their leaf, because the ungated leaves are few, and the latest of them
arrives 58 ps after the release's latest sink.

Winning the delay back
~~~~~~~~~~~~~~~~~~~~~~

ECO 2 is a metal-only change, so neither tree changes in this release. No
buffer is added, moved or resized, and the figures above hold for ECO 2's
layouts. The measures below are for a later release that lays both levels
out again.

- Keep the spare flops' clock pins out of the tree's balance. The simplest
  form ties CLK low like D, SI and SE, and a fix that takes a spare flop
  wires CLK in metal to a leaf of its clock. That is the trial with the spare
  flops off: the partition tree comes out 14.7 ps earlier and the trunk
  returns to four buffers. The cost falls on the fix, which routes up to
  about 100 um of clock wire in the partition (the hung trial's 98.7 um) and
  must time the late arrival of that leaf. The insertion check, which fails
  on a register clock pin that sees no clock, must then count the tied spare
  flops apart, as the scan tracers already do for their tied inputs.
- Do not hang the spare flops on the built tree's nearest leaves. The trial
  put the latest of them at 384.3 ps, 58 ps after the release's latest sink.
  Where the spare flops must stay clocked, place each cluster's flop pair
  beside a flop of the ungated tree, so that it joins an existing leaf. That
  was not tried.
- Build the trunk from the root to the cross buffer as a fixed chain before
  the tree builder runs, with about the four buffers that the trials without
  spare flops built, the partition pins at its end and the top's tree
  balanced to their arrival. The trunk's wire takes only 60.1 ps of its
  222.0 ps over segments of 117 to 202 um on M6 and M7, so the gain is in the
  buffers at the cross, not in the repeaters' spacing. Without a fixed trunk
  a faster partition is taken back by the trunk, as the trial with Release
  2.0's views showed (+28.1 ps). The fixed chain was not tried.
- Sizing single buffers gains little. The latest partition path carries two
  BUFx8 (26.0 ps at level 7 driving 0.9 fF, and 32.1 ps at the gate's leaf),
  but the partition's SRAMs arrive within 3 ps of the latest sink, so the
  latest sink moves only a few ps.

.. list-table:: Margins at SS now and with the spare flops off the tree, from the trials at the tree builder's estimate
   :header-rows: 1

   * - Segment
     - Budget
     - Release 2.1, sign-off
     - Later release, estimate
     - Basis
   * - Trunk
     - 225 ps
     - 222.1 ps, 2.9 ps left
     - about 190 to 203 ps, about 22 to 35 ps left
     - the trunks of the top's trials with the spare flops off (190.4 ps with
       Release 2.0's partition views, 203.2 ps with 2.1's), which came within
       1 ps of sign-off as built
   * - Partition tree
     - 310 ps
     - 298.2 ps, 11.8 ps left
     - about 283.5 ps, about 26.5 ps left
     - 298.2 ps less the 14.7 ps of the partition trials
   * - Latest sink from CLKOUT
     - 640 ps
     - 571.6 ps, 68.4 ps left
     - not projected
     - the top's own tree sets it, and no trial moved it earlier with the spare
       flops off (582.6 ps against 579.0 ps)

Added as segments (38.1 + 203 + 283.5 ps), the partitions' latest sink would
come near 525 ps, but the top's own registers are balanced against it and
arrived 13.2 ps after the partitions' latest sink in Release 2.1, and the
trials did not show them following.

Not established
~~~~~~~~~~~~~~~

- The later release's figures are projections from trials judged at the tree
  builder's estimate. None was routed or extracted.
- Each trial ran once, but the partition's trial with its spare flops off,
  which ran twice with the same result. The tree builder repeated both
  releases' trees exactly, but its response to a change is not additive (the
  views' effect on the trunk changes sign with the spare flops).
- The top's hung trial stopped, because the ungated leaves of a port clock
  (the clock of ``spare_43_flop_26``) had no room at four spare flops a leaf.
  The top was not measured with its spare flops hung on the tree.
- Why the top's own tree came out 45.2 ps later on Release 2.1's placement
  was not traced, nor which placement change in the partition gives its
  11.8 ps.
- TT and FF were not traced stage by stage.
- ``scripts/clock_sinks.py`` tells an SRAM from a flop by the pin name
  (``clk`` against ``CLK``), and ``scripts/clock_levels.py`` takes a cell for
  a sink when it is no buffer, inverter or clock gate.
