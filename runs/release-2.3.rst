Release 2.3
===========

The Release 2.3 candidate is Release 2.1's two levels, built again from the
same sources, ECO 2 on Release 2.1's routed top, and ECO 3 on ECO 2's routed
top. ECO 3 is a metal-only change built from ten spare cells. An m_axis
reset that comes while a record's last beats wait in the m side's registers
now sets STATUS.RESULT_LOST, and the core reset reaches the m_axis_aclk and
ring_clk logic only through synchronizers on those clocks (`ECO 3
<eco3.rst>`_). **Release 2.3 is not signed off.** Two release runs were
made, each a ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=15`` in a
fresh clone with an empty build folder, and each failed one step.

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
       chain 17 (design review F7), and the release run has to be made again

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
