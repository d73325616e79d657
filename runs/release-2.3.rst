Release 2.3
===========

Release 2.3 is Release 2.1's two levels, built again from the
same sources, ECO 2 on Release 2.1's routed top, and ECO 3 on ECO 2's routed
top. ECO 3 is a metal-only change built from ten spare cells. An m_axis
reset that comes while a record's last beats wait in the m side's registers
now sets STATUS.RESULT_LOST, and the core reset reaches the m_axis_aclk and
ring_clk logic only through synchronizers on those clocks (`ECO 3
<eco3.rst>`_). **Release 2.3 is commit 70c1f7a, signed off** by the third
of three release runs, each a ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=15`` in a fresh clone with an empty build folder.

.. list-table::
   :header-rows: 1

   * - Commit
     - Outcome
     - Cause and fix
   * - 7e49f1a
     - cle_part SIGNOFF PASS; cle_top SIGNOFF FAIL on its record alone;
       cle_top_eco3 unfinished when the work was landed
     - The PLL enable's own exception made 30 exceptions at the top against
       28 recorded. The record was renewed at 4e32e2e
   * - 06dc3c3
     - SIGNOFF PASS at all three configurations; 25 of 26 steps passed,
       ``eco-scan-shift`` failed
     - ECO 3's spare flop joined no scan chain. ECO 3 now splices it into
       chain 17 (design review F7)
   * - 70c1f7a
     - SIGNOFF PASS at all three configurations; 26 of 26 steps passed;
       hand-off and its comparison passed
     - Signed off

The third run
-------------

The run started a minute into its session and took 2 hours 10 minutes.
While the partition's sign-off ran, a development sign-off of ECO 3's bench,
gatesim, coverage and mutants (``-j 4``) and the shell's mutant check ran
beside it, which is why that step took longer than in the second run.

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
     - Time
   * - gds-part, views-part
     - passed
     - 288 s, 27 s
   * - gds-top (with the routed repair)
     - passed
     - 503 s
   * - power-sources
     - passed
     - 8 s
   * - eco (ECO 2 as the base, then ECO 3), synth-eco, eco-design
     - passed
     - 130 s, 17 s, 1 s
   * - signoff-part (``--release``)
     - SIGNOFF PASS, 29 checks, record 19 of 19
     - 1,576 s
   * - signoff-top (``--release``)
     - SIGNOFF PASS, 30 checks, record 19 of 19
     - 2,038 s
   * - signoff-eco (``--release``)
     - SIGNOFF PASS, 31 checks, goals 9 of 9 (nets rerouted 33, at most
       40), record 19 of 19
     - 1,986 s
   * - flat-timing, insertion-delay, layout-check, spare-check, ir-sum,
       scan-shift, x-check (released top)
     - passed
     - 57, 59, 40, 22, 1, 29, 19 s
   * - equiv-eco
     - EQUIVALENT
     - 19 s
   * - eco-xor against ECO 2's GDS
     - XOR PASS, 12 of 48 layers differ (V1 to V6, M2 to M7), none below M1
     - 517 s
   * - eco-unit-test
     - passed, ``result_lost`` and ``reset_spread`` among them
     - 265 s
   * - flat-timing, insertion-delay, layout-check, ir-sum, scan-shift,
       x-check (ECO's top)
     - passed
     - 59, 56, 41, 1, 29, 17 s

Sign-off's verdicts::

   SIGNOFF PASS cle_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cle_top_eco3: 31 passed; not applicable: antenna, rebuilt, faults

The scan check of the ECO's top, which had failed in the second run::

   scan_chains: chain 17: 3741 flops, 1 lockup latch, inversion 1
   scan_chains: spliced spare flop spare_15_flop_26 is on chain 17
   scan_chains: 107956 of 107956 scan flops on 20 chains, 543 spare flops outside them
   SCAN SHIFT PASS

Figures of the third run
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - cle_part
     - cle_top
     - cle_top_eco3
   * - Setup at SS, func, sign-off
     - +15.0 ps
     - +27.6 ps
     - +10.6 ps
   * - Hold, sign-off, worst corner
     - +4.2 ps
     - +10.6 ps
     - +10.6 ps
   * - Flat setup at SS and hold at FF, func
     -
     - +21.2 ps, +11.4 ps
     - +10.3 ps, +11.4 ps
   * - Insertion delay at SS, latest sink
     -
     - 571.6 ps
     - 571.6 ps
   * - Static IR, both levels added, VDD and VSS
     -
     - 1.99%, 1.34%
     - 1.99%, 1.34%
   * - Power on the workload
     - 45.56 mW
     - 260.04 mW
     - 260.04 mW
   * - Cells at synthesis
     - 72,701
     - 47,982
     - 48,044 (the patched copy)
   * - Wire length
     - 336,050 um
     - 764,320 um
     - 765,110 um
   * - Mutants, all and control
     -
     -
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     -
     -
     - 99.9%, 99.3%

The ECO's worst setup path at SS is the drain's abort path, from
``u_egress.out_empty`` through cluster 11's NAND2 and NOR2 to
``u_engine.u_drain.cov_word[4]``, in sign-off's timing and in the flat
timing alike. Every figure of the ECO's top equals the development build's
after the splice (`ECO 3 <eco3.rst>`_).

Hand-off
~~~~~~~~

``make handoff`` in the same build took the ECO's routed top and passed its
read-back (48 s)::

   spares cle_top: 1522 free and 28 used spare cells and 268 tie cells listed, every one in the netlist on the listed nets
   spares cle_part: 1145 free and 0 used spare cells and 177 tie cells listed, every one in the netlist on the listed nets
   PASS handoff check

``make handoff-compare`` found both LEFs equal to Release 2.0's abstracts
(cle_top 288 pins, cle_part 301 pins). The top's Liberty views were also
compared with Release 2.2's, from ``make handoff ECO_NAME=eco2`` into a
folder of its own in the same build, by ``scripts/lib_compare.py``. This
comparison is the table in the Integration notes, and it prints the same
lines as the development build's of commit 951e31a: the func views lose
core_rst_n's recovery arc to m_axis_aclk, core_rst_n's
setup to scan_clk in shift falls by 65.1, 84.0 and 77.4 ps at SS, TT and
FF, ring_in_data[2] and [3] move by up to 1.5 ps at SS, and every other arc
by 0.93 ps or less.

DRC of the changed wires
~~~~~~~~~~~~~~~~~~~~~~~~

The run's DRC draw of the ECO's top is the same as the development run's,
so 13 of the 20 windows that hold a changed wire were checked in it
(``scripts/drc_window_cover.py`` on this build). Three extra draws of the
development build, whose ECO layout is the release's (`ECO 3 <eco3.rst>`_,
DRC where the ECO changed wires), checked the other seven with no judged
marker.

