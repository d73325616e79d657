ECO 2: PLL_MULT range check
===========================

ECO 2 makes the register ring node refuse a PLL_MULT write outside 3.0 to
11.5 with ERROR, leaving the register as it was, and raises VERSION to
0x0302. It is a metal-only change of Release 2.1's routed top (commit
530a9b4): the logic is built from one spare cluster, and only metal and via
shapes change. Release 2.1's sources, scripts and testbench stay as they are,
so ``make`` still rebuilds its databases. The change is made of:

- ``eco/eco2/1-mult-range.patch``, the RTL change of ``rtl/cle_ring_node.v``,
  and the bench patch in the same folder, which ``make eco-src
  ECO_NAME=eco2`` applies to a copy under ``build/eco2/src``;
- ``eco/eco2/connections.tsv``, every pin that the ECO connects, with the net
  that the released top has on it, and ``eco/eco2/start.sha256``, the
  checksum of Release 2.1's routed DEF;
- ``make eco-metal ECO_NAME=eco2``, a stage of its own on the released top,
  and the flow's final stages after it (``make eco ECO_NAME=eco2``);
- ``signoff/cle_top_eco2.toml``, the ECO's sign-off configuration.

The specification is doc/interface.rst, section Register ring (PLL_MULT,
VERSION and the derivation of the accepted range).

Plan
----

This section was written before any script of the ECO stage was committed.

The gates of the change
~~~~~~~~~~~~~~~~~~~~~~~

The patched RTL was synthesized as the released top was (same script,
constraints and partition view, ``make synth-eco ECO_NAME=eco2``), and
``make eco-plan ECO_NAME=eco2`` compared the cone of every register input,
macro input and output with Release 2.1's synthesis, proving structurally
different cones equal with a SAT sweep where it could:

.. code-block:: text

   eco_plan: SAT sweep of 5333 pairs of cones
   eco_plan: 5333 inputs differ in structure, 5316 of them proved equal
   eco_plan: 17 released inputs change, 0 flops are new
   eco_plan:   changed u_ring.pll_mult_frac[0..7]$_DFFE_PP_/D, u_ring.pll_mult_int[0..6]$_DFFE_PP_/D
   eco_plan:   changed u_ring.word_data[0][8]$_DFF_P_/D
   eco_plan:   changed u_ring.word_data[2][14]$_DFF_P_/D

The 17 inputs are the 15 multiplier flops (their load enable), bit 8 of the
word that carries a read value (VERSION bit 8) and bit 14 of the header word
(STATUS bit 2, which tells ERROR and LOCKED from DONE). No flop is added.
Rather than copy the patched synthesis' cones, which differ from the
released ones in structure, the change is written against the routed
netlist of Release 2.1 (``build/handoff/netlist/cle_top.v``), where each of
the three functions already has a net to extend:

.. list-table::
   :header-rows: 1

   * - Function
     - Released net and pin
     - Change
   * - Load enable of PLL_MULT, shared by all 15 flops
     - ``_076137_`` (AO32x2) pin A3, on ``_026219_`` (address 0x0002)
     - A3 moves to ``eco2_mult_write_ok``, which is ``_026219_`` AND the value
       in range
   * - STATUS bit 2 of a PLL_MULT frame
     - ``_083442_`` (AO21) pin A2, on ``_050528_`` (NOT write AND EN)
     - A2 moves to ``eco2_mult_status_done``, NOT (write AND (EN OR out of
       range)); ``_083440_`` (INV) loses its output net ``_050528_``, which
       is removed, and the cell stays with its output open
   * - VERSION bit 8
     - flop ``u_ring.word_data[0][8]`` pin D, on ``_040540_``
     - D moves to ``eco2_version_bit8``, ``_040540_`` OR (fill AND VERSION
       read), the term that bit 9 already uses (``_040525_`` AND ``_040520_``)

The range check reads the data word straight from the ring_in_data input
buffers, as the released write does. With the integer part i = bits 6:0 and
the fraction f = bits 15:8, a value is in range when i is 0 to 11 (bits 6:4
zero and not bits 3 and 2 both set), i is 3 or more (bit 3 or bit 2 or bits
1 and 0), and not (i = 11 and f above 0x80).

