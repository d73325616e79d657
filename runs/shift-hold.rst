Hold in shift at the top
========================

The top's first whole sign-off run missed shift hold at one endpoint, and the
flat run on the same parasitics missed it on two top-level port paths::

   fail hold/shift/FF: -0.0033 ns, scan_in[16] to u_egress.memory[7][37]/SI
   FAIL flat timing shift SS  hold -21.64 ps, s_axis_tvalid -> u_ingress.hold_data[46]
   FAIL flat timing shift FF  hold -2.56 ps, scan_in[16] -> u_egress.memory[7][37]/SI

The routed ECO had met the first endpoint with 10 ps in hand.

Diagnosis
---------

All three are input paths in shift, whose budget (3 ns and 0 ps on
scan_clk) counts from the mean clock arrival at the registers. The flow's
ECO and sign-off were compared on the same routed top, endpoint by endpoint:
on register-to-register paths they agree within 1 ps (worst hold at FF
+10.2 ps in the ECO's extraction, +9.9 ps in sign-off's, in both modes), so
the ECO's 10 ps margin stands and its reason is now in ``flow/route_eco.tcl``.
What moved on the port paths was the reference: the mean arrival that the
budget counts from. The top's own session sees each partition only at its
clock pin, and a flat session takes the partitions' 93,020 register and SRAM clock pins into the
mean, so the two sessions put the shift reference up to 25 ps apart at SS.

Chip integration takes the block through its views and the SoC's launch
clock reaches the block's port, so the reference that counts is the one the
flat run uses, the mean over every register of both levels. The Budget
record states this.

Fix
---

The routed repair now reads a shift-mode copy of the top's constraints,
``constraints/cle_top_shift_repair.sdc``, whose inputs carry a minimum delay
of -40 ps. The repair therefore keeps every input path in shift 40 ps longer
than the top's own reference needs, which covers the 25 ps difference with
margin. Sign-off's constraints and the flat script's reference are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - First whole run
     - After the fix
   * - Sign-off hold, shift, FF (top)
     - -3.3 ps
     - +9.9 ps
   * - Sign-off hold, shift, SS (top)
     - +8.0 ps
     - +11.8 ps
   * - Sign-off setup, func, SS (top)
     - +15.5 ps
     - +11.4 ps

   * - Flat hold, shift, SS
     - -21.6 ps (s_axis_tvalid)
     - +11.5 ps
   * - Flat hold, shift, FF
     - -2.6 ps (scan_in[16])
     - -3.45 ps (u_ring.word_data[7][13] to ring_out_data[13])

The after figures come from the run of `Release 1.0 <release-1.0.rst>`_ and
its flat timing. Every input path now meets hold in both sessions, but the
allowance covered only the inputs, and in the flat run one ring output path
misses by 3.45 ps at FF. The outputs need the same allowance. It was tried
in `Closure after Release 1.0 <after-release-1.0.rst>`_ but not kept, so the
miss is open.
