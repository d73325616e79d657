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

Reset window of the PLL registers
---------------------------------

PLL_CTRL and PLL_MULT are reset by core_rst_n alone, through the ring
node's own two-flop reset synchronizer on ring_clk. The interface
specification, Register ring, Registers, states that a write to either of
them is not applied while core_rst_n is low or in the two ring_clk cycles of
that synchronizer after the release, and that its status still follows the
register's own rules. Before the fourth patch no bench wrote in that window
(Design review, E4).

The fourth patch (``eco/eco2/4-reset-window-bench.patch``) adds the test at
the end of the shell's ring bench. It landed after Release 2.2's commit
(c649409), so the release's run of the patched unit benches had the first
three patches only, and CI runs all four. The patch changes no RTL and
nothing that synthesis reads. Edges are counted from the release. Edge
0 is the first ring_clk edge after core_rst_n rises, and edges 0 and 1 lie in
the window. Each write in the window gets a core_rst_n pulse of its own, 45
to 65 ns long, which is released mid-cycle before the edge that must take
the data word. The bench then checks that the data word was taken on that
edge.

.. list-table::
   :header-rows: 1

   * - Data word taken
     - Write
     - Check
   * - While core_rst_n is low, on edge 0 and on edge 1
     - PLL_MULT = 0x400A (10.25)
     - DONE, then PLL_MULT reads 0x800B
   * - While core_rst_n is low, on edge 0 and on edge 1
     - PLL_MULT = 0x810B (just above 11.5)
     - ERROR, then PLL_MULT reads 0x800B
   * - While core_rst_n is low, on edge 0 and on edge 1
     - PLL_CTRL = 0x0001
     - DONE, then PLL_CTRL reads 0
   * - On edge 2
     - PLL_MULT = 0x400A
     - DONE, then PLL_MULT reads 0x400A
   * - On edge 2
     - PLL_CTRL = 0x0001
     - DONE, then PLL_CTRL reads 1 and PLL_STATUS reaches LOCK and CORE_UP

A write applied while the reset still acts is undone by the reset on the
next edge, so a later read cannot show it. The bench therefore also samples
the node's EN and multiplier outputs on every falling ring_clk edge, from
four cycles after core_rst_n falls until the read-backs, and fails if they
leave EN = 0 and 0x800B. The writes of the last two rows show that the test
cannot pass on a node that never applies a write. The RTL agrees with the
specification, and the ring bench passes at seeds 1 and 2.

Each new check was seen failing on a mutant of the shell RTL, and each of
the eight mutants below passes the ring bench of the first three patches.
The placement check was seen failing on a copy of the bench that releases
core_rst_n one edge late (``data word taken on release edge -1``). These are
the first errors at seed 1 with the fourth patch:

.. list-table::
   :header-rows: 1

   * - Mutant
     - First errors
   * - PLL_MULT write served over the PLL register reset (cle_ring_node)
     - ``PLL inputs moved to EN 0, multiplier 400a while the PLL register
       reset held them`` (while core_rst_n is low), ``read 0002 = 400a,
       expected 800b`` (edge 1)
   * - PLL_CTRL write served over the PLL register reset (cle_ring_node)
     - ``PLL inputs moved to EN 1, multiplier 800b ...``, ``read 0001 =
       0001, expected 0000`` (edge 1)
   * - PLL register reset without its synchronizer (cle_clock_reset)
     - ``read 0002 = 400a, expected 800b`` and ``read 0001 = 0001,
       expected 0000`` from edge 0 on
   * - PLL register reset released a cycle early (one flop)
     - The same, from edge 1 on
   * - PLL register reset released a cycle late (three flops)
     - ``read 0002 = 800b, expected 400a``, ``read 0001 = 0000, expected
       0001`` (edge 2), ``PLL_STATUS = 0000, LOCK and CORE_UP not seen``
   * - PLL register reset lasting three ring cycles of core_rst_n
     - ``PLL inputs moved to EN 0, multiplier 400a ...``, then ``read 0002
       = 400a, expected 800b`` and ``read 0001 = 0001, expected 0000``
       while core_rst_n is low
   * - PLL registers answer DOWN in their reset (cle_ring_node)
     - ``write 0002 = 400a: STATUS DOWN, expected DONE``, ``write 0001 =
       0001 on release edge 0: STATUS DOWN, expected DONE``
   * - PLL_MULT range unchecked in its reset (cle_ring_node)
     - ``write 0002 = 810b on release edge 0: STATUS DONE, expected ERROR``

