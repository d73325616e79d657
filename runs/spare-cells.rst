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

This plan was committed before the layout scripts changed. Its trial
figures come from the spare stage run on Release 2.0's global placement of
each level (``3_3_place_gp.odb`` of the development build at commit
87aadc5), before the stage joined the flow.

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

Count and grid
~~~~~~~~~~~~~~

Every flop must lie within 30 um (Manhattan) of a complete cluster, that
is one with the whole gate mix and a flop pair on that flop's own root. A
diamond lattice covers the plane with the fewest points for a Manhattan
reach: points stand on rows a pitch apart, a pitch apart within a row at
twice the pitch, every other row shifted by one pitch, so each point covers
the diamond of radius one pitch. The pitch is 26 um, which leaves 4 um for
the cells of a cluster, legalized around the point, and for a point that
moves onto the nearest row when it falls in a macro halo or a keep-out.
Only points with a flop within one pitch are kept, and a further site is
added at any flop that no kept point covers.

.. list-table:: Trial of the stage on Release 2.0's global placement
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - 1% of that
     - Lattice points
     - Sites added
     - Clusters
     - Spare gates and flops
     - Tie cells
     - Spare area
   * - cle_part
     - 72,701
     - 728
     - 31
     - 2
     - 33
     - 792 + 66 = 858 (1.18%)
     - 132
     - 120.3 um2
   * - cle_top
     - 47,982
     - 480
     - 46
     - 11
     - 57
     - 1,368 + 206 = 1,574 (3.28%)
     - 266
     - 243.0 um2

The partition's count is set by the 1% bar and the top's by the grid,
since the top's flops are spread over the channels, the west and north
strips and the top region. The spare area adds 0.4 points of utilization
to the partition, whose placement may grow ten points over its 63%, and
less than that to the top's rows.

Power is estimated from Release 2.0's top, where the clock network and the
clock pins of about 4,700 ungated flops draw about 15 mW, or about 3 uW a
flop. The spare flops (66 in each partition and 206 at the top, 470 in all)
then add about 1.4 mW at clk_core's rate, less for the ring_clk pairs, and
the tied gates only leakage, which is below 0.01 mW at TT. The top's power
on the workload is expected near 257 mW against the goal of 270.0 mW.

Placement
~~~~~~~~~

The spares are added in a stage of their own, ``flow/spare_cells.tcl``,
run after global placement at each level. The stage keeps the database
without spares as ``3_3_place_function.odb`` and writes its result as the
global placement that resizing and detailed placement continue from.

- The lattice is laid over the core and its points moved onto the nearest
  row, so that no site lies in the notch, the PLL keep-out (a placement
  blockage with its rows cut), a macro halo or between rows. The channels
  between the partitions hold rows and flops like the rest of the top, and
  take clusters under the same rule.
- Each cluster's cells start in a block about 4 um wide at the site. The
  placed cells are locked, and detailed placement legalizes the spares
  alone into free sites around the point. The spares are then fixed, and
  the other cells return to placed.
- Every input of a spare gate or flop is tied low through a TIELOx1 of the
  cluster, at most 16 inputs a tie cell, and every output is left
  unconnected. Outputs left open cost nothing in LVS, and no net with a
  single pin is written.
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

Checks
~~~~~~

``scripts/check_spares.tcl`` reads a placed or routed DEF and holds the
level to this plan: the count against 1% of the cells at synthesis, the
mix in every cluster, the distance from every flop to the farthest cell of
its nearest complete cluster, every spare input on a tie cell and every
output open, every spare fixed, spare flops on an ungated root, and no
spare in a blockage, a macro halo or off the rows. It also gives
utilization with the function's cells and the spares apart. It runs on
the placed DEF with the floorplan check and on the routed DEF with the
layout check, and must fail on a copy of the placed top with one cluster
removed. The floorplan check's scan tracer leaves the spare flops out of
its count of flops to be chained.

``make handoff`` adds a spare list for each level (instance, cell,
location, and the clock or tie net of each input) and reads it back.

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
     - every flop within 30 um of a complete cluster, at both levels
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
