ECO 2 multiplier range
======================

ECO 2 makes the ring node refuse a PLL_MULT write outside 3.0 to 11.5 with
ERROR. The upper bound is the signed-off clk_core. The lower bound must lie
above the slowest clk_core at which a core access still finishes within the
node's wait. The interface specification, Register ring, Multiplier range,
derives that limit from the RTL as ``4 T_core + 2 w < 2 T_ring``, which
gives 5,000 ps with ideal synchronizers and 4,850 ps with the 300 ps
resolution window of the unit tests' synchronizer model. This record gives
the sweep that measured it on Release 2.1's RTL, whose core access the ECO
does not change.

Sweep of the clk_core period
----------------------------

The record-count race bench of the shell unit tests reads RECORDS over the
ring more than 2,000 times a run, at 64 phases of clk_core, with ring_clk at
100 MHz. Each run was judged by its own verdict, and a run counts as
INCOMPLETE where an error line reports status 6. The bench was built twice
in the simulator, once with ``rtl/cle_sync.v`` and once with the model that
resolves late at random (``cle_sync_jitter.v``, run with ``+late_sync=1``),
with the options of ``run_tests.py``::

    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_records_race -Mdir obj tests/unit/shell/tb_records_race.sv \
      rtl/cle_clock_reset.v rtl/cle_sync.v rtl/cle_reset_sync.v rtl/cle_clock_mux.v \
      rtl/cle_egress.v rtl/cle_clock_gate.v rtl/cle_ring_node.v rtl/cle_core_regs.v \
      tests/unit/shell/AO22x1_ASAP7_75t_R.v tests/unit/shell/INVx1_ASAP7_75t_R.v \
      tb/cells/ICGx1_ASAP7_75t_R.v
    obj/Vtb_records_race +seed=S +core_ps=P [+late_sync=1]

Seeds 21 to 23 ran at every period, and seeds 24 to 26 as well from
4,850 ps up, four runs at a time (about 4.5 minutes in all). The bench
halves the period to an even number of picoseconds, so 2,713 ps ran as
2,712 ps.

.. list-table::
   :header-rows: 1

   * - clk_core period (ps)
     - Plain synchronizers, failed
     - Late-resolving model, failed
   * - 2,713, 3,054, 3,400, 3,600, 3,800, 3,900, 4,000, 4,100, 4,200,
       4,400, 4,600, 4,800
     - 0 of 3 each
     - 0 of 3 each
   * - 4,850
     - 0 of 6
     - 0 of 6
   * - 4,860, 4,875, 4,900, 4,925, 4,950, 4,975, 4,990
     - 0 of 6 each
     - 6 of 6 each
   * - 5,000
     - 1 of 3
     - 3 of 3
   * - 5,200, 5,400
     - 3 of 3 each
     - 3 of 3 each

The first INCOMPLETE came at 4,860 ps with the late-resolving model and at
5,000 ps with the plain synchronizers, which is the derived limit in both
cases. Every failing run had at least six reads with status 6, and its
other errors were counts judged from those reads. At 5,000 ps with the
plain synchronizers four clk_core periods equal two ring_clk cycles, so
only a run that put a clk_core edge on a ring_clk edge failed.

::

    records race bench: seed 21, clk_core 4850 ps, m_axis_aclk 1018 ps, ring 10000 ps, scan 0, 64 phases
    records race bench: 0 errors
    PASS
    records race bench: seed 21, clk_core 4860 ps, m_axis_aclk 1018 ps, ring 10000 ps, scan 0, 64 phases
    122013.334 ns ERROR RECORDS read after the m_axis reset: status 6
    records race bench: 34 errors
    FAIL
    records race bench: seed 21, clk_core 5000 ps, m_axis_aclk 1018 ps, ring 10000 ps, scan 0, 64 phases
    505523.334 ns ERROR read in the first ring cycle after the m_axis reset: status 6
    records race bench: 10 errors
    FAIL

The bound of 3.0 (2,713 ps) lies 2,137 ps a period below the limit with
late resolution, and its access needs at most 11,452 ps of the 20,000 ps,
8,548 ps to spare. The sweep ran with ring_clk at exactly 100 MHz. A
faster ring_clk, and a real synchronizer's window, were not measured.
