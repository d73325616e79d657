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
  measured rise is given above, and no spare flop was put on a tied clock
  pin to compare.
- The trunk's growth of 29.9 ps at SS was not traced. It keeps 2.9 ps of
  its 225 ps budget.
- No metal-only fix was tried on the spares. The capacity target says what
  a fix can find within 60 um; that a real fix routes within its timing
  was not shown.
- The top's spare picture shows clusters as small marks at this scale; the
  spare lists of the hand-off give every location.
