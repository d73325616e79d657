Supply feed of the partitions at the top
========================================

The run of record of `Release 1.0 <release-1.0.rst>`_ gave each partition
its 44.7 mW, and the top then missed its static IR share at the partitions'
pins. The sign-off report's lines::

   fail drop/VDD: 2.1117 % (at most 1.8), at u_part0 (79.968, 80.748)
   fail drop/VSS: 1.9986 % (at most 1.8), at u_part2 (79.8, 286.6)

Diagnosis
---------

Over a partition the current comes down from the M8 straps, every 12.8 um on
each rail, through one stack of 6 cuts onto each of the partition's M5 straps,
every 5.4 um. M6's width rules (M6.W.2 and M6.W.3) hold a stack to 6 cuts, so
these stacks have a third of the cuts that the first grid had.

The sign-off run's current file shows where the solver draws a partition's
current. Each M5 strap of ``u_part0`` takes its load at three nodes, its two
ends and its middle, and the strap segments between the other stacks carry
almost nothing. The 0.74 mA that reaches the north end of one strap, for
example, runs through the 3.8 um of M5 from the last stack. So the figure is
set by the stacks and the M5 nearest those three nodes.

The grid was solved again on the routed top of Release 1.0 with the run's
instance powers and 44.67 mW in each partition, which gave the run's own
2.11% and 2.00%, and then with one layer's resistance set near zero at a time
to see where the drop lies.

.. list-table:: Grid of Release 1.0 with split stacks, solved with the run's powers
   :header-rows: 1

   * - Resistance set near zero
     - VDD
     - VSS
   * - none
     - 1.83%
     - 1.70%
   * - V5, V6 and V7 (the stacks)
     - 1.54%
     - 1.39%
   * - M8
     - 1.75%
     - 1.61%
   * - M9
     - 1.76%
     - 1.63%
   * - V8
     - 1.82%
     - 1.69%
   * - M5
     - 0.83% (top region)
     - 0.93% (top region)

Most of the drop lies along the partitions' M5 straps between the stacks
and the points where the load is drawn. More stacks, closer to each other,
serve that best.

Candidates
----------

Each candidate was drawn by ``flow/pdn_part_feed.tcl`` after the grid was
built, solved as above before any routing, and the last one was routed and
signed off.

.. list-table::
   :header-rows: 1

   * - Candidate
     - VDD
     - VSS
     - Result
   * - Release 1.0 grid
     - 2.11%
     - 2.00%
     - the run of record's figures
   * - (a) each stack over a partition split into two 6-cut stacks, 1.024 um
       apart within the 1.6 um M8 strap, under one 12-row M7 to M8 via
     - 1.83%
     - 1.70%
     - short of 1.8% on VDD
   * - (a) and (b), an M8 strap between each regular pair over the
       partitions, outside 74 um of the trunk edge, split stacks everywhere
     - 1.43%
     - 1.04%
     - routed with 15,360 router markers (M6 rectangles only) and M6
       overflow of 436 tracks, against 230
   * - (a) outside the trunk band and (b), with one rectangular M6 pad for
       the two lower vias of each stack
     - 1.48%
     - 1.04%
     - kept

The trunk band is where the top's signals cross the partitions on M6: in the
routed top of Release 1.0 its M6 wires over the partitions lay within 74 um of
the trunk edge in P0 and within 58 um in P2, and next to nothing lay
elsewhere. Every stack blocks the M6 tracks under its strap, so split stacks
in the band doubled the overflow there. The M5 to M6 and M6 to M7 vias have
M6 shapes of 46 x 554 nm and 54 x 532 nm, whose union is no rectangle, and the
router flagged every split copy of them under M6's rectangles-only rule. The
grid generator covers that union with a plain M6 rectangle of 54 x 554 nm at
most of its own stacks, which is why they were not flagged. Both vias of a
split stack now take that 54 x 554 nm box themselves.

Judged after routing
--------------------

The kept grid was routed with ``make gds-top`` and judged with
``signoff run signoff/cle_top.toml --only ir,slack,electrical,power,routing,placement,grid``
and ``--only drc``, with the partition's run of record in the same build
folder, and the partition with ``signoff run signoff/cle_part.toml --only ir``
on the new feed points.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Kept grid
   * - IR, top, VDD
     - 2.11% at u_part0
     - 1.48% (10.4 mV) at u_part0
   * - IR, top, VSS
     - 2.00% at u_part2
     - 1.40% (9.8 mV) at ``u_ingress.memory[5][60]``, 179.5, 192.2 um
   * - IR, top, VDDA
     - 0.31%
     - 0.31%
   * - IR, partition, VDD / VSS
     - 0.46% / 0.51%, 448 feed points a rail
     - 0.41% / 0.39%, 1,216 feed points a rail
   * - Sum of both levels, VDD / VSS
     - 2.57% / 2.51%
     - 1.89% / 1.79%
   * - Setup at SS, sign-off
     - +11.4 ps
     - +7.6 ps (``u_ingress.read_select[2]`` to ``u_ingress.head[101]``)
   * - Hold at FF, sign-off
     - +9.9 ps
     - +12.2 ps
   * - Global-route overflow over the reserve
     - 232 tracks
     - 306 tracks
   * - Router markers
     - 0
     - 0

Setup at SS fell by 3.8 ps. The worst path is now
``u_ingress.read_select[2]`` to ``u_ingress.head[101]`` in the ingress FIFO's
read multiplexer, which stands in the partitions' cross channel. Its read
select reaches the 128-bit head register through four levels of repeaters
(0.34 ns from the register's output to the multiplexer) and two hold
buffers (57 ps). In Release 1.0 the same endpoint had +55.6 ps with another
buffering of the same net. The path was not traced further, and setup still
passes with the 21 ps uncertainty and 5% derates.

Sign-off's DRC on this layout (``--only drc``, 437 of 2,183 windows) then
failed one rule that stock blocks never break::

   fail rule/M6.W.2: 210 of 'Max. vertical width of M6 : 640nm' at (351.78, 103.40) in cle_top, (184.38, 1.00) in cle_top, (184.19, 7.40) in cle_top and 207 more

At each marker the grid generator's plain M6 rectangle stayed at the centre
of the split stack and joined its two pads into one shape 1.578 um tall. The
split step now takes away the M6 and M7 rectangles that sit at the centre of
a stack that it splits (2,112 of them). A count of the merged M6 shapes of
both rails, made once with a short script on the DEF and not kept, found
2,112 shapes taller than 640 nm on that layout and none on the grid without
the rectangles, whose tallest is 554 nm. The layout of the release run was
built with this step, and its DRC is in `Release 1.1 <release-1.1.rst>`_.

The sums in this table add the two sign-off figures by hand; ``make ir-sum``
of the release run stands in the run table.
