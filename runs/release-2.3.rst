Release 2.3
===========

The Release 2.3 candidate is commit 7e49f1a: Release 2.1's two levels,
built again from the same sources, ECO 2 on Release 2.1's routed top, and
ECO 3 on ECO 2's routed top. ECO 3 is a metal-only change built from ten
spare cells. An m_axis reset that comes while a record's last beats wait in
the m side's registers now sets STATUS.RESULT_LOST, and the core reset
reaches the m_axis_aclk and ring_clk logic only through synchronizers on
those clocks (`ECO 3 <eco3.rst>`_).

One ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=15`` was started in
a fresh clone with an empty build folder, 3 hours 1 minute into its
session, beside a CI run of commit 425c95e (the same design inputs, 20 of 20
steps passed in 2,726 s), which slowed its first hour. **Release 2.3 is not
signed off.** cle_part passed, and cle_top failed one item, its record:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail exceptions: 30, recorded as 28 (within 0.02)
   SIGNOFF FAIL cle_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The func constraints now give u_pll/EN an exception of its own, apart from
the multiplier's, so the top has two exceptions more. cle_top's record had
not been written again after that change. Commit 4e32e2e renews it from the
exceptions check run again with ``--record`` on the development build
(exceptions 30, excepted endpoints 948, longest max delay 10.708 ns, each as
this run measured). The release run has to be made again at that commit.

The records of cle_part and cle_top are otherwise Release 2.1's. The record
of cle_top_eco3 holds 17 figures from a whole run with ``--record`` on the
development build of commit 4d15ba7, whose ECO stage and patched copy are
the release's, and its power figure from that run's power and levels checks
run again with ``--record`` once the partition's own run had passed in the
same build. The whole run, made before the partition's run, failed levels
and counted no partition power (77.8 mW).

The run
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
     - Time
   * - gds-part, views-part
     - passed
     - 314 s, 27 s
   * - gds-top (with the routed repair)
     - passed
     - 587 s
   * - power-sources
     - passed
     - 14 s
   * - eco (ECO 2 as the base, then ECO 3), synth-eco, eco-design
     - passed
     - 182 s, 22 s, 1 s
   * - signoff-part (``--release``)
     - SIGNOFF PASS, 29 checks, record 19 of 19
     - 2,019 s
   * - signoff-top (``--release``)
     - SIGNOFF FAIL, 29 checks passed, record 18 of 19
     - 3,053 s
   * - signoff-eco (``--release``)
     - 27 checks passed, none failed, when the work was landed: lock,
       design, bench, coverage, mutants, gatesim, equiv, rtl, frozen,
       placement, routing, slack, clocks, electrical, sdc, constrained,
       exceptions, power, IR, LVS and the rest; DRC at 275 of its 437
       windows, and levels, goals and record not yet run
     - over 2,300 s
   * - the own checks, equiv-eco, eco-xor, eco-unit-test and the ECO's own
       checks
     - not reached
     -

cle_part's main figures, as its record holds them: setup +15.0 ps at SS,
power 45.56 mW, 72,701 cells at synthesis. cle_top's: setup +27.6 ps at SS,
hold +10.6 ps at FF, power 260.04 mW, 47,982 cells at synthesis.
