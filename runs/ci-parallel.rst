Continuous integration in two branches
======================================

CI (``.ci/run``, which calls ``make ci``) ran its 14 steps one after another
and took 53 minutes on a fresh clone. The function checks (model tests, unit
benches, the four-state run, and the bench, mutants and coverage through
sign-off at both levels) read only the RTL and the benches, so they now run
beside the flow, and the partition's early sign-off and equivalence run while
the top is laid out on the partition's views. Every stage still runs once,
with its own log, and the thread counts are pinned: 6 for the flow and 3 for
the equivalence proofs by default.

The trial ran ``.ci/run`` on commit 6b2cbd4 in a fresh clone with an empty
HOME, with 4 flow threads and 2 proof threads, while the run of record's
sign-off shared the machine::

   ci: model-test passed in 4 s
   ci: unit-test passed in 124 s
   ci: xprop passed in 1 s
   ci: gds-part passed in 286 s
   ci: views-part passed in 28 s
   ci: early-part passed in 261 s
   ci: equiv-part passed in 25 s
   ci: function-part passed in 704 s
   ci: gds-top passed in 546 s
   ci: floorplan-check passed in 745 s
   ci: flow-check passed in 0 s
   ci: function-top passed in 811 s
   ci: early-top passed in 363 s
   ci: equiv-top passed in 18 s
   14 passed, 0 failed
   real	33m10.768s

.. list-table::
   :header-rows: 1

   * - Commit
     - Steps
     - Passed
     - Time
   * - 828cd1b, one step at a time
     - 14
     - 14
     - 53 min
   * - 6b2cbd4, two branches, shared machine
     - 14
     - 14
     - 33 min
   * - ece0c83, two branches, default thread counts, machine to itself
     - 14
     - 14
     - 32 min

The flow branch sets the time (gds-part, views-part, gds-top, the floorplan
check and the top's early sign-off, 33 minutes); the function branch took 27.
The floorplan check's 745 s (796 s in the second trial) were not looked
into, and it is the step to move next. The second trial, on commit ece0c83 at the default thread counts, also
passed 14 of 14, in 32 minutes 19 seconds.
