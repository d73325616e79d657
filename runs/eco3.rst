ECO 3: last beats and core reset
================================

ECO 3 mends two faults of Release 2.2 on its routed top, by metal and via
shapes alone:

- An m_axis_aresetn that came while the last one or two beats of a record
  sat in the m side's prefetch and output registers dropped them without
  STATUS.RESULT_LOST. The drain ended the record as soon as the core side of
  the results FIFO read empty, before those beats were accepted.
- The core reset reached the m_axis and ring_clk flops as data, because
  m_core_up and r_core_up took the output of a reset synchronizer that the
  core reset clears at once. A reset falling within the spread of those
  paths before an edge could make the flops behind them disagree: a beat on
  offer that mixes two result words, or a header that leaves with DONE while
  a store-row word kept part of the previous row.

The same release gives the PLL enable's timing exception its own reason
(``constraints/cle_top_func.sdc``), which needs no layout change. Release 2.2's
sources, scripts and patches stay as they are, so ``make`` still rebuilds
its databases, and ECO 3 starts from ECO 2's routed top
(``eco/eco3/base``). The specification is doc/interface.rst, sections
Register ring, Registers and Resets.

Plan
----

The RTL change
~~~~~~~~~~~~~~

``eco/eco3/1-last-beat-core-up.patch`` changes two files.

- ``cle_egress``: a flop ``last_held`` is set by the push of a beat with
  out_last and cleared on the edge that counts the record (record_sent's
  input) or by any reset or hand-over. out_empty is low while it is set and
  during core_stop, and rises on the counting edge. The drain's abort is
  ``core_request & ~out_empty``, so that an m_axis reset whose request
  reaches clk_core on the edge after the count does not also end the
  counted record as lost.
- ``cle_clock_reset``: the m side's and the ring's reset synchronizers clear
  from the core's own synchronizer (core_sync_n) in place of the raw core
  reset, and their outputs reach the flops only through the existing two-flop
  synchronizers, which now take them in place of core_sync_n. m_core_up and
  r_core_up are those synchronizers' outputs alone. A loss of lock shorter
  than a ring_clk period is still caught, because the reset synchronizer
  holds it until two of its own edges after the core's release.

The patched copy was synthesized as the released top was (``make synth-eco
ECO_NAME=eco3``), and ``make eco-plan ECO_NAME=eco3`` compared every
register input with ECO 2's patched synthesis:

.. code-block:: text

   eco_plan: 5387 inputs differ in structure, 4854 of them proved equal
   eco_plan: 533 released inputs change, 1 flops are new
   eco_plan:   new u_egress.last_held$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R

The 533 inputs are every flop behind m_core_up (the m side's output,
prefetch and pointer registers), every ring node flop behind core_ready,
the drain's and its followers' flops behind the abort, out_empty, and the
six reset synchronizer pins. They change through five nets, so the change
is written against ECO 2's routed netlist at those nets rather than copied
from the patched synthesis.

Gates
~~~~~

.. list-table::
   :header-rows: 1

   * - Function
     - Released nets and pins
     - Change
   * - m side's stop and lost flag
     - ``_052267_`` (OR4) C and ``_083924_`` (AO221) C on ``_014821_``,
       the QN of ``u_m_core_reset.settle``
     - Both pins move to a TIELO net (``spare_15_tie_4_y``), so both take
       ``u_m_core_sync`` alone
   * - m side's synchronizer input
     - ``u_m_core_sync.capture`` D on ``net3325`` (core_sync_n), and the
       RESETN of both ``u_m_core_reset`` flops on ``net6290`` (raw core
       reset)
     - D moves to ``eco3_m_core_arst_n`` = INV(``_014821_``)
       (``spare_15_invx1_0``), and both RESETN pins to ``net3325``
   * - Ring's core_ready and CORE_UP
     - ``_058967_`` (OR3) A and ``_084014_`` (NOR2) B on ``_014872_``, the QN
       of ``u_ring_core_reset.settle``
     - Both pins move to ``spare_11_tie_1_y``, which ECO 2 left with no load
   * - Ring's synchronizer input
     - ``u_ring_core_sync.capture`` D on ``net26197`` (core_sync_n), and the
       RESETN of both ``u_ring_core_reset`` flops on ``_051036_``
     - D moves to ``eco3_r_core_arst_n`` = INV(``_014872_``)
       (``spare_03_invx1_0``), and both RESETN pins to ``net26197``
   * - last_held
     - none
     - ``spare_15_flop_26`` (SDFHx1 on clk_core's ungated root), D =
       AO22(NOT core_stop, out_valid AND out_last, NOT core_stop,
       ``eco3_held_open``), where ``eco3_held_open`` = NOR2(QN,
       ``_051174_``) is last_held AND NOT record_now
   * - out_empty
     - flop D on ``_051219_`` (OR2 of core_stop and the empty term)
     - D moves to NOR2(NAND2(``_051218_``, ``_050726_``),
       ``eco3_held_open``). ``_051218_`` is the empty term and ``_050726_``
       is NOT core_stop. ``_084105_`` (OR2) keeps its output net with no
       load
   * - Drain's abort
     - three pins on ``_014861_`` (NOT core_request) and five on
       ``_017345_`` (core_request), those whose cones end in the drain
     - They move to ``eco3_abort_n`` = NAND2(``_017345_``, ``_014918_``)
       and ``eco3_abort`` = NOR2(``eco3_abort_n``, ``eco3_abort_n``), spare
       cluster 11. The egress's own pins on both nets stay

Every pin is listed in ``eco/eco3/connections.tsv`` (48 lines: 19 released
pins, 29 spare pins). The clusters lie beside the logic: cluster 15 at
(373, 110) um is 8 to 20 um from the m side's flops and gates and about 20
um from out_empty; cluster 11 at (395, 88) um is 8 um from the drain's
gates and 6 um from the ring's OR3; cluster 03 at (395, 61) um is 7 um from
``u_ring_core_reset``. Ten spare cells are used: 7 of cluster 15 (three
NOR2, one NAND2, the AO22, one INV and one flop), two of cluster 11 (its
last free NAND2 and NOR2) and one INV of cluster 03.

Timing of the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new clk_core paths start at the egress's and drain's control flops and
pass two or three spare gates and up to 60 um of wire to out_empty,
last_held and the drain's flops. The drain's abort adds a NAND2 and a NOR2
to paths that start at ``u_egress.u_core_request_sync.settle``. The m side
and ring paths lose a term and gain nothing in depth. The raw core reset no
longer reaches the m side's and ring's reset synchronizers. core_sync_n,
launched by ``u_core_reset_sync.settle`` on clk_core, now reaches their
RESETN pins, a crossing bounded to 707.65 ps as the FIFO crossings are,
which its existing branches to the same places already meet.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Cells added, removed, moved, resized
     - 0 each (sign-off goals)
   * - Nets rerouted
     - at most 40 (31 touched and neighbours that the router moves);
       sign-off goal
   * - Base layers, placement, clock tree, ports, pins, pin order, outline
     - unchanged from ECO 2's routed top (sign-off [frozen])
   * - Router markers, antenna violations
     - 0
   * - Masks below M1, M1, M8, M9
     - no differing shape in the layer XOR with Release 2.2's GDS
   * - Setup at SS, hold at FF, both modes, sign-off and flat timing
     - met, with Release 2.2's margins (+27.5 ps, +10.6 ps) as the aim
   * - Equivalence
     - the ECO's netlist equal to the patched RTL's synthesis (equiv) and to
       the patched RTL (rtl)
