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

Bench patch
-----------

ECO 2's bench patch adds the checks that ``tb/README.rst`` lists under
PLL_MULT range to the ring and resets runs of the top-level bench, so the
run list keeps its twelve runs. The existing writes of 0x400C (12.25) in
the ring run and in the shell's ring bench now expect ERROR with PLL_MULT
unchanged, and a write of 0x400A (10.25) takes over what they tested. The
shell's ring bench writes each bound and its neighbour with and without
bit 7, and its mutant list gains eight mutants of the range check, its
status and VERSION, and names the ring node's changed write enable.

A first version measured clk_core by counting CLKOUT edges in the PLL
model. ``make eco-design`` refused it, because the sign-off configuration
takes the PLL model from the checkout and not from the patched copy, so
sign-off would have run the bench against the unchanged model. The patch
therefore measures clk_core at the ports instead. At 3.0 clk_core is slower
than s_axis_aclk, so with tvalid held high the core takes one beat a cycle
from the full ingress FIFO, and the bench times 256 of them. This measures
only clocks slower than s_axis_aclk, so the lock at 11.5 is checked by the
read-back alone.

The patch was applied alone to a copy of Release 2.1's checkout, and with
the RTL patch by ``make eco-src ECO_NAME=eco2``. Each new check failed on
Release 2.1 and passed with ECO 2:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.1 with the bench patch
     - ECO 2
   * - Values out of range, ring run
     - ``write 0002 = 810b: STATUS DONE, expected ERROR``, then
       ``read 0002 = 810b, expected 800b``, and the same for 400c, 818b,
       0000, ff7f, 0080, ff82 and ff02
     - passed
   * - Write in the first ring cycle after ring_rst_n
     - ``PLL_MULT = 0000 in the first ring cycle after ring_rst_n: STATUS
       DONE, expected ERROR``
     - ``STATUS ERROR``
   * - EN = 1 after refused writes of 0xFF02 and 0x400C
     - ``1.0173 ns a beat from a full FIFO, expected 2.7127 ns for PLL_MULT
       0003`` (the PLL ran at 12.25)
     - ``2.7140 ns a beat over 256 beats``
   * - VERSION, every run
     - ``VERSION = 0202, expected 0301 or 0302``
     - ``VERSION = 0302, LANES = 2``
   * - Write in the first ring cycle after core_rst_n alone
     - ``PLL_MULT = FF02 in the first ring cycle after core_rst_n: STATUS
       DONE, expected ERROR``, then ``read 0002 = ff02, expected 800b``
     - ``STATUS ERROR``
   * - Write in the first ring cycle after all four resets
     - ``PLL_MULT = 810B in the first ring cycle after all resets: STATUS
       DONE, expected ERROR``
     - ``STATUS ERROR``
   * - Shell ring bench
     - FAIL, ``read 0000 = 0202, expected 0302``, ``write 0002 = 400c:
       STATUS DONE, expected ERROR``, ``write 0002 = ff02: STATUS DONE,
       expected ERROR``
     - PASS

Release 2.1 fails the ring run with 31 errors and the resets run with 5.
Four checks pass on Release 2.1 because it already behaves that way: 0x0003,
0x800B and 0x7F0B are served, bit 7 is ignored in a served value (0x808B,
0x0083), and a write with EN = 1 gives LOCKED whatever its value. Each was
seen failing on a mutant of ECO 2's RTL instead. The shell's mutant check
killed all eight new mutants with its ring bench, and the same mutants gave
these first errors in the top-level bench:

