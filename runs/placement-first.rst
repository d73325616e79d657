First placement
===============

Both levels were placed at full size with ``make place-part``, ``make
views-part`` and ``make place-top``, from the netlists of the first synthesis
and the outline derived there (partition 170.532 x 177.66 um, die 588.8 x
368 um less the notch). The flow swaps every flop for its scan twin after the
floorplan, places the cells once, stitches the chains by location, builds the
scan-enable tree, places again, repairs the design and legalizes. It then
repairs timing once and legalizes again, and that database is the placement.
Timing is at the slow corner with 5% derates, ideal clocks and wires
estimated from placement. The run folders are ``build/flow/cle_part`` and
``build/flow/cle_top``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cle_part, legalized
     - cle_part, after repair
     - cle_top, legalized
     - cle_top, after repair
   * - Worst setup slack
     - -84.0 ps
     - +16.2 ps
     - -180.6 ps
     - -74.2 ps
   * - Total negative slack
     - -2,203 ps
     - 0
     - -40,948 ps
     - -507 ps
   * - Failing endpoints
     - 138
     - 0
     - 1,014
     - 54
   * - Worst hold slack
     - +19.1 ps
     - +21.3 ps
     - +24.9 ps
     - +26.6 ps
   * - Standard-cell area
     - 13,349 um2
     - 13,092 um2
     - 11,226 um2
     - 10,915 um2
   * - Utilization of the core
     - 64.2%
     - 63.3%
     - 68.4%
     - 68.2%

At the top the utilization counts the partitions and SRAMs as macros.

The partition meets setup after repair. Before it, the worst paths ran
through the tap-power squares and their sum (``g_lane[0].u_power.power[25]``),
14 cells deep with a ripple of majority cells, and lost most of their time to
the scan flop's 43 ps setup and its slower clock-to-output.

At the top, clk_core's worst path is -28.2 ps, in the covariance MACs
(``u_engine.u_covariance.g_mac[3].u_cmac.iq_low[23]``), which is within 5% of
the period. The worst path overall is -74.2 ps, from core_rst_n to
s_axis_tready. It is combinational, from a pin on the south edge to a pin on
the notch edge, and its budget is the 707.65 ps bound on core_rst_n less the
450 ps output delay of s_axis_tready. Placement can't close it, because the
two pins lie about 300 um apart by the plan. It needs a register on
s_axis_tready or a budget for the pair.

A first top run had the partitions' scan inputs with the other scan ports,
far from the northwest partition, and missed its chain input by 12 ps. The
partitions' scan ports now sit under the vertical channel, which leads to all
four partitions, and that path has 100 ps to spare.

Floorplan check
---------------

``make floorplan-check`` passed on both placed levels (9 checks on the
partition, 16 on the top). The chains hold all 23,250 partition scan flops in
four chains and all 14,949 top scan flops in chains 16 to 19, and the 16
partition chains reach their partitions. The bypass mux sits 10.5 um from
CLKOUT, and the SLVT share is 7.8% in the partition and 10.6% at the top.

Not done
--------

The PLL's supply pins lie on M6, under its own M1 to M7 obstruction, so the
grid can't reach them with vias. The flow warns (FLW-941) and leaves VDDA and
the PLL's VSS pins unjoined. The PLL views need their supply pins on M8, or M7
left open above the M6 pins.

The bump pitch of 36 um rests on a power estimate of 121 mW a partition at
TT with default activities, and it is not yet checked by an IR-drop analysis.

Pictures
--------

``make pictures`` drew ``cle_part_place.png`` and ``cle_top_place.png`` in
this folder with openroad's ``save_image`` off screen, and reduced them with
ImageMagick.