Mapping onto the spare mix
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every cluster holds 24 RVT gates: NAND2x1 3, NOR2x1 3, NAND3x1 2, NOR3x1 2,
AOI21x1 2, OAI21x1 2, AOI22x1, OAI22x1, XOR2x1, XNOR2x1, AO22x1, INVx1 2,
INVx3, BUFx2 and BUFx4. The change takes 18 of them, so one cluster holds it.
The OAI22 and one OAI21 serve as NAND2 gates with their inputs paired, so
that the chain needs no more cells than the cluster holds of each kind. One
NAND2 of the cluster stays free.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Inputs
     - Output net
   * - spare_11_nor3x1_0
     - ring_in_data[6], [5], [4]
     - eco2_int_upper_zero
   * - spare_11_nor3x1_1
     - ring_in_data[14], [13], [12]
     - eco2_frac_upper_zero
   * - spare_11_nor2x1_0
     - ring_in_data[11], [10]
     - eco2_frac_middle_zero
   * - spare_11_nor2x1_1
     - ring_in_data[9], [8]
     - eco2_frac_lower_zero
   * - spare_11_nand3x1_0
     - the three nets above
     - eco2_frac_nonzero (fraction bits 6:0 not all zero)
   * - spare_11_nand3x1_1
     - ring_in_data[3], [1], [0]
     - eco2_int_not_eleven
   * - spare_11_nand2x1_0
     - ring_in_data[15], eco2_frac_nonzero
     - eco2_frac_not_above_half
   * - spare_11_nand2x1_1
     - ring_in_data[3], [2]
     - eco2_int_below_twelve
   * - spare_11_aoi21x1_0
     - ring_in_data[1] AND [0], OR [2]
     - eco2_int_low_below_three
   * - spare_11_invx1_0
     - ring_in_data[3]
     - eco2_int_bit3_low
   * - spare_11_oai22x1_0
     - eco2_int_upper_zero (A1, A2), eco2_int_below_twelve (B1, B2)
     - eco2_int_above_eleven
   * - spare_11_aoi21x1_1
     - eco2_int_low_below_three AND eco2_int_bit3_low, OR eco2_int_above_eleven
     - eco2_int_in_range (3 to 11)
   * - spare_11_oai21x1_0
     - (eco2_int_not_eleven OR eco2_frac_not_above_half) AND eco2_int_in_range
     - eco2_mult_out_of_range
   * - spare_11_invx1_1
     - eco2_mult_out_of_range
     - eco2_mult_in_range
   * - spare_11_oai21x1_1
     - eco2_mult_in_range (A1, A2), ``_026219_`` (B)
     - eco2_mult_write_refused
   * - spare_11_invx3_0
     - eco2_mult_write_refused
     - eco2_mult_write_ok
   * - spare_11_aoi22x1_0
     - ``_024169_`` (write) AND eco2_mult_out_of_range, OR ``_026216_`` (write
       AND EN) on B1 and B2
     - eco2_mult_status_done
   * - spare_11_ao22x1_0
     - ``_040525_`` AND ``_040520_``, OR ``_040540_`` on B1 and B2
     - eco2_version_bit8

Each ring_in_data bit is taken from the buffer of its tree nearest the
cluster (for example ``net11115``, the output of ``load_slew11497``, for bit
5), so the new loads lengthen no wire back to the pins. The cluster keeps
XOR2, XNOR2, one NAND2, one NOR2, BUFx2, BUFx4, its six flops and its
TIEHI-tied reset flops free.

Which cluster
~~~~~~~~~~~~~

Clusters by the Manhattan distance from the centre of their gates to the
load-enable gate ``_076137_`` at (402.8, 78.8) um, from the hand-off spare
list of Release 2.1:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Centre (um)
     - Distance (um)
   * - 11
     - (395.4, 88.0)
     - 16.6
   * - 03
     - (395.4, 60.4)
     - 25.9
   * - 07
     - (417.4, 66.1)
     - 27.2
   * - 06
     - (373.3, 66.1)
     - 42.2

Cluster 11 is used. It lies 11 um from the status gate ``_083442_`` and 9 um
from the VERSION flop, and every ring_in_data buffer used is within 60 um of
it. Clusters 03 and 07 stay free for a later fix in the ring node.

Pins and nets
~~~~~~~~~~~~~

