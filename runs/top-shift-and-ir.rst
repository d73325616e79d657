Shift timing and IR at the top
==============================

The first sign-off timing of the routed top (``signoff run
signoff/cle_top.toml --only slack,electrical,clocks``) passed every
functional item and failed in shift, and the first IR run of the top, fed at
its bumps, read 2.9% against the top's 1.8% share. This record covers the
layout runs that followed, each made with ``make gds-top`` in a build folder
of its own from the partition of `Closing the top's flow items
<flow-items-closed.rst>`_.

Shift hold
----------

The sign-off run's failing lines::

   fail hold/shift/SS: -0.24039 ns, u_egress.read_gray[1]$_DFFE_PP_/QN to
        u_egress.u_core_pointer_sync.capture[1]$_DFF_P_/D; 164 of 32132 endpoints miss
   fail output_hold/shift/SS: -0.085842 ns, u_ring.word_valid[7]$_SDFF_PP0_/QN to scan_out[19]
   fail removal/shift/FF: -0.00455 ns, core_rst_n to u_clock_reset.u_core_reset_sync.capture

In shift every domain runs on scan_clk through its own mux. The core's tree
reaches its registers at about 570 ps at SS, because the top's registers are
balanced to the partitions' sinks, while the port clocks' trees reached theirs
at 110 to 230 ps. Every path between two domains then missed hold by most of
that difference. A routed repair in both modes on that layout started at
-357 ps, inserted 10,857 hold buffers in its first round and undid every
round.

Two changes followed:

- After the tree is built, a chain of BUFx2 at the root of each port clock's
  tree brings its mean register arrival to the core clock's, within 20 ps.
  The flow's log::

     Mean arrival of clk_core at its registers: 572.2 ps
     Clock s_axis_aclk: 10 delay buffers, mean arrival 568.9 ps
     Clock m_axis_aclk: 11 delay buffers, mean arrival 576.0 ps
     Clock ring_clk: 15 delay buffers, mean arrival 562.2 ps

  In func the port budgets count from the mean arrival and the crossings
  ignore latency, so nothing there moves.
- The routed repair, which stops with an internal error inside the router's
  session on the top, runs as a timing ECO on the saved database, in func and
  shift at SS and FF. It now starts at -82.8 ps of hold and ends at +11.5 ps,
  with +13.9 ps of setup.

The layout run also showed the placement repair cloning the m_axis clock
mux six times. The eight clock-mux cells are now kept from repair.

Static IR
---------

.. list-table::
   :header-rows: 1

   * - Layout
     - Bumps
     - VDD
     - VSS
   * - First top route, one feed point a bump landing
     - 252, 36 um on each rail
     - 2.90%
     - 2.68%
   * - Same layout, feed points every 2 um along each landing
     - 252
     - 2.62%
     - 2.52%
   * - Square lattice of 20.5 um with rows along both edges
     - 397
     - 2.02%
     - 3.47%
   * - Same lattice, final layout with the m_axis reset synchronizer
     - 397
     - 2.06%
     - 2.85%

Each figure is the sign-off command's static drop at TT. The first two rows
were worst at the notch's south edge, where the old lattice fed the cells
from one side only. With the new lattice, VDD fell and VSS rose to 3.47%, at
``clkbuf_macro_3__016508_`` (417.9, 202.0 um), in the channel between the
sequence store's back-to-back SRAMs under the notch, where a drop map in 20 um
tiles shows the whole channel at 2.9 to 3.5%.

Two trials on the grid did not stand:

- M9 straps of 2.4 um in place of 1.6 um left 195 M9 spacing markers between
  the VDD and VSS straps, 0.8 um apart.
- M5 straps at 5.4 um in place of 10.8 um in the top region routed clean
  but ended at -15.1 and -18.9 ps of setup in two runs, against +13.8 ps
  without them, so their IR effect was not measured.

The grid is kept as it was, and the top's IR stays open in signoff/pending.