The second run
--------------

The run started 5 minutes into its session, alone on the machine, and took
2 hours 30 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
     - Time
   * - gds-part, views-part
     - passed
     - 256 s, 21 s
   * - gds-top (with the routed repair)
     - passed
     - 494 s
   * - power-sources
     - passed
     - 11 s
   * - eco (ECO 2 as the base, then ECO 3), synth-eco, eco-design
     - passed
     - 152 s, 17 s, 1 s
   * - signoff-part (``--release``)
     - SIGNOFF PASS, 29 checks, record 19 of 19
     - 1,174 s
   * - signoff-top (``--release``)
     - SIGNOFF PASS, 30 checks, record 19 of 19
     - 2,518 s
   * - signoff-eco (``--release``)
     - SIGNOFF PASS, 31 checks, goals 9 of 9, record 19 of 19
     - 2,681 s
   * - flat-timing, insertion-delay, layout-check, spare-check, ir-sum,
       scan-shift, x-check (released top)
     - passed
     - 85, 78, 49, 32, 1, 42, 25 s
   * - equiv-eco
     - EQUIVALENT
     - 23 s
   * - eco-xor against ECO 2's GDS
     - XOR PASS, 12 of 48 layers differ (V1 to V6, M2 to M7), none below M1
     - 718 s
   * - eco-unit-test
     - passed, ``result_lost`` and ``reset_spread`` among them
     - 349 s
   * - flat-timing, insertion-delay, layout-check, ir-sum, x-check (ECO's
       top)
     - passed
     - 85, 89, 58, 0, 31 s
   * - scan-shift (ECO's top)
     - **failed**
     - 15 s

Sign-off's verdicts::

   SIGNOFF PASS cle_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cle_top_eco3: 31 passed; not applicable: antenna, rebuilt, faults

The scan tracer of the ECO's top::

   scan_chains: 107955 of 107956 scan flops on 20 chains, 543 spare flops outside them
   scan_chains: ERROR 1 spare flops not tied off, such as cle_top/spare_15_flop_26
   scan_chains: ERROR 107955 flops on chains, 107956 scan flops in the netlist
   SCAN CHAINS FAIL

ECO 3 had put ``spare_15_flop_26`` to use as the results FIFO's last_held
register and left its SE and SI on the cluster's tie net, so a functional
flop was neither controllable nor observable through scan. The spare plan
asks a fix that uses a spare flop to splice it into a chain (Integration
notes, Spare cells). ECO 3 now does so with three more connections (`ECO 3
<eco3.rst>`_, Scan). The whole development run that followed is recorded
there.

Figures of the second run
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - cle_part
     - cle_top
     - cle_top_eco3
   * - Setup at SS, func, sign-off
     - +15.0 ps
     - +27.6 ps
     - +12.9 ps
   * - Hold, sign-off, worst corner
     - +4.2 ps
     - +10.6 ps
     - +10.6 ps
   * - Flat setup at SS and hold at FF, func
     -
     - +21.2 ps, +11.4 ps
     - +12.7 ps, +11.4 ps
   * - Insertion delay at SS, latest sink
     -
     - 571.6 ps
     - 571.6 ps
   * - Static IR, both levels added, VDD and VSS
     -
     - 1.99%, 1.34%
     - 1.99%, 1.34%
   * - Power on the workload
     - 45.56 mW
     - 260.04 mW
     - 260.04 mW
   * - Cells at synthesis
     - 72,701
     - 47,982
     - 48,044 (the patched copy)
   * - Wire length
     - 336,050 um
     - 764,320 um
     - 765,110 um

The flat worst setup path of the ECO's top is the drain's new abort path,
from ``u_egress.out_empty`` to ``u_engine.u_drain.cov_word[4]``, as in
sign-off's own timing.

What was not run
~~~~~~~~~~~~~~~~

``make handoff`` and ``make handoff-compare`` were not run, since the run
failed. Two more DRC draws of the ECO's top (``--seed 101`` and ``202``)
were started beside the development work, to check the six windows with
ECO 3's changed wires that the release draw leaves out, and were stopped
after 73 of 437 windows each, because the splice changes the layout that
they read.