The fourth patch also mends the shell's mutant list. The mutant "AXI view of
the core reset released late only" named ``assign s_core_up = s_core_sync_n
& core_arst_n;``, which ``rtl/cle_clock_reset.v`` no longer holds, because
the s_axis side now takes the core reset through its synchronizer alone (to
avoid a port-to-port path to s_axis_tready). The m_axis side still stops at
once, so the mutant now drops that stop (``assign m_core_up =
m_core_sync_n;``), and the egress bench kills it with ``beat 617 of a
record that a reset ended``.

The test adds about 4 us to the ring run's simulated time. The wall time of
``run_tests.py ring`` is almost all the bench's build, and it stayed within
the spread of the machine's load (a release run beside it, load average 16):

.. list-table::
   :header-rows: 1

   * - Ring run, seeds 1 and 2
     - Patches 1 to 3
     - Patches 1 to 4
   * - Simulated time, each seed
     - 44 us
     - 48 us
   * - Simulation wall time, each seed
     - 0.035 to 0.036 s
     - 0.040 to 0.044 s
   * - ``run_tests.py ring --threads 2``, two passes each, alternating
     - 27.0 s and 24.2 s
     - 25.6 s and 27.6 s
   * - Words checked for the 8-cycle delay
     - 1,129
     - 1,225
   * - STATUS seen DONE, ERROR
     - 169, 38
     - 197, 41

The shell checks ran on the patched copy that ``make eco-src ECO_NAME=eco2``
makes, with ``--threads 2``:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``run_tests.py`` (lint, elaborate, ingress, egress, ring, records,
       records_race, top), patches 1 to 4
     - all PASS, 154 s, the records_race listed miss still failing as listed
   * - ``run_tests.py mutants``, patches 1 to 3 (``--threads 1``)
     - 36 mutants, 1 unexpected outcome, the AXI mutant that cannot be
       judged, 1,131 s
   * - ``run_tests.py mutants``, patches 1 to 4
     - 44 mutants, 0 unexpected outcomes, 39 killed and the 5 noted
       survivors, 926 s
   * - The nine new or changed mutants against the ring and egress benches
       of patches 1 to 3, with the new mutant list
     - the eight window mutants survive, the m_axis mutant is killed
   * - ``make eco-src ECO_NAME=eco2``, then ``make eco-unit-test
       ECO_NAME=eco2``, in a fresh clone at the fourth patch's commit with a
       new build folder
     - the four patches apply in order with no offset or fuzz (2.2 s), and
       every unit bench passes (218 s)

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
  Release 2.1 either, so the mutant check fails there as well. The fourth
  patch replaces it with the same change on the m_axis side (Reset window of
  the PLL registers), and the mutant check then has no unexpected outcome.
* The lock at 11.5 after a refused write is checked by the read-back of
  PLL_MULT only, since the bench can time clk_core at the ports only while
  it is slower than s_axis_aclk.
* Sign-off's mutant draw was run with its default seed only.
* A PLL_CTRL or PLL_MULT write whose data word reaches the node while its
  copy of the core reset is still low was first found by reading the RTL.
  The interface specification now gives its outcome, and the fourth patch
  tests it (Reset window of the PLL registers). That test releases
  core_rst_n mid-cycle with ring_clk at 100 MHz only. A release close to a
  ring_clk edge, where a real synchronizer can take it one edge later, was
  not simulated.
* A PLL_MULT write on the first ring_clk edge of a core reset, while EN is
  still 1, was not written. By the register's own rules it gets LOCKED.
* The top-level bench does not write in the reset window of the PLL
  registers.
* ``run_tests.py mutants`` counts a mutant whose bench fails to build as
  killed, and only prints "build failed" for it. No build failed in the runs
  above, and the log of each new mutant ends with the bench's own FAIL.
* The top-level bench checks one core read at 3.0. The margin of the range
  across clock phases rests on the sweep above, which ran with ring_clk at
  100 MHz and the model's 300 ps window.
