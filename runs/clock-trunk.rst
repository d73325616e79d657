Clock trunk at the top
======================

Release 1.1's insertion check split the SS insertion at the bypass mux and at
each partition's clock pin, and the trunk between them had grown by 41 ps
over Release 1.0. From the check's logs of the two releases::

   Release 1.0  insertion SS split: u_part1 trunk 180.78 ps, partition tree 271.10 ps, pin 252.05 ps, latest sink 523.15 ps
   Release 1.1  insertion SS split: u_part1 trunk 222.27 ps, partition tree 270.72 ps, pin 285.63 ps, latest sink 556.35 ps

This run traces the trunk stage by stage on both releases' routed tops. The
layouts were not changed.

Method
------

``make clock-trunk`` opens the same session as ``make insertion-delay`` at SS
(both netlists, the sign-off extraction of both levels, the functional
constraints) and so reads the trunk's ends exactly as the split does: from
the mux output ``u_clock_reset.u_core_clock_mux.u_ao/Y`` to the latest load
of each copy's clock net. It then reports each pin on the way with its late
arrival, slew, the wire capacitance of each net and its loads, and reads the
routed length of each net by layer and its driver's place from the top's
final DEF. It was run from this branch with ``BUILD`` set to each release's
build folder and ``CHECKS_DIR`` set to a scratch folder::

   clock trunk u_part1: 4 buffers, 180.78 ps from u_clock_reset.u_core_clock_mux.u_ao/Y to u_part1/clkbuf_0_clk_core/A
   clock trunk wires: 573.5 um in all, M2 0.1 M3 0.2 M4 0.7 M5 0.8 M6 348.9 M7 222.8
   clock trunk u_part1: 7 buffers, 222.27 ps from u_clock_reset.u_core_clock_mux.u_ao/Y to u_part1/clkbuf_0_clk_core/A
   clock trunk wires: 598.5 um in all, M2 1.0 M3 0.9 M4 3.5 M5 10.2 M6 336.1 M7 246.7

The wire totals include the stubs where the trunk's nets branch to the top's
own tree. The stage table is in the Budget record (Clock insertion).

Beside the trunk, the clock tree step was run again in a scratch session from
each release's placed database, with the flow's clock tree options and the
same preparation, in three forms: as built, with every supply wire removed
from the database, and with the partitions' clock pins taken off the tree as
the SRAMs' are.

Findings
--------

- The route is the same, on M6 and M7. Over the partitions it keeps within
  5 um of their trunk edges, inside the band that the partition feed leaves
  without extra straps or split stacks, so it meets no stack of the feed.
  The wire delay along it is 58.5 ps in Release 1.0 and 61.1 ps in
  Release 1.1.
- Release 1.1 has seven buffers on the trunk, where Release 1.0 had four.
  Their delay is 161.1 ps against 122.3 ps, which is the growth. One extra
  BUFx12f repeater stands on the long run, and two extra buffers stand at
  the cross within 3 um of the BUFx8 that feeds them.
- The clock tree step reproduced both trees exactly from the placed
  databases (4 and 7 buffers to the partitions, path depths 6 to 14 and 9 to
  19). With the supply wires removed it built the same trees again, so the
  feed's straps and stacks do not act on it.
- The whole clk_core tree moved, not the trunk alone. The mean arrival at
  the top's registers went from 506.7 ps to 539.6 ps and at the partitions'
  registers by 33 ps. In Release 1.1 every branch carries buffers fed
  through less than 5 um of wire, 5.2 a path on average for 108.6 ps,
  against 0.5 for 14.0 ps in Release 1.0.
- With the partitions off the tree, the top's own registers came out at
  271.2 to 288.2 ps on Release 1.0's placement and 302.6 to 311.6 ps on
  Release 1.1's, at the clock tree step's estimate.

The scratch clock tree runs, the count of buffers fed through short wires
(from every clock buffer's arrival in the same session and the final DEF)
and the comparison of the two placed DEFs were made once with short scripts
that are not kept, so no target repeats them.

The netlist and constraints that enter layout are the same in both releases,
and the partition feed is the only change made before placement. It moved
the placement (9,916 of 74,692 common instances kept their place, the mean
move is 4.7 um), and on that placement the tree builder built a tree about
30 ps later and balanced the partitions' branch to it with three more
buffers.

.. list-table::
   :header-rows: 1

   * - Figure at SS, ``u_part1``
     - Release 1.0
     - Release 1.1
   * - Trunk
     - 180.8 ps
     - 222.3 ps
   * - Buffers on the trunk, their delay
     - 4, 122.3 ps
     - 7, 161.1 ps
   * - Wire delay on the trunk
     - 58.5 ps
     - 61.1 ps
   * - Mux output slew
     - 66.7 ps
     - 49.1 ps
   * - Mean arrival at the top's registers
     - 506.7 ps
     - 539.6 ps

The mux and root came out 7.9 ps faster in Release 1.1 because the root
buffer stands 3.2 um from the mux instead of 13.2 um, which is why the pin
arrival grew by 33.6 ps while the trunk grew by 41.5 ps.

Fix
---

Release 1.1 is frozen, so the plan's trunk budget is raised from 170 ps to
225 ps and the partition tree's cut from 365 ps to 310 ps, which keeps the
640 ps cap and its 60 ps reserve. A later base release could build the trunk
from the root to the cross as a fixed chain before the clock tree step, and
hang the partition pins on it as the SRAMs' pins are hung, which would give
back up to 41 ps if it matched Release 1.0's four buffers. That was not
tried.

Not established
---------------

- Why the tree builder builds a later tree on Release 1.1's placement. Its
  balancing is not visible in its log, and no placement was changed to find
  the instances that set it.
- Whether a fixed trunk holds after the routed repair, and what it does to
  the top's hold and skew.
- The mux and root, 63.4 ps against 45 ps, were not traced.
- The scratch clock tree runs were judged at the clock tree step's own
  estimate, and the TT and FF trunks (179.6 ps and 157.6 ps) were not traced
  stage by stage.
- ``make clock-trunk`` reports figures and fails when it cannot find the
  trunk or read a net, but it judges no limit. Its wire reader was seen to
  fail on a report naming a net that the DEF does not hold.
