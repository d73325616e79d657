Closing the top's flow items
============================

Both levels were rebuilt with ``make gds-part views-part gds-top`` on 6
threads, from the partition's clock tree on and from the top's synthesis
on, after four changes. The run folders are ``build/flow/cle_part`` and
``build/flow/cle_top``, and ``make flow-check`` passes at both levels with an
empty signoff/pending.

Causes and fixes
----------------

Clock-pin slew in the partition
   Sign-off read 87.5 ps at TT on 18 register clock pins of the tap profile
   (limit 60 ps). A timing session on the routed partition at TT showed why:
   the SRAM's clock pin had been hung on the nearest leaf, a BUFx4 that also
   drove 18 flops, and its load slowed the whole leaf::

      clkbuf_leaf_57_clk_core/Y BUFx4_ASAP7_75t_SL  slew 79.4
      g_lane[0].u_profile.tap_first_4$_DFF_P_/CLK   slew 87.7
      g_lane[0].u_profile.u_ram.u_ram/clk           slew 76.3

   Each SRAM clock pin now gets a BUFx8 of its own, hung on the parent net of
   the nearest leaf, so it is clocked at the leaves' level.

Router markers at the notch
   The 272 M5 spacing markers lay between the ingress pins and the notch's
   obstruction, which the router takes as wide metal (0.072 um spacing on
   M5). The pins ended 0.06 um short of the notch and now end 0.096 um short.

LOCK without an arc
   The PLL's views gave LOCK no arc, so the layout timer started no path there
   and left the lock synchronizer unconstrained. LOCK now has a clock-to-output
   arc from REFCLK (the lock detector runs on the reference clock), and its
   exceptions name it with -through.

The PLL's ground
   The grid generator warned that the PLL's VSS pins were cut off, because it
   checks before the hook that joins the PLL domain's VSS straps to the top's.
   The hook now checks the ground again after the join (``All shapes on net
   VSS are connected``), and the flow check takes the earlier warning as
   superseded.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cle_part before
     - cle_part after
     - cle_top before
     - cle_top after
   * - Worst setup slack, routed
     - +7.4 ps
     - +14.1 ps
     - -24.3 ps
     - +34.1 ps
   * - Worst hold slack, routed
     - +12.6 ps
     - +12.6 ps
     - +8.3 ps
     - +7.7 ps
   * - Router markers
     - 0
     - 0
     - 272
     - 0
   * - Worst clock-pin slew at TT
     - 87.7 ps
     - 38.5 ps
     - not measured
     - not measured
   * - Unconstrained endpoints
     - 0
     - 0
     - 1
     - 0
   * - Standard-cell area
     - 13,881 um2
     - 13,814 um2
     - 11,552 um2
     - 11,488 um2

The top's setup gain does not come from these changes alone. The top was
synthesized again from the same RTL with the new partition views, and its
worst path after global routing was -12.3 ps, against -48.3 ps in the run
before. The covariance MACs, which set the worst path before, are not
changed, so the margin there is not yet known to hold from run to run.