.. list-table::
   :header-rows: 1

   * - Mutant of cle_ring_node
     - Ring run
     - Resets run
   * - Lower bound a step low (0x02FF)
     - ``write 0002 = ff82: STATUS DONE, expected ERROR``
     - fails
   * - Lower bound a step high (0x0301)
     - ``write 0002 = 0003: STATUS ERROR, expected DONE``
     - passes
   * - Upper bound a step high (0x0B81)
     - ``write 0002 = 810b: STATUS DONE, expected ERROR``
     - fails
   * - Upper bound a step low (0x0B7F)
     - ``write 0002 = 808b: STATUS ERROR, expected DONE``
     - passes
   * - Bit 7 in the range check
     - ``write 0002 = 808b: STATUS ERROR, expected DONE``
     - passes
   * - ERROR ahead of LOCKED
     - ``write 0002 = 810b: STATUS ERROR, expected LOCKED``
     - passes
   * - Refused value still stored
     - ``read 0002 = 810b, expected 800b``
     - fails
   * - VERSION of Release 2.1
     - ``VERSION = 0202, expected 0301 or 0302``
     - fails

Runs
----

These ran on the copy that ``make eco-src ECO_NAME=eco2`` makes with the
three patches of ECO 2, unless noted.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``tb/run_bench.sh`` (Verilator)
     - 12 of 12 BENCH PASS, 39.7 s
   * - The same twelve runs in the simulator, from ``tb/bench.f`` with the
       RTL and ``tb/cells``
     - 12 of 12 BENCH PASS. The Verilator options of the random-start run
       were left off, so that run starts from the simulator's own state
   * - ``make eco-unit-test ECO_NAME=eco2``, before the third patch
     - passed (part, engine, shell, covariance and partition control benches)
   * - ``run_tests.py mutants``, before the third patch
     - 36 mutants, the eight new ones killed, 2 unexpected outcomes (below)
   * - ``signoff run signoff/cle_top_eco2.toml --only lock,design,bench``
     - design 14 of 14, bench 19 of 19, lock not applicable. Note: "the
       runs took 43 s in all; over 40 s makes gatesim and mutants slow"
   * - ``signoff run signoff/cle_top.toml --only lock,design,bench``, on
       Release 2.1's sources for comparison
     - bench 19 of 19. Note: "the runs took 57 s in all"
   * - ``signoff run signoff/cle_top_eco2.toml --only mutants,coverage``
     - coverage 3 of 3. Mutants 28 of 30 over all modules and 20 of 20 in
       control logic. The survivors are 7 (``rtl/cle_covariance.v:171``)
       and 16 (``rtl/cle_reset_sync.v:12``), the two that ``tb/README.rst``
       already explains. The draw put no mutant in the range check, its
       status or VERSION

The checks lengthen the ring run from 99.38 us to 106.14 us of simulated
time and the resets run from 112.05 us to 115.80 us, about 2% of the
twelve runs. The 40-second budget is not met on this machine by Release
2.1's bench either: its twelve runs took 38.8 to 40.0 s in three passes of
``tb/run_bench.sh``, against the 27.6 s that ``tb/README.rst`` gives, and
57 s in sign-off's run, against 43 s for ECO 2's bench minutes later.

Not run, and open
-----------------

* The shell's mutant check has two unexpected outcomes. The mutant "ring
  PLL_MULT written while enabled" named text that the RTL patch changed. The
  bench patch now names the new text, and that mutant alone was then killed
  by the ring bench. The mutant "AXI view of the core reset released late
  only" names text that ``rtl/cle_clock_reset.v`` no longer holds on
  Release 2.1 either, so the mutant check fails there as well. It is outside
  this ECO and left as it is.
* The lock at 11.5 after a refused write is checked by the read-back of
  PLL_MULT only, since the bench can time clk_core at the ports only while
  it is slower than s_axis_aclk.
* Sign-off's mutant draw was run with its default seed only.
* From reading the RTL, not from a run: a PLL_CTRL or PLL_MULT write whose
  data word reaches the node while its copy of the core reset is still low
  (during core_rst_n and two ring_clk cycles after) gets DONE but does not
  change the register. The specification gives no outcome for such a write.
* The top-level bench checks one core read at 3.0. The margin of the range
  across clock phases rests on the sweep above, which ran with ring_clk at
  100 MHz and the model's 300 ps window.