- 47 spare input pins leave their TIELO nets (``spare_11_tie_0_y`` to
  ``spare_11_tie_3_y``) and 18 spare outputs get a net. ``spare_11_tie_1_y``
  is left with no load, and its TIELO stays in place with its output net
  unrouted. ``spare_11_tie_4_y`` and the TIEHI keep every connection.
- Three released pins move to new nets, as in the first table, and one
  released output is left open.
- 18 nets are added (prefix ``eco2_``) and one (``_050528_``) is removed.
- The wires of every net whose pins change are taken off and routed again:
  the 18 new nets, the 15 ring_in_data buffer nets, ``_026219_``,
  ``_024169_``, ``_026216_``, ``_040520_``, ``_040525_``, ``_040540_`` and
  the four tie nets, 43 nets.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

Every new path lies in ring_clk (10 ns). The longest starts at a ring_in_data
input (5 ns input delay), passes the input buffer tree, seven spare gates and
the released AO32 and AO332 into a multiplier flop: about 0.6 ns of cells
and some 60 um of wire at SS, leaving about 4 ns. The status path takes
eco2_mult_out_of_range, so it also starts at ring_in_data and passes five
spare gates before the released AO21 (an earlier version of this plan had it
start at ring node flops, design review E2). The VERSION path starts at ring
node flops and adds one gate to a path with over 8 ns of slack. Every new
path is longer than the released one, so hold only gains. No path of clk_core or the port clocks changes, so the
release's margins (setup +27.6 ps at SS, hold +10.6 ps at FF) should stay as
they are.

Masks
~~~~~

The spare inputs and outputs are M1 pins, reached from M2 through V1, and
the router's signal layers are M2 to M7. The short nets inside the cluster
and to the ring node are expected on V1, M2, V2 and M3, the ring_in_data
nets, up to 60 um long, also on V3 and M4, and perhaps V4 and M5. No cell
moves, so every layer below M1 and M1 itself must stay as they are, as must
M8 and M9, which carry only the supply.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Cells added, removed, moved, resized
     - 0 each (sign-off goals)
   * - Nets rerouted
     - at most 60 (the 43 above and neighbours that the router moves);
       sign-off goal
   * - Base layers, placement, clock tree, ports, pins, pin order, outline
     - unchanged (sign-off [frozen])
   * - Router markers, antenna violations
     - 0
   * - Masks below M1, M1, M8, M9
     - no differing shape in the layer XOR with Release 2.1's GDS
   * - Setup at SS, hold at FF, both modes, sign-off and flat timing
     - at least +24.6 ps and +7.6 ps (Release 2.1's margins less 3 ps)
   * - Insertion delay, IR drop, DRC, LVS
     - as for the top
   * - Equivalence
     - the ECO's netlist equal to the patched RTL's synthesis (equiv) and to
       the patched RTL (rtl)

If the change could not be built from the spares in reach, the plan would
say what is missing. One cluster holds it, so nothing is missing.

Results
-------

The figures below come from the development build of the sign-off
configuration's commit (``make eco``, ``make eco-xor``, ``make equiv-eco``,
``make signoff-eco``) and from CI on a clean clone. Release 2.2's own run
is in `Release 2.2 <release-2.2.rst>`_.

The stage
~~~~~~~~~

``make eco-metal`` found the released DEF equal to the checksum and the
start database equal to the DEF, made the 69 connections, used 18 spare
cells of cluster 11, added 18 nets, removed ``_050528_`` and routed the 43
touched nets again. The router's first pass left two M2 spacing markers,
which its second pass cleared.

.. code-block:: text

   eco: 69 connections to make
   eco: 18 spare cells used, 18 nets added
   eco: net _050528_ has no pin left and is removed
   [INFO DRT-0199]   Number of violations = 0.
   eco: the router left no marker
   eco: every cell kept its master, place and orientation
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Result
   * - Spare cells used
     - 18 of cluster 11 (16.6 um from the load enable)
     - 18 of cluster 11
   * - Cells added, removed, moved, resized
     - 0
     - 0 (sign-off's frozen check, and the stage's own)
   * - Nets rerouted
     - 43, at most 60
     - 44 in sign-off's count (the 43 and the removed ``_050528_``); no
       other net's wiring differs between the two DEFs
   * - Wire of the touched nets
     -
     - 1,204.5 um before, 1,691.4 um after (+486.9 um): M2 +49.0, M3
       +93.9, M4 +102.8, M5 +66.8, M6 +65.6, M7 +108.8 um
   * - Router markers, antenna violations
     - 0
     - 0 and 0
   * - Stage time
     -
     - 13 s in CI (6 threads), about a minute in the development build

