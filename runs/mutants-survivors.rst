Surviving mutants
=================

The partition's passing sign-off run (`Partition sign-off pass
<partition-signoff-pass.rst>`_) caught 29 of 30 mutants over all modules and
18 of 20 in control logic, and the top's first whole run (`First whole
sign-off of the top <top-signoff-first.rst>`_) 27 of 30 and 20 of 20. Both
pass the bars (85% and 70%), but every survivor is answered by a better test
or listed with the reason that no test can catch it.

The survivors::

   cle_part 103 control  rtl/cle_idft_butterfly.v:104: the value after 'end else if (second) begin'
                         stuck at 1, in the logic of g_lane[1].u_idft.u_butterfly_64b.held_valid
   cle_part 104 control  rtl/cle_idft_butterfly.v:104: g_lane[0].u_idft.u_twiddle_64.out_valid stuck at 1
                         in 'end else if (second) begin', in the logic of g_lane[0].u_idft.u_butterfly_16a.out_valid
   cle_part  14 all      rtl/cle_reset_sync.v:12: u_reset_sync.capture stuck at 1
   cle_top    6 all      rtl/cle_covariance.v:154: '!rst_n' stuck at 0 in '!rst_n || clear', in the logic
                         of u_engine.u_covariance.p2_valid
   cle_top   14 all      rtl/cle_reset_sync.v:12: u_clock_reset.g_part_reset[3].u_part_reset.settle is never reset
   cle_top   30 all      rtl/cle_idft.v:23: u_part3.g_lane[0].u_idft.u_butterfly_16a.rst_n stuck at 1 in
                         '~rst_n', in the logic of u_part3.g_lane[1].u_idft.u_butterfly_16a.advance

Mutants 103 and 104 mark an IDFT output valid while flush steps pass, and the
partition bench's flush steps never set ``seq_first``, so the wrong outputs
added zeros. Mutant 14 releases the partition's reset one edge early. Four
tests joined the partition bench, each from the pins: the two edges that
release the reset take no step and no write (14); a first block whose flush
steps carry ``seq_first`` must give its first taps exactly (104); one more
block must then give exactly twice them (103); and a block cut by a one-cycle
reset, followed by a whole block, must give three times them, which caught a
hand-made copy of the top's mutant 30 inside ``cle_part``.

The top's three survivors change nothing at the ports of ``cle_top``: the
engine's reset lasts long enough to clear each register that they leave
unreset, and the next occasion overwrites what they leave in a partition.
``tb/README.rst`` lists each with its reason.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, before
     - All modules, after
     - Control, before
     - Control, after
   * - cle_part
     - 29 of 30
     - 30 of 30
     - 18 of 20
     - 20 of 20
   * - cle_top
     - 27 of 30
     - 27 of 30
     - 20 of 20
     - 20 of 20

The after figures come from ``signoff run signoff/cle_part.toml --only
mutants`` and the same for the top, on the bench of this change, with
``--only bench`` passing at both levels (partition bench with seeds 1 and 2,
and in Verilator with seeds 1 to 5 from three start states each). The run of
record repeats both.
