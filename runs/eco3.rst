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

Every pin is listed in ``eco/eco3/connections.tsv`` (51 lines: 20 released
pins, 31 spare pins). The clusters lie beside the logic, by the Manhattan
distance from the centre of their gates. Cluster 15 at (373, 110) um is 6
to 25 um from the m side's flops and gates and 16 to 26 um from the
egress's core-side cells. Cluster 11 at (395, 88) um is 14 to 16 um from the
drain's gates and 7 um from the ring's OR3 and NOR2. Cluster 03 at (395, 61)
um is 7 um from ``u_ring_core_reset`` and 46 um from
``u_ring_core_sync.capture``. Ten spare cells are used: 7 of cluster 15 (three
NOR2, one NAND2, the AO22, one INV and one flop), two of cluster 11 (its
last free NAND2 and NOR2) and one INV of cluster 03.

Scan
~~~~

The spare flop that holds last_held is an SDFHx1, and the spare plan joins
a spare flop put to use to a chain (Integration notes, Spare cells). Its SE
moves from the cluster's tie net to ``scan_en_tree_1_143_y`` and its SI to
``_003320_``, the QN of ``u_engine.u_seq_store.c_row[7]``, and the SI of the
next flop of chain 17, ``c_stream[0]``, moves to the spare's QN
(``eco3_last_held_n``). Both neighbours lie within 2.9 um of the spare, on
its own clock leaf (``clknet_leaf_80__016547_``) and its scan-enable leaf,
so the new shift paths have the skew of the links that they replace, and
the pair is the nearest such link of any chain. Chain 17 grows to 3,741
flops, and its scan_out now inverts. ECO 3 as first made left the flop off
every chain, which Release 2.3's second release run found (design review
F7). The scan tracer takes the
spliced flops from the SI lines of the connection table and expects one
more top flop on their chain than the stitch logged. Told of a splice that
the netlist does not hold, it fails, on that release run's ECO netlist and
on the released top in ``make scan-shift-selftest``::

   scan_chains: ERROR spliced spare flop spare_15_flop_26 is on 0 chains, not one
   scan_chains: ERROR 107955 flops on chains, 107956 scan flops in the netlist
   SCAN CHAINS FAIL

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
     - at most 40 (33 touched and neighbours that the router moves);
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

Results
-------

