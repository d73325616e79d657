Top to GDS
==========

The top was synthesized again from the RTL that asserts the core reset tree at
once and takes core_rst_n off s_axis_tready, with the routed partition's slow
view, and taken to GDS with ``make gds-top``. It uses the routed partition's
LEF and its Liberty for SS and FF (`Partition to GDS <partition-route.rst>`_).
The run folder is ``build/flow/cle_top``.

PLL supply
----------

The PLL's VDDA and VSS pins now lie on M8, above its M1 to M7 obstruction, as
four strips each across its width. The three Liberty files keep VDDA and VSS
as its supply pins, and ``scripts/check_pll_views.py`` now wants every supply
pin on M8 and clear of the obstruction. It passes on the new LEF and fails on
the committed one (16 problems, each M6 shape named).

The PLL's domain has M9 straps of its own and no M8 strap, so no strap of
another net crosses a PLL pin. The straps stand in the columns of the top's M9
straps, and a macro grid drops them onto the PLL's M8 pins (28 via arrays on
VDDA, 24 on VSS). Each of the domain's six VSS straps is carried up on M9 to
the top's VSS strap in its column, which joins the PLL's ground to the top's
in metal. VDDA comes from two bumps on its straps beside the PLL and reaches
only the PLL. ``check_power_grid`` found every shape of VDD, VSS and VDDA
connected on the top's floorplan.

A first join copied a via of the top's mesh onto the top's VSS M8 strap above
the domain. The router then found 588 cut-spacing markers on V8 there, where
those vias stood 0.4 um beside the mesh's own. Putting the domain's straps in
the top's columns removed both the vias and the markers.

Clock tree
----------

The tree runs from the bypass mux along the south region and the trunk
channel to a leaf at the centre of the partition cross, which drives the four
partition clock pins. The tree builder balances the top's registers against
the partitions' insertion delay, which their views give at each clock pin.

Results
-------

Setup is at the slow corner, hold at the slow and the fast corner, both with
5% derates. The top counts the partitions by their routed views.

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
   * - Placement, repaired
     - 1:05
     - +0.2 ps
     - 0
     - +6.9 ps
     -
     -
     - 68.2%
   * - Clock tree, repaired
     - 0:22
     - +14.2 ps
     - 0
     - +10.0 ps
     -
     -
     - 68.3%
   * - Global route, repaired
     - 0:46
     - -48.3 ps
     - -1,912 ps
     - +8.3 ps
     - 0 (634 edges over the reserve, with free tracks)
     -
     - 68.5%
   * - Detailed route, fill cells
     - 0:34
     - -24.3 ps
     - -364 ps
     - +8.3 ps
     -
     - 272
     - 68.5%
   * - Final report and GDS
     - 0:36
     - -24.3 ps
     - -364 ps
     - +8.3 ps
     -
     - 272
     - 68.5%

The times are those of the steps' logs. Synthesis of the top took about a
minute, and ``make gds-top`` from the clock tree took 3:55 on 8 threads. The
standard-cell area is 11,552 um2 at the end. The worst setup paths are in the
covariance MACs (``u_engine.u_covariance.g_mac[1].u_cmac.col_i[10]`` to
``qi_high[19]``), as at the first placement.

The tree's own latency for clk_core is 209.6 ps at the partition clock pins
and 501.7 ps at the top's registers, against the budget's 215 ps from CLKOUT
to the partition pin and 640 ps in all. With the 5% derates at SS the
timer reads 192.3 ps at ``u_part1/clk_core`` and 536.7 ps at the latest SRAM
clock pin.

All 272 router markers are M5 spacing between the 134 ingress pins and the
notch, which the router counts as an obstruction. With the pins on the notch's
edge there were 268 (end-of-line spacing and shorts). Pulling them 0.06 um
back from the edge left 272 spacing markers, since the notch counts as wide
metal.

Not done
--------

- The top misses setup by 24.3 ps (TNS -364 ps) in the covariance MACs. The
  routed repair that closed the partition stopped on the top with an internal
  error in its first extraction (``LPN-0009``, index out of bounds), so the
  top's flow leaves it out, and nothing repairs the top after detailed
  routing.
- The 272 markers between the ingress pins and the notch remain. The pins
  need to end further from the notch (about the wide-metal spacing of M5), or
  the notch's blockage needs another form.
- Sign-off has not been run on the top.
- The placement picture ``cle_top_place.png`` is drawn from this run's
  placement. No routed picture of the top was made.
