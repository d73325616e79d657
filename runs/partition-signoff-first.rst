First sign-off run of the partition
===================================

``signoff run signoff/cle_part.toml -j 4`` ran on the routed partition of
`Partition to GDS <partition-route.rst>`_ and took 47 minutes. It ended
SIGNOFF FAIL with 21 checks passed. These lines are from its report.

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  ir           2 of 2 items passed
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 87.54 ps (at most 60), g_lane[0].u_profile.tap_first_4$_DFF_P_/CLK; 18 of 23251 pins over
   FAIL  rtl          6 of 7 items passed
           fail sync/rst_n: the design's JSON says "sync": true, but rst_n resets registers only asynchronously
   FAIL  gatesim      20 of 22 items passed
           fail synth/test=ring,seed=4: fails from seed1: ERROR read 0003 = 0002, expected 0000
   FAIL  mutants      1 of 2 items passed
           fail control: 65 % (at least 70), 13 of 20 caught
   figures: setup_slack_ns=0.007644 hold_slack_ns=0.012235 power_mw=44.728 die_area_um2=30297

The bench and coverage checks did not build, because the run read the RTL in
the middle of an edit of ``cle_core_regs``. Both passed on their own runs
afterwards.

Causes and fixes
----------------

- The rtl failure was the design description: the partition's reset pin now
  feeds a reset synchronizer, so its JSON declares the reset asynchronous.
- The gate simulation failure came from a random start with clk_core
  stopped. The core's reset synchronizer kept a random 1, and the ring read
  it as CORE_UP. The ring now also takes the core reset source through a
  reset synchronizer of its own.
- The control mutants rose to the bar once the partition's own bench was
  added as an extra bench (the mutants check then passed). At a release only
  the top bench counts, and it catches 13 of 20.
- The clock-pin slew is open. 18 register clock pins in the tap profile lie
  on a branch that reaches 87.5 ps at TT, against 60 ps.

Not run here: the IR feed at the top's via-stack landing points, and any
flat check across both levels.