The figures below come from the development build of the ECO's commits
(``make eco-metal``, ``make eco``, ``make eco-xor``, ``make equiv-eco``, a
whole ``signoff run signoff/cle_top_eco3.toml --record``, the project's own
checks on the ECO's top) unless they name Release 2.3's run (`Release 2.3
<release-2.3.rst>`_).

The stage
~~~~~~~~~

``make eco-metal ECO_NAME=eco3`` first built ECO 2's top as its base,
found its routed DEF equal to the checksum (the same DEF came out of a
second build from an empty folder) and the start database equal to it, made
the 51 connections and routed the 33 touched nets again. The router's first
pass left seven markers, which its later passes cleared.

.. code-block:: text

   eco: 51 connections to make
   eco: 10 spare cells used, 10 nets added
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   eco: the router left no marker
   eco: every cell kept its master, place and orientation
   [INFO ANT-0002] Found 0 net violations.

The mask XOR against ECO 2's GDS (``make eco-xor ECO_NAME=eco3``, 659 s)
found 12 of 48 layers different, V1 to V6 and M2 to M7, each judged
allowed, and every base layer, M1, M8 and M9 the same. M1 holds 12 more
shapes than before, all inside existing ones, so its XOR is empty.

Equivalence
~~~~~~~~~~~

The first proof of the ECO's routed netlist against the patched RTL ended
without an answer after 15 minutes: the checker found no partner for the
new register in the spare flop that implements it, and without that pair
it could relate no registers at all. A trial in the looser mode settled
also ended without an answer, and trials that named core_rst_n as the reset
were stopped after 4 to 26 minutes with none. The netlist copy for the proof now
gives ``spare_15_flop_26`` the name under which the patched synthesis keeps
the register, ``u_egress.last_held$_DFFE_PP_`` (``eco/eco3/registers.tsv``),
and the proof then ends EQUIVALENT in about a minute. Sign-off's own equiv
and rtl checks passed on the unrenamed layout.

Sign-off
~~~~~~~~

The whole run of ``signoff/cle_top_eco3.toml --record`` with the splice
ended SIGNOFF PASS with 30 checks (a run that writes the record does not
compare it) and wrote its 17 figures. The partition's passing run was in
the same build folder, so levels passed and the power figure counts the
partitions (260.04 mW). Where a figure differs from the run before the
splice, the table gives both.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 2 (Release 2.2)
     - ECO 3
   * - Cells added, removed, moved, resized
     - 0
     - 0
   * - Nets rerouted (sign-off's count)
     - 44
     - 33 (goal at most 40), 31 before the splice
   * - Setup at SS, func
     - +27.5 ps
     - +10.6 ps, +12.9 ps before the splice
   * - Hold at FF
     - +10.6 ps
     - +10.6 ps
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.9%, 99.3%
     - 99.9%, 99.3%
   * - Timing exceptions
     - 28
     - 30 (EN split from the multiplier)

The setup margin fell to +10.6 ps on the drain's new abort path, which
starts at ``u_egress.out_empty``, whose QN now also drives the NAND2 of
cluster 11 about 15 um away (118 ps from the clock edge to QN), passes the
NAND2 and the NOR2 of cluster 11 and ends at the drain's covariance word
counter ``u_engine.u_drain.cov_word[4]``. The splice does not touch this
path, but the metal stage routes every touched net again from ECO 2's top,
and with three more nets the router laid this path's wires a little
differently (+12.9 ps before). The plan's aim of Release 2.2's margin is
missed by 16.9 ps. The path meets timing with the 21 ps of uncertainty and
5% OCV, so the layout stays.

The control mutant that survives is 91, ``cle_egress.v:185``,
``last_held`` stuck at 1 in ``~last_held``. out_empty then rises only on the
edge after a record is counted and stays low while the FIFO is idle. The
drain reads out_empty in two places. In its last state the mutant gives the
same edge as the design. In the abort, an m_axis reset's request that
arrives while the FIFO is empty and no last beat is held reaches the drain
one clk_core edge sooner, because in the design core_stop clears out_empty
on the next edge anyway. Only the edge on which an aborted drain ends moves,
and the top bench, which reads STATUS over the 100 MHz ring, does not
resolve one clk_core edge (this is reasoned from the RTL, not proved). The
shell's ``egress`` check kills it, since out_empty must
be high once the FIFO has drained ("out_empty low after the drain"), and
the shell's mutant list holds it from ECO 3's fourth patch on. The shell's
``result_lost`` check passes with it, and kills another mutant, out_empty
without ``last_held`` (Release 2.2's out_empty).

Last beats in the top bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 3's fourth patch (``eco/eco3/4-last-beats-bench.patch``) adds the
failing case of item 1 to the resets run of the top bench's copy. The sink
takes a record up to its last beat, or its last two, and then holds tready
low for 150 m_axis_aclk cycles, with the next beat on offer.
m_axis_aresetn is then low for 4 cycles (one beat left) or 7 (two left),
and 500 cycles later STATUS must read 0x0008 and RECORDS must not count the
record. ``tb/run_bench.sh`` in the patched copy gave:

.. list-table::
   :header-rows: 1

   * - RTL
     - Resets run
   * - ECO 3
     - BENCH PASS, all 12 runs pass
   * - Release 2.2's egress and clock and reset (ECO 3's copy otherwise)
     - BENCH FAIL, ``STATUS = 0000, expected 0008`` with one and with two
       beats left
   * - ECO 3 with out_empty as in Release 2.2
     - BENCH FAIL, the same two lines
   * - ECO 3 with mutant 91
     - BENCH PASS, all 12 runs pass

With the patch, ``signoff run signoff/cle_top_eco3.toml --only
bench,mutants,coverage,gatesim -j 4`` on the development build passed all
four checks: bench 19 of 19 items (the runs took 49 s), gatesim 24 of 24 on
the ECO's routed netlist, coverage 99.9% of lines and 99.3% of branches, and
mutants 28 of 30 and 19 of 20, with the same survivors as before (7 and 16
of the whole draw, 91 of the control draw). The bench figures that the
record holds are unchanged (symbol 39,177 cycles). The shell's mutant check
(``run_tests.py mutants`` in the patched copy) ran 47 mutants with no
unexpected outcome in 1,459 s, and the egress check killed mutant 91's edit
in 16.2 s.

Own checks
~~~~~~~~~~

The project's own checks on the ECO's top (``make eco-flat-timing``,
``eco-insertion-delay``, ``eco-layout-check``, ``eco-ir-sum``,
``eco-scan-shift`` and ``eco-x-check`` with ``ECO_NAME=eco3``) passed after
the splice. Flat timing across both levels gives +10.3 ps of setup at SS on
the same abort path and +11.4 ps of hold at FF, insertion delay is at most
571.6 ps at SS, and the two levels' IR drops add to 1.99% on VDD and 1.34%
on VSS, as in Release 2.2. The scan check shifts and captures through all 20
chains::

   scan_chains: spliced spare flop spare_15_flop_26 is on chain 17
   scan_chains: 107956 of 107956 scan flops on 20 chains, 543 spare flops outside them
   scan: chain 17: 3741 flops, inversion 1, 2328 bits checked, 0 wrong, 0 unknown: pass
   SCAN SHIFT PASS

DRC where the ECO changed wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's DRC checks 437 of the die's 2,183 windows of 10 um. Besides the
whole run's own draw, three more draws were run on the development build
after the splice (``signoff run signoff/cle_top_eco3.toml --only drc --seed
101``, ``--seed 202`` and ``--seed 303``, ``-j 4`` each, 4,235 to about
6,100 s each), and each passed with no judged marker (166,514, 164,960 and
168,078 markers in the 15 rules that stock blocks break too). A fourth,
``--seed 404``, was stopped once seed 303's windows were written, because
they already held the last unchecked window. ``scripts/drc_window_cover.py``
against ECO 2's routed DEF found the 33 changed nets in 20 windows::

   cover: 13 of the 20 windows with a changed segment were checked: ...   (the whole development run's draw)
   cover: 16 of the 20 windows with a changed segment were checked: ...   (seed 101)
   cover: 15 of the 20 windows with a changed segment were checked: ...   (seed 202)
   cover: 15 of the 20 windows with a changed segment were checked: ...   (seed 303)
   cover: 20 of the 20 windows with a changed segment were checked in 4 draws; not checked (column, row): none

Window (38, 6), from (379, 60) to (389, 70) um near cluster 03, was first
checked in seed 303's draw. The development build's routed DEF of the ECO's
top is byte for byte the release build's, and its GDS differs from the
release's only in the dates of its library and structure records (a
one-off record-by-record comparison of the two files, 21,181,572 records,
407 differing in dates alone), so these draws judge the released layout.
