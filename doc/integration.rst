Integration notes
=================

``cle_top`` enters the chip as one hard block. It is an L-shaped region of
588.8 x 368 um in ASAP7 that holds the PLL, the shell, the engine and four
copies of the hardened partition. It runs its core on the PLL's 1,413.12 MHz
clock and talks to the SoC through a sample ingress port, a results port, a
register ring node and the scan ports. The port list, the registers and the
record format are in the Interface specification, and the budgets with their
routed figures are in the Budget record. This note gives what you need to
place, feed, clock, reset, constrain and test the block.

The positions and counts below are those of the layout of `Release 1.0
<../runs/release-1.0.rst>`_, which ``make signoff`` built from a clean
checkout and judged. Take them again from the views of ``make handoff``
whenever the layout is rebuilt.

Release 1.2 handed over the top after ECO 1, which added the RECORDS
register (Interface specification, Record count). Its abstract, pins, outline, power grid, SRAMs,
partitions and PLL are those of Release 1.1, and its LEF equals the one
written from Release 1.1's top. Its Liberty, netlists, SPEF, SDC and GDS are
the ECO's. Software tells it from Release 1.1 by VERSION bits 15:8, which
read 2. From Release 2.0 the register is part of the sources.

Release 2.0 hands over a top laid out again from synthesis, with clock gates
on its rarely loaded registers, balanced scan chains and the AO22x2 clock
muxes. Its pins are placed from Release 1.2's pin table and its LEF equals
Release 1.2's, so the block drops into the same place. Its outline, power
grid, bumps, SRAM and partition placement and the partition's views are
unchanged. Its Liberty, netlists, SPEF, SDC and GDS are new. The scan chains
16 to 19 changed length, and chains 17 to 19 now pass through a lockup latch
(Scan).

Release 2.1 adds clusters of spare cells to both levels for metal-only
fixes (Spare cells), and lays both levels out again from Release 2.0's
netlists at synthesis. Its LEF and the partition's equal Release 2.0's,
and its pins, outline, power grid, SRAM and partition placement and scan
chains are unchanged. Its Liberty, netlists, SPEF, SDC and GDS are new,
and the hand-off adds a list of the spares of each level.

Release 2.2 hands over the top after ECO 2, a metal-only change of Release
2.1's routed top (`ECO 2 <../runs/eco2.rst>`_). The ring node now refuses a
PLL_MULT write outside 3.0 to 11.5 with ERROR and leaves the register as it
was (Interface specification, Register ring). VERSION reads 0x0302, so
software tells Release 2.2 from earlier releases by VERSION bits 15:8, which
read 3. No cell was added, removed or moved, so the base layers, the
abstract, pins, outline, power grid, scan chains and the partition's views
are those of Release 2.1, and its LEF equals Release 2.1's. Its Liberty,
netlist, SPEF, SDC and GDS are the ECO's. No pin or timing arc was added or
removed. The spare lists mark the 18 cells of cluster 11 that the ECO used.

