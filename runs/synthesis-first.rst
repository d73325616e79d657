First synthesis
===============

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) with
``make synth-part`` and ``make synth-top``, from the functional constraints of
each level. Synthesis used all three thresholds, kept every register of the
source under its own name and polarity, and left out the flops that have no
scan twin. The fakeram macros, the PLL and, at the top, the partition were
black boxes with their Liberty views. The partition's view was the one
written from its first placement.

The partition was built from the RTL of commit ba9d062. The top was built from
the RTL of commit 6fe0048 together with the shell files that were not yet
committed at the time of the run.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - cle_part (LANES = 2)
     - cle_part (LANES = 1, trial)
     - cle_top
   * - Cells, macros included
     - 71,632
     - 36,452
     - 62,528
   * - Macros
     - 4
     - 3
     - 12
   * - Flops
     - 23,250
     - 11,867
     - 14,953
   * - Clock gates
     - 21
     - 11
     - 0
   * - Inverters
     - 23,854
     - 12,411
     - 14,866
   * - Buffers
     - 186
     - 4
     - 229
   * - Other logic cells
     - 24,317
     - 12,156
     - 32,468
   * - Standard-cell area
     - 11,260 um2
     - 5,710 um2
     - 9,253 um2
   * - SLVT share
     - 10.3%
     - 8.6%
     - 10.8%
   * - Estimated slack at 707.65 ps
     - +1 ps
     - +1 ps
     - +4 ps

ASAP7's flops have an inverted output only, so nearly every flop comes with
an inverter, which is why the inverter count follows the flop count. The four
flops of the two reset synchronizers at the top have an asynchronous reset
and no scan twin, so they stay out of the chains.

LANES = 2 gives 71,632 cells a partition, 7,632 above the estimate of 64,000,
and LANES = 1 gives 36,452, 27,548 below it. LANES = 2 is nearer and stays.

Outline
-------

The partition's core must hold its cells, with the scan flops that replace
every flop (0.073 um2 more each), and its four SRAMs at 63%::

   (11,260 + 23,250 x 0.0729 + 4 x 16.72 x 84) um2 / 0.63 = 29,481 um2

With W = 1.6 H, each partition may take (0.6 W - 12) / 2 by (H - 12) / 2,
less a 1.08 um core margin on each side. That holds 29,481 um2 of core from
H = 367.1 um. The top region needs 2 x 84 um of macros and four 2 um halos
in 0.55 H, which is H = 320 um. The partitions set the outline, so H = 368 um
and W = 588.8 um. The first estimate of 512 x 320 um gives the partition only
22,000 um2 of core.

The partition's die is snapped to whole sites and rows, and a mirrored copy
lands on the top's M4 and M5 tracks only if twice its side, less one track, is
a whole number of 0.048 um tracks. The largest die that fits and keeps both
rules is 170.532 x 177.66 um, whose core of 29,549 um2 holds the cells at
62.9%. The partition block then ends 0.04 um west of the notch's corner and
0.7 um below the north edge, so no strip is left over.
