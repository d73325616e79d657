Partition sign-off pass
=======================

``signoff run signoff/cle_part.toml -j 4 --record`` ran on the routed
partition of `Closing the top's flow items <flow-items-closed.rst>`_, with
its IR run fed only at the 448 points a rail where the top's via stacks land
on its M5 straps. It took 53 minutes and ended SIGNOFF PASS:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        48 of 48 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 448 points of power.sources;
                 VSS at the 448 points of power.sources
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS cle_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - Worst setup slack, SS
     - +7.6 ps
     - +18.0 ps
   * - Worst hold slack, FF
     - +12.2 ps
     - +12.0 ps
   * - Worst clock-pin slew, TT
     - 87.5 ps (fail)
     - 37.8 ps
   * - Static IR, worst rail
     - passes, fed at every pin shape
     - 0.51% (VSS), fed at the via-stack landings
   * - Control mutants caught
     - 13 of 20 (fail)
     - 18 of 20, with the partition's own bench
   * - Lines and branches covered
     - not built in that run
     - 99.7% and 99.3%

The bench that ran was the one before the lock run gained its short losses
of lock, so the top bench's mutant figure of 14 of 20 alone comes from a
separate mutants run, not from this one. Its figures are in
``runs/signoff.csv``.
