Static IR and supply via stacks at the top
==========================================

The first whole sign-off of the top (`First whole sign-off of the top
<top-signoff-first.rst>`_) failed static IR on both rails and DRC rule M6.W.2
at 792 places. Both misses came from the top's power grid, and one change to
``flow/pdn_top.tcl`` closed both. The layout was rebuilt from the floorplan
with ``make gds-top`` in a build folder of its own, and judged with
``signoff run signoff/cle_top.toml --only placement,grid,power,ir,slack,routing``.

Static IR
---------

The sign-off report's lines::

   fail drop/VDD: 2.0583 % (at most 1.8), at clkbuf_13_26__f__016510_ (417.9, 188.2)
   fail drop/VSS: 2.8522 % (at most 1.8), at clkbuf_macro_3__016510_ (418.2, 202.0)

Both worst points lie in the 20 um pin channel between the sequence store's
two SRAM pairs, at its north end, just below the notch. Reading the grid there
gave the cause:

- The channel's rows were fed by one M5 strap pair in its middle (x = 410.7
  and 410.9 um). The regular 10.8 um pitch put the next pairs over the SRAMs,
  where they join only the SRAMs' M4 pins. A cell at the channel's edge drew
  its current along 7 to 8 um of M1 and M2 rails, which are 18 nm wide.
- The SRAMs' clock pins sit at their north corners, so both SRAMs' clock leaf
  buffers, the s_axis clock mux and its delay chain all stand in the last
  rows below the notch.
- The last VSS M8 strap in the channel is at y = 193.0 um and the last VDD
  strap at 199.4 um. VSS reached the north end along 9 um more of M5 than VDD,
  which is why VSS read worse in the same place.
- Each SRAM (7.4 mW for a 256x128 in that run) was fed by one or two regular
  strap pairs and their stacks to M8.

Trials were judged before any routing: the grid was built again on the clock
tree database and solved with the first run's instance powers. That database
matched 63,117 of the run's 75,644 instance names, so its drops read lower
than sign-off's and only the comparison between grids counts.

.. list-table::
   :header-rows: 1

   * - Grid on the clock tree database
     - VDD
     - VSS
     - Worst place
   * - As signed off first
     - 1.15%
     - 1.48%
     - pin channel, north end
   * - Strap pair 3 um outside each SRAM's pin edge
     - 1.14%
     - 0.91%
     - SRAM at x = 445.7 um (VDD), partition channel (VSS)
   * - Same, stacks cut to 8 rows for M6.W.2
     - 1.81%
     - 1.14%
     - SRAM at x = 445.7 um
   * - Same, with SRAM grids of M5 straps every 2.7 um and their own stacks
     - 0.93%
     - 1.01%
     - partition channel (x = 180 um)
   * - Same, stacks of 6 cuts at a 0.1 um pitch (kept)
     - 0.96%
     - 1.04%
     - partition channel (x = 180 um)
   * - Same, SRAM straps every 5.4 um
     - 1.10%
     - 1.23%
     - SRAM at x = 445.7 um

The strap pairs beside the pin edges cleared the channel. Shortening the via
stacks, which M6.W.2 needs, then raised the SRAMs' own drop, because their
current crossed fewer cuts, and the SRAM grids brought it back down. A grid
made denser over the whole top region had cost 15 to 19 ps of setup in an
earlier run. These straps add seven pairs in the top region and straps over
the SRAMs only.

DRC rule M6.W.2
---------------

The deck limits M6, whose routing runs horizontally, to 0.64 um of vertical
width, and forbids vertical widths that are even multiples of 32 nm up to
that (M6.W.3). Each marker was an M6 shape 0.054 x 1.574 um at a crossing of
an M5 strap with an M8 strap. The grid's generated vias at every M5 to M8
stack gave it: ``VIA56_20_1_80_340`` (M6 1.574 x 0.046 um) and
``via6_7_120_1600_20_1_340_80`` (M6 1.552 x 0.054 um), 20 cuts under the
1.6 um M8 strap. The partitions' landings and the top's own straps had the
same stacks.

Every M5 to M8 connection, in the top's grid, the SRAM grids and the
partition landings, now takes at most 6 cuts at a 0.1 um pitch. The M6 shapes
are then 0.554 and 0.532 um tall, and a stack of 1 to 6 cuts, as on a partly
covered strap, is never an even multiple of 32 nm tall. Two settings were
read off the generated vias and dropped before routing: 8 cuts at 0.08 um
gave 7-cut stacks of 0.512 um at the ends of cut straps (M6.W.3), and 6 cuts
at 0.08 um would give 0.192 um for 3 cuts.

Results
-------

.. list-table::
   :header-rows: 1

   * - Routed top
     - VDD
     - VSS
     - VDDA
     - Setup SS
     - Hold FF
   * - First whole sign-off
     - 2.06%
     - 2.85%
     - 0.31%
     - +15.5 ps
     - -3.3 ps (shift)
   * - New grid (``--only`` run above)
     - 1.54%
     - 1.45%
     - 0.31%
     - +11.4 ps
     - +9.9 ps

The new worst points are a clock leaf buffer in the partitions' cross channel
(180.0, 165.5 um). With the partition's 0.46% and 0.51%, the two-level sums
are 2.00% and 1.96% against 2.5%. The shift hold figure includes the shift
repair allowance of `Hold in shift <shift-hold.rst>`_. DRC of the new stacks
is judged by the run of record.