Some arcs changed value. The table compares the top's Liberty views of
Release 2.2 with Release 2.1's, both written by ``make handoff`` in the
release build (``scripts/lib_compare.py``, every table at every point of
Release 2.1's axes). Every arc that is not listed moved by 0.63 ps or less.

.. list-table::
   :header-rows: 1

   * - Pins and arcs
     - Move at SS, TT, FF
     - Cause
   * - ring_in_data[15:8] and [6:0], setup to ring_clk, both modes
     - +316 to +463 ps, +201 to +302 ps, +142 to +212 ps
     - The range check's paths start at these inputs and pass the spare
       gates into the PLL_MULT flops. Sign-off leaves them 4.1 ns of slack
       against the 5 ns input budget
   * - ring_in_data[7], ring_out_data[6] and [7]
     - 4.4 ps or less
     - Rerouted wires
   * - Every scan_clk arc of the shift views (AXI, reset and scan ports)
     - -8.9 to +6.3 ps, -5.8 to +3.7 ps, -5.1 to +2.5 ps
     - The net that carries scan_clk from its port buffer to the four clock
       muxes (net10972) lost 2.35 fF of coupling to the rerouted wires
       (19.72 to 17.37 fF), so scan_clk reaches the registers up to 8.3 ps
       earlier at SS. The functional clocks do not pass that net

Release 2.3 hands over the top after ECO 3, a metal-only change of ECO 2's
routed top made from ten spare cells (`ECO 3 <../runs/eco3.rst>`_). An
m_axis_aresetn that comes while a record's last beats are still in the m
side's registers sets STATUS.RESULT_LOST, and the core reset reaches the
m_axis_aclk and ring_clk logic only through synchronizers on those clocks
(Interface specification, Resets and Register ring). VERSION still reads
0x0302. No cell was added, removed or moved, so the abstract, pins, outline,
power grid and the partition's views are those of Release 2.2. The spare
flop that holds a record open is spliced into scan chain 17, which is one
flop longer and now inverts (Scan). The spare lists mark the ten cells that
ECO 3 uses.

No pin was added or removed, and one timing arc was removed. The table
compares the top's Liberty views of ECO 3 with Release 2.2's, both written
by ``make handoff`` in Release 2.3's release build of commit 70c1f7a
(`Release 2.3 <../runs/release-2.3.rst>`_, ``scripts/lib_compare.py``). Every arc that is not listed moved by 0.93 ps
or less.

.. list-table::
   :header-rows: 1

   * - Pins and arcs
     - Change at SS, TT, FF
     - Cause
   * - core_rst_n, recovery (setup_rising) to m_axis_aclk, func
     - removed
     - The m side's reset synchronizer now clears from the core's own, so
       core_rst_n reaches no m_axis_aclk flop directly. Its recovery to
       ring_clk stays, through the PLL registers' reset
   * - core_rst_n, setup to scan_clk, shift
     - -65.1 ps, -84.0 ps, -77.4 ps
     - The same path was the longest from core_rst_n in shift
   * - ring_in_data[2] and [3], setup to ring_clk and to scan_clk
     - +1.5 ps at SS, under 1 ps at TT and FF
     - Rerouted wires

Outline and notch
-----------------

The block is the 588.8 x 368 um rectangle less its northeast corner, which
belongs to the front-end FFT. In the routed DEF the notch runs from
(353.2, 202.4) um to (588.8, 368) um. The floorplan snaps the corner to its
grid, so the notch is 235.6 x 165.6 um where the specification derives
235.52 x 165.6 um.

The notch is the FFT's area. The block places no cell, row, tap or end cap in
it, has an obstruction there on every routing and cut layer, and draws no
supply strap or bump in it. You can use the whole notch for the FFT, and the
block's LEF abstract carries it as an obstruction.

The four partitions fill the west part as a 2 x 2 block with 12 um channels
between them. The top region lies east of them under the notch. The PLL sits
at the southwest corner of the top region, at (363.2, 10.032) um, inside a
keep-out from (353.2, 0) to (413.2, 60.032) um that holds no cell, and the
block routes no signal over the PLL on M1 to M7.

Pin map
-------

Signal pins are on M4 and M5 and supply pins are M9 bumps. The table gives
each port group's edge and span in block coordinates, from the PINS section
of the routed DEF.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge and layer
     - Span
   * - Sample ingress (134 pins)
     - s_axis_aclk, s_axis_aresetn, s_axis_tdata, s_axis_tvalid,
       s_axis_tuser, s_axis_tlast, s_axis_tready
     - Notch's south edge (y = 202.4 um), facing the FFT, M5
     - x = 566.796 to 586.764 um at a 0.144 um pitch. Each pin is 0.3 um
       long and ends 0.096 um short of the notch
   * - Results (70 pins)
     - m_axis_aclk, m_axis_aresetn, m_axis_tdata, m_axis_tvalid,
       m_axis_tuser, m_axis_tlast, m_axis_tready
     - West edge (x = 0), M4
     - y = 177.756 to 184.380 um, beside the trunk channel
       (y = 177.66 to 189.66 um)
   * - Partition scan chains (32 pins)
     - scan_in[15:0], scan_out[15:0]
     - South edge (y = 0), M5
     - x = 170.748 to 182.460 um, under the vertical channel between the
       two southern partitions
   * - Control (45 pins)
     - core_rst_n, ref_clk, ring_clk, ring_rst_n, ring_in_valid,
       ring_in_data, ring_out_valid, ring_out_data, scan_clk, scan_en,
       scan_mode, scan_out[19:16]
     - South edge, M5
     - x = 413.244 to 417.468 um, in the channel between the PLL keep-out
       and the first covariance SRAM
   * - Top scan inputs (4 pins)
     - scan_in[19:16]
     - South edge, M5
     - x = 430.524 to 430.812 um, at the east end of the same channel
   * - Supplies
     - VDD, VSS, VDDA
     - M9 bumps
     - See `Supplies and bumps`_

Supplies and bumps
------------------

The block has three supplies. VDD and VSS feed the core and VDDA feeds only
the PLL, at the core voltage and 3 mW. The static drop at TT is shared out
as 1.8% at the top and 0.7% in each partition, and VDDA must stay within 2%.
The Budget record gives the measured drops.

VDD and VSS come from one square lattice of 16 um pads on the top's M9
straps. Neighbouring bumps alternate between VDD and VSS like a checkerboard.
One row runs along the notch's south edge and one along the die's south edge,
and the rows between them are spaced evenly. The 184.4 um between those two
rows is divided into nine equal steps, the fewest that keep the pitch within
21 um. A bump is placed only
where its pad lies wholly outside the notch and clear of the PLL's supply
region. The floorplan stage's supply step logged the current lattice as
follows::

   Bump lattice: 20.489 um between neighbours, rows from y = 193.400, columns from x = 579.800
   Bumps on VDD: 198
   Bumps on VSS: 199
   Bumps on VDDA: 2

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Where
   * - VDD
     - 198
     - On the lattice
   * - VSS
     - 199
     - 198 on the lattice and one of the PLL's own, centred at
       (383.2, 52.032) um in the middle of the north edge of the PLL's
       supply region
   * - VDDA
     - 2
     - Beside the PLL, centred at (361.2, 30.032) um and
       (405.2, 30.032) um at the west and east ends of its supply region.
       VDDA reaches only the PLL

The PLL's supply region is the PLL with its keep-out. It has M9 straps of its
own, and its VSS straps are joined in metal to the top's VSS. The row along
the notch, the row along the south edge and the east column keep 1 um
between a pad and the edge beside it.

Clocks
------

Drive ref_clk at 122.88 MHz from the SoC's reference. The PLL multiplies it
by 11.5 (PLL_MULT at reset) to make clk_core. The sample and results ports
run on their own 983.04 MHz clocks and the ring on 100 MHz. Your constraints
must define the clocks below in each mode.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func
     - shift
   * - clk_core
     - Pin u_pll/CLKOUT, ahead of the bypass mux
     - 707.65 ps
     - not defined
   * - s_axis_aclk
     - Port s_axis_aclk
     - 1017.25 ps
     - not defined
   * - m_axis_aclk
     - Port m_axis_aclk
     - 1017.25 ps
     - not defined
   * - ring_clk
     - Port ring_clk
     - 10 ns
     - not defined
   * - ref_clk
     - Port ref_clk, reaching only the PLL
     - 8138 ps
     - 8138 ps
   * - scan_clk
     - Port scan_clk
     - not defined
     - 10 ns

Every clock has a setup uncertainty of 21 ps, which includes the PLL's 8 ps
of jitter, and a hold uncertainty of 8 ps, in both modes. All clocks are
asynchronous to each other. Every crossing inside the block passes a
synchronizer and is bounded by the block's own constraints, and no path
between two of these clocks may be timed as synchronous at the SoC.

In func, scan_mode and scan_en are held at 0 and scan_clk is tied off. In
shift, scan_mode and scan_en are held at 1, the four clock muxes select
scan_clk for every domain, and u_pll/LOCK is held at 0, because scan_mode
keeps the PLL disabled.

Resets and bring-up
-------------------

The block has four reset inputs, all active low. core_rst_n asserts the core
reset asynchronously, and the core reset is released on clk_core once
core_rst_n is high and the PLL is locked. The three other resets are sampled
on their own clocks. The minimum lengths are those of the Interface
specification.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - core_rst_n
     - 40 ns
   * - s_axis_aresetn
     - 4 s_axis_aclk cycles
   * - m_axis_aresetn
     - 4 m_axis_aclk cycles
   * - ring_rst_n
     - 4 ring_clk cycles

To bring the block up:

1. Hold every reset low for at least its minimum length, with scan_mode and
   scan_en at 0. The three sampled resets count cycles of their own clocks, so
   s_axis_aclk, m_axis_aclk and ring_clk must run. Then release the resets.
   The PLL is now disabled, clk_core is stopped, PLL_CTRL is 0 and PLL_MULT
   is 0x800B (11.5).
2. With ref_clk running, write PLL_MULT over the ring if you need another
   multiplier. Write PLL_CTRL.EN = 1 at least one three-word frame later, and
   poll PLL_STATUS until CORE_UP is 1.
3. Write OCCASION and HYP_0 to HYP_7, and load the sequence store (8 words a
   row, the eighth writes the row).
4. Start sending symbols. Results arrive on m_axis after each occasion's last
   symbol.

To change the sequences or the configuration in operation, set CTRL.HOLD,
wait until STATUS.BUSY is 0, load, then clear HOLD. A write while an
occasion runs is refused with BUSY and has no effect. A loss of lock asserts
the core reset with the same outcome as core_rst_n, except that PLL_CTRL and
PLL_MULT keep their values.

PLL configuration
-----------------

PLL_CTRL.EN and PLL_MULT are ring_clk registers of the ring node, and only
core_rst_n resets them. A write to PLL_MULT while EN is 1 is refused with
LOCKED and has no effect, so the multiplier can change only while the PLL is
disabled. The PLL's enable pin is EN gated by scan_mode, so scan mode holds
the PLL disabled, and the enable pin is also held low while core_rst_n
resets the PLL registers. On that reset EN falls first and the multiplier
returns to 11.5 one ring_clk cycle later. The multiplier is therefore
static whenever the PLL is enabled, and so whenever it is locked. EN itself
is not static. It falls on every core_rst_n and on every PLL_CTRL.EN = 0
write, also while LOCK is high.

From Release 2.2 a write of a multiplier outside 3.0 to 11.5 (368.64 to
1,413.12 MHz) is refused with ERROR as well, so the PLL can only be started
at a clk_core that is signed off and at which every core access finishes in
time.

The multiplier's timing exceptions rest on this rule. The paths into
u_pll/MULT_INT and u_pll/MULT_FRAC are bounded to one ring_clk cycle (10 ns)
and have no hold check. The path into u_pll/EN has the same bound and no
hold check for another reason. The PLL takes EN asynchronously to its
reference, and EN may fall at any time, which stops CLKOUT and clears LOCK.
LOCK, which the PLL launches from its reference, is bounded to one clk_core
cycle and reaches the core reset and the ring's status only through
synchronizers. Your constraints must
treat these pins the same way. The Budget record lists every exception with
its reason.

Port budgets
------------

The SoC must meet the budgets below. Every input is driven by
BUFx4_ASAP7_75t_R and every output drives 10 fF. A weaker driver or a larger
load takes time from the budget. An input delay is the time that the SoC
takes from the clock edge to the block's pin, and an output delay is the time
that the SoC takes from the pin to its own capturing register, setup
included.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - Sample ingress
     - s_axis_aresetn, s_axis_tdata, s_axis_tvalid, s_axis_tuser,
       s_axis_tlast in, s_axis_tready out
     - s_axis_aclk
     - 450 / 0 ps
     - 450 / 0 ps
   * - Results
     - m_axis_aresetn, m_axis_tready in, m_axis_tdata, m_axis_tvalid,
       m_axis_tuser, m_axis_tlast out
     - m_axis_aclk
     - 400 / 0 ps
     - 400 / 0 ps
   * - Register ring
     - ring_rst_n, ring_in_valid, ring_in_data in, ring_out_valid,
       ring_out_data out
     - ring_clk
     - 5 ns / 0 ps
     - 5 ns / 0 ps
   * - Core reset
     - core_rst_n
     - asynchronous
     - none
     -
   * - Scan chains in func
     - scan_in, scan_out
     - none
     - not captured
     - not observed
   * - Every port in shift
     - every input but scan_clk and ref_clk, every output
     - scan_clk
     - 3 ns / 0 ps
     - 3 ns / 0 ps

core_rst_n needs no budget, because the block takes it through reset
synchronizers. Inside the block its path is bounded to one clk_core cycle.

The budgets count from the clock edge at the block's registers, not at its
clock pin. Each SDC sets its port delays with ``at_mean_arrival``, which
takes the mean clock arrival over the block's registers of that clock, once
the tree is built, and references the delays to the register clock pin
nearest that mean. Your launching and capturing registers of each interface
must therefore be clocked in step with the block's mean arrival, or their
budget must be moved by the difference. The Budget record gives the mean
arrival of each clock at each corner.

In the top's own timing the partitions are macros, so the mean arrival of
scan_clk is taken over the top's registers only. Flat timing across both
levels takes the partitions' registers into the mean too, which moves the
reference of the shift budgets. The Budget record gives what that costs.

Scan
----

The block has 20 scan chains, with one scan_in and one scan_out pin each.
The partitions' chains and chain 16 belong to clk_core alone. Chains 17, 18
and 19 start with the flops of their own clock and then carry clk_core flops,
so that the top's four chains are equally long and chain 16 no longer sets the
shift time of every pattern. ASAP7's scan flops drive only QN, so a chain may
invert.

The lengths are those that the stitch step logged when the top was placed
with these chains. The last column is from ``make scan-shift-top`` on the same
top after routing, which shifted and captured through every chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Logic
     - Domains in func
     - Flops a chain
     - scan_out inverted
   * - 4p to 4p + 3, for partition p = 0 to 3
     - Partition p
     - clk_core
     - 5,813, 5,813, 5,813 and 5,810
     - yes, yes, yes, no
   * - 16
     - Top, core logic
     - clk_core
     - 3,739
     - yes
   * - 17
     - Top, sample ingress, then core logic
     - s_axis_aclk, then clk_core
     - 3,741 (2,241 and 1,500)
     - yes
   * - 18
     - Top, results, then core logic
     - m_axis_aclk, then clk_core
     - 3,740 (164 and 3,576)
     - no
   * - 19
     - Top, ring node, then core logic
     - ring_clk, then clk_core
     - 3,740 (458 and 3,282)
     - no

ECO 3 splices spare_15_flop_26, the results FIFO's last_held register, into
chain 17 between u_engine.u_seq_store.c_row[7] and c_stream[0], which share
its clock leaf. Before Release 2.3 chain 17 held 3,740 flops (1,499 of
clk_core) and did not invert. Chain 17's figures are from ``make
eco-scan-shift`` on ECO 3's routed top.

The chains hold 23,249 flops in each partition and 14,960 at the top. The
flops of the reset synchronizers have an asynchronous reset and no scan twin,
so they stay off the chains (2 in each partition, 20 at the top).

The stitch step takes the mean length, the top's scan flops divided by its
chain count and rounded up, as the length of every chain. Each of chains 17
to 19 takes the clk_core flops nearest to its own flops until it reaches that
length, and chain 16 keeps the rest. Within each clock's part of a chain the
flops follow one another by location. Neither a chain nor a clock's part of
it ends on the first stage of a synchronizer, which would then load a lockup
latch or scan_out beside its second stage.

Lockup latches
~~~~~~~~~~~~~~

In shift every domain runs on scan_clk, but through its own clock mux and
tree, so the trees' latencies differ. Where a chain passes from one tree to
another, a lockup latch holds the bit. The latch takes the clock of the flop
before it and is open while that clock is low, so the first clk_core flop
takes the bit half a cycle after it was launched, and hold between the two
trees is safe whatever their skew. The latch adds no shift cycle and does not
invert.

.. list-table::
   :header-rows: 1

   * - Latch
     - Chain
     - Cell
     - Clock
     - Between
   * - scan_lockup_17_1
     - 17
     - DLLx1_ASAP7_75t_R
     - s_axis_aclk
     - u_clock_reset.u_s_core_sync.settle and the first clk_core flop
   * - scan_lockup_18_1
     - 18
     - DLLx1_ASAP7_75t_R
     - m_axis_aclk
     - u_egress.next_beat[31] and the first clk_core flop
   * - scan_lockup_19_1
     - 19
     - DLLx1_ASAP7_75t_R
     - ring_clk
     - u_ring.word_valid[7] and the first clk_core flop

Synthesis and repair may not use latches. The stitch step places these three
itself and marks them dont-touch, so the repairs of later stages keep them as
they are. The floorplan check fails a chain that changes clock without a
lockup latch, or whose latch takes another clock than the flop before it
(``make floorplan-check-selftest`` bypasses the latches and must fail).

scan_mode is static. At 0 the block runs functionally. At 1 every domain
runs on scan_clk, the PLL is held disabled, and the core reset follows
core_rst_n alone. scan_en selects the scan input of every scan flop, and it
also drives the test enable of the partitions' clock gates. Shift with
scan_mode and scan_en at 1, and capture with scan_en at 0.

Note the following limits of the timed modes:

- No constraint set times capture (scan_mode 1, scan_en 0). The functional
  paths are timed only in func, where a path between two clocks has no hold
  check, so a capture cycle on a path that crosses two functional domains is
  not checked for hold.
- scan_en is a constant in both timed modes, so its change between shift and
  capture is not timed.

Spare cells
-----------

Both levels hold clusters of spare cells, so that a fix of tens of gates
and a few flops can be made in metal only, anywhere on either level. Each
cluster holds NAND2x1, NOR2x1 (3 each), NAND3x1, NOR3x1, AOI21x1, OAI21x1,
INVx1 (2 each), AOI22x1, OAI22x1, XOR2x1, XNOR2x1, AO22x1, INVx3, BUFx2 and
BUFx4 (1 each), all RVT, with a pair of SDFHx1 on each clock root whose
flops lie within 30 um, and a DFFASRHQNx1 where flops with an asynchronous
set or reset lie within 30 um. Every flop of a level lies within 30 um of a
whole cluster that has spare flops on its own clock, and has at least 48
spare gates and 4 spare flops of its clock within 60 um (`Spare cells
<../runs/spare-cells.rst>`_).

Every spare input is tied, low through a TIELOx1 of the cluster, or high
through a TIEHIx1 for the set and reset pins of DFFASRHQNx1, and every
output is open. Spare flops are clocked from the ungated root of their
clock, on the clock tree, and their SI, SE and D pins are tied low, so
they join no scan chain. A fix that puts a spare flop to use joins SE to
scan_en and splices SI and QN into a chain in metal. Spares are fixed in
place and named ``spare_NN_...`` by cluster, and ``spares/cle_top.csv``
and ``spares/cle_part.csv`` of the hand-off list each one with its cell,
location, input nets and output net, marked free, used or tie. ECO 2 uses
18 gates of the top's cluster 11. ECO 3 uses cluster 11's last NAND2 and
NOR2, seven cells of cluster 15 (three NOR2, a NAND2, the AO22, an INV and
the flop spare_15_flop_26, which it splices into chain 17) and an INV of
cluster 03. Every other spare is free.

Views
-----

``make handoff`` builds the views from the routed layouts of both levels into
``build/handoff``, and ``make handoff-check`` reads them back. The PLL's views
are the ones this block was built with, copied unchanged.

.. list-table::
   :header-rows: 1

   * - Folder
     - View
     - Content
   * - gds
     - GDS
     - cle_top merged with its four partitions, the layout that sign-off's
       DRC and LVS judged
   * - lef
     - LEF
     - Abstract of cle_top, with its whole outline, the notch included, and
       the PLL keep-out as obstructions
   * - lib
     - Liberty
     - cle_top at SS, TT and FF in two modes, one session a corner and mode,
       from the constraints without their driving cells. ``cle_top_ss.lib``
       and its kind are the functional mode, and ``cle_top_shift_ss.lib`` and
       its kind scan shift, timed on the same corner's SPEF
   * - netlist
     - Netlists
     - Final netlists of cle_top and cle_part
   * - spef
     - SPEF
     - cle_top and cle_part, one file a level and corner
   * - sdc
     - SDC
     - One file a mode (func, shift), resolved on the routed top so that it
       stands alone, and in ``sdc/source`` the constraint files as kept
   * - pll
     - PLL views
     - LEF, Liberty and port stub of cle_pll, unchanged
   * - spares
     - Spare lists
     - One CSV file a level: instance, cell, location in um, placement
       status and the net on each input (the clock or a tie net)
   * - MANIFEST
     - List
     - Size and SHA-256 of every file

Note the following limits of the views:

- In the functional Liberty, clk_core starts inside the block at the PLL
  output, so core_rst_n, scan_in and scan_out carry no arc on it. Time the
  scan ports with the shift Liberty.
- The shift Liberty gives every input but the clocks scan_clk and ref_clk
  setup and hold arcs to scan_clk, and every output a clock-to-output arc
  from it. Five inputs carry no arc. These are scan_mode and scan_en, which
  are held at 1 in shift, and s_axis_aclk, m_axis_aclk and ring_clk, which
  the clock muxes leave unselected in shift.
- The shift views take each partition from its own Liberty, which was
  written without scan_en held, so an arc through a partition's ports
  carries the worse of its scan and functional paths.
- Capture (scan_mode 1, scan_en 0) has no Liberty, because no constraint set
  times it.
- One extraction model gives the same SPEF at every corner, and the corners
  differ in the cells' Liberty only. The model is the ASAP7 platform's
  extraction rules file (``rcx_patterns.rules`` in OpenROAD-flow-scripts),
  and it names no corner. Its header holds the title "Extraction Rules for
  OpenRCX", ``DIAGMODEL ON``, the layer count (10) and one density model
  (``DensityRate 1 0`` and ``DensityModel 0``), and the rest of the file is
  tables of the metal layers, with no corner name. The platform's
  configuration sets RCX_RULES to this one file whichever CORNER is chosen,
  and CORNER selects the Liberty files, the temperature and the voltage,
  never the rules. The three SPEF files of a level hold the same total
  capacitance on every net, but they are not identical byte for byte. Some
  internal nodes are numbered or ordered differently, and in the views of
  the Release 1.0 layout the summed resistance of at most 35 nets a level
  differs between corners, by less than 0.003%.
- The written SDC is resolved at SS and has no ``set_units`` line. Read a
  cell Liberty before it.

What rests on typical-only SRAM models
--------------------------------------

The fakeram macros of the sequence store, the covariance store and the
partitions' chunk buffers and tap profiles have only a typical view. The
kit gives no slow or fast model of them, so every figure that depends on
their timing is an estimate, at every corner. This covers the setup and hold
slack of each path that starts or ends at an SRAM, and any arc of the
block's Liberty views whose path passes an SRAM. The constraints and
sign-off derate the SRAMs' cell delays by 10%, early and late, in place of
the missing corners. The SRAMs' power is the specification's figure for
each macro (3.5 mW for 256x128, 5 mW for 256x256), not a measurement.