Masks
~~~~~

``make eco-xor`` compared all 48 layers of the two GDS files in 527 s
(peak 1.65 GB). 12 layers differ, all of them metal and via masks, and
every layer below M1, M1 itself, M8 and M9 show no difference.

.. list-table::
   :header-rows: 1

   * - Layer
     - Differing polygons
     - Area (um2)
   * - V1
     - 139
     - 0.05
   * - M2
     - 230
     - 1.53
   * - V2
     - 325
     - 0.11
   * - M3
     - 254
     - 7.44
   * - V3
     - 221
     - 0.10
   * - M4
     - 184
     - 4.85
   * - V4
     - 160
     - 0.09
   * - M5
     - 135
     - 19.58
   * - V5
     - 123
     - 0.09
   * - M6
     - 95
     - 4.18
   * - V6
     - 65
     - 0.07
   * - M7
     - 30
     - 15.68

The plan expected V1 to M4, and perhaps V4 and M5. It had missed that
the ring_in_data nets already ran on M6 and M7 in Release 2.1 (356.5 um of
the touched nets' 1,204.5 um), so routing them again changed V5, M6, V6 and
M7 too. No supply or base mask changed.

Equivalence and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

``make equiv-eco`` proved the ECO's routed netlist equal to the patched
RTL (EQUIVALENT, registers free, with scan_en held at 0). Sign-off's equiv
check compares it with the patched RTL's synthesis and its rtl check with
the patched RTL, and both passed. The checker proves outputs and register
inputs: the 18 used spare gates lie in the cones of the 17 changed register
inputs, so they are proved with them. The free spare gates drive nothing
and lie in no compared cone, so the checker never looks at them, and the
spare flops show only as registers without a partner.

A whole development run of ``signoff/cle_top_eco2.toml`` passed 30 checks
and failed only the record, which it had not yet been given. Timing is
Release 2.1's: setup +27.5 ps at SS and hold +10.6 ps at FF (Release 2.1
+27.6 and +10.6). The multiplier flops have 4.1 ns of setup slack in
ring_clk at SS, the status flop 4.3 ns.

Timing views
~~~~~~~~~~~~

Release 2.1's views were written in the release build of Release 2.2 with
``make handoff ECO_NAME= HANDOFF_DIR=DIR HANDOFF_WORK=WORK`` and compared
with the ECO's, view by view, by ``scripts/lib_compare.py``. It reads every
table of every arc of both views, interpolates the ECO's at each point of
Release 2.1's axes, and fails when a pin, an arc or a table is missing on
either side (seen failing on a functional view against a shift view).

.. code-block:: text

   $ python3 scripts/lib_compare.py DIR/lib/cle_top_ss.lib build/handoff/lib/cle_top_ss.lib
   compare: 285 pins, 18 with an arc that moved by more than 1.0
     ring_in_data[12]: +462.50 (ring_clk setup_rising rise_constraint)
     ...
     ring_in_data[1]: +315.87 (ring_clk setup_rising fall_constraint)
     ring_in_data[7]: -4.44 (ring_clk setup_rising rise_constraint)
     ring_out_data[7]: +3.56 (ring_clk rising_edge cell_rise)
     ring_out_data[6]: -2.85 (ring_clk rising_edge cell_fall)
   compare: the other pins' arcs moved by at most 0.63

   $ python3 scripts/lib_compare.py DIR/lib/cle_top_shift_ss.lib build/handoff/lib/cle_top_shift_ss.lib
   compare: 285 pins, 224 with an arc that moved by more than 1.0
     scan_clk: -8.25 ( max_clock_tree_path cell_rise)
   compare: the other pins' arcs moved by at most 0.43

The setup requirement of the ring inputs grew because the range check's
paths start there, as the plan expected. The shift views moved because the
scan_clk net from its port buffer (load_slew11354) to the four clock muxes,
net10972, lost 2.35 fF of coupling capacitance to the rerouted ring_in_data
wires (19.72 fF in Release 2.1's SS extraction, 17.37 fF in the ECO's).
A clock path report in shift mode at SS shows the buffer's delay falling
from 60.68 to 57.69 ps and the s_axis clock mux's from 68.90 to 64.11 ps,
so scan_clk reaches u_ingress.hold_data[44] 7.8 ps earlier. Sign-off's own
port skew check shows the same register at 636.5 ps before and 627.5 ps
after, and both modes pass at every corner. The plan did not foresee this
change of a clock net's coupling. Of the nets whose names mark them as
clock or scan nets (clknet, scan_en_tree and the like), 45 moved by more
than 0.01 fF and none by more than 0.42 fF (clknet_leaf_1__016549_ of the
ring_clk tree, +0.42 fF). In func mode the register arrivals of each clock
moved by 0.3 ps or less in sign-off's port skew check. Other nets that
carry a clock under a plain name were looked for by their drivers among
the 146 nets whose capacitance moved by more than 0.1 fF. The drivers of
132 were read, and net10972 is the only clock net among them.

CI
~~

CI on a clean clone of commit e3bbd70 passed 20 of 20 steps in 1,823 s,
with the patched bench on the patched RTL (``function-eco``, 56 s), the
patched unit benches (``eco-unit-test``), the metal stage (13 s) and the
equivalence of its netlist (35 s). The run shared the machine with a whole
sign-off run of the ECO at 8 jobs. An earlier CI run, on commit 7ba94d9,
failed equivalence after 806 s with no answer, because the patched copy's
synthesis was not built first to guide the proof; ``make equiv-eco`` now
builds it. After Release 2.2, CI on a clean clone of commit 8e73183, which
also runs the fourth bench patch, passed 20 of 20 steps in 1,810 s on an
otherwise idle machine (`Release 2.2 <release-2.2.rst>`_).

Metal-only procedure
--------------------

This is how ECO 2 was made, and how the next metal-only ECO can follow it.
``NAME`` is the ECO's name (``eco2`` here), which make takes as
``ECO_NAME``.

1. Build the released top from a checkout of the released sources with the
   pinned thread count (``make gds-top``, NUM_CORES = 8), and take the
   checksum of ``build/flow/cle_top/results/asap7/cle_top/base/6_final.def``
   with ``sha256sum``. Commit it as ``eco/NAME/start.sha256`` with a comment
   that says how it was taken.
2. Write the RTL change as a patch in ``eco/NAME/`` and the bench change as a
   second patch (``make eco-src ECO_NAME=NAME`` applies both to a copy under
   ``build/NAME/src``). Specify the change in the Interface specification.
3. Synthesize the patched copy (``make synth-eco``) and list the register
   inputs that change (``make eco-plan``, which writes
   ``build/NAME/plan.log``).
4. Find, in the released routed netlist (``make handoff``,
   ``netlist/cle_top.v``), the nets that each changed function can be built
   from, write the change as gates of the spare mix, and choose the cluster
   from the hand-off spare list (``spares/cle_top.csv``, cells marked
   free). Write every pin to connect into ``eco/NAME/connections.tsv``, one
   line a pin: instance, pin, new net and the net that the released top has
   on it (a glob for the spare ties, ``-`` for none). New nets take the
   prefix ``NAME_``. Commit the plan in ``runs/NAME.rst`` before the stage
   changes, and have it reviewed.
5. Run ``make eco-metal ECO_NAME=NAME``. The stage checks the released DEF
   against the checksum and the start database against the DEF, makes each
   connection after checking the released net, takes the wires off every
   touched net and routes them again by incremental global and detailed
   routing. It stops on any cell added, removed, moved, flipped or resized,
   any router marker and any antenna violation.
6. Run ``make eco ECO_NAME=NAME`` for the flow's final stages (report,
   netlist, SPEF, GDS) of the flow variant ``NAME``, and ``make eco-xor``
   for the masks. Every layer below M1 must show no difference.
7. Prove the ECO's netlist against the patched RTL (``make equiv-eco``) and
   write ``signoff/cle_top_NAME.toml`` from the top's configuration with a
   [frozen] table that starts from the released routed DEF and the ECO's
   goals. Run ``make eco-design`` and ``make signoff-eco``, then the own
   checks (``make eco-flat-timing`` and the rest, as ``scripts/signoff.sh``
   lists them).
8. Hand over with ``make handoff`` (``HANDOFF_TOP`` follows ``ECO_NAME``),
   compare the LEF with ``make handoff-compare``, and check that the spare
   lists mark the used cells.
