Budget record
=============

Shakuhachi-cle is timed and fed at two levels. ``cle_top`` holds the PLL
(``u_pll``), the shell, the engine and four instances of the hardened
partition ``cle_part`` (``u_part0`` to ``u_part3``). Each partition is closed
alone against its port budgets and enters the top as a macro with its own
views. This record gives every budget that binds one level against the other,
with the routed figure that checks it: the clock insertion, the port budgets
of both levels, the partition's pins in flat timing, the static IR split and
the top's size. The clocks, uncertainties and derates are those of the
specification.

Each table's caption names the run that made its figures. The routed figures
come from these runs:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Layout
   * - cle_part
     - `Partition sign-off pass <../runs/partition-signoff-pass.rst>`_,
       SIGNOFF PASS
     - The routed partition of `Closing the top's flow items
       <../runs/flow-items-closed.rst>`_
   * - cle_top
     - `First whole sign-off of the top <../runs/top-signoff-first.rst>`_,
       with the project's own checks run on its parasitics
     - The final layout of `Shift timing and IR at the top
       <../runs/top-shift-and-ir.rst>`_, with the m_axis reset synchronizer

The clock insertion, the static IR and the flat figures of the shift mode
come from the run of `Release 1.1 <../runs/release-1.1.rst>`_ (commit
c09fe37), whose partition is the same layout as above and whose top carries
the partition feed of `Supply feed of the partitions
<../runs/partition-feed.rst>`_ and the shift repair of `Hold in shift at the
top <../runs/shift-hold.rst>`_. The port tables still give the first whole
run of the top. Release 1.1 moved the top's worst slacks to +25.4 ps (setup
at SS) and +11.8 ps (hold at FF), from +15.5 ps and -3.3 ps in that run.

A figure that no run gives is marked *not measured*. A figure marked
*estimate* comes from the derivation in `How the partition budgets were
set`_ and was not measured on a layout.

Clock insertion
---------------

The insertion delay from ``u_pll/CLKOUT`` to any flop or SRAM is capped at
640 ps at every corner. The cap is split as follows.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
   * - Bypass mux and clock root
     - 45 ps
   * - Trunk to the partition clock pin
     - 225 ps
   * - Partition tree, from its corner pin to its sinks
     - 310 ps
   * - Reserve
     - 60 ps
   * - Total
     - 640 ps

The top's own flops and SRAMs are balanced to the partitions' latency, so that
a register at the top and a register in a partition see about the same
arrival. The latest sink of the block is therefore a sink at the top.

.. list-table:: Run: Release 2.1's layouts (``make insertion-delay`` on the development build of commit 619c669), latest sink of each segment
   :header-rows: 1

   * - Segment
     - Budget
     - SS
     - TT
     - FF
   * - Bypass mux and clock root, CLKOUT to the mux output
     - 45 ps
     - 38.1 ps
     - 26.3 ps
     - 19.9 ps
   * - Trunk, mux output to the partition clock pin (worst copy)
     - 225 ps
     - 222.1 ps
     - 181.1 ps
     - 159.4 ps
   * - Partition tree, clock pin to its latest sink (worst copy)
     - 310 ps
     - 298.2 ps
     - 237.2 ps
     - 204.8 ps
   * - Latest sink of the block from CLKOUT
     - 640 ps
     - 571.6 ps (a sequence-store SRAM at the top)
     - 447.5 ps (the same SRAM)
     - 384.1 ps (a partition register)
   * - Left of 640 ps
     -
     - 68.4 ps
     - 192.5 ps
     - 255.9 ps

The spare flops of Release 2.1 (89 in each partition, 206 at the top) are
sinks of the trees. Against Release 2.0 (SS: mux and root 37.4 ps, trunk
192.2 ps, partition tree 270.6 ps, latest sink 500.2 ps) the partition tree
grew by 27.6 ps and the trunk by 29.9 ps, and the trunk keeps 2.9 ps of its
budget. The partition's tree now reaches 44 clusters spread over its whole
core, where Release 2.0's reached only the function's flops. Both growths
are traced in `Spare cells <../runs/spare-cells.rst>`_ (Insertion delay):
the spare flops on the ungated root deepen the partition's whole tree, and
the trunk takes one more buffer at the cross from its balance against the
top's registers, which the top's spare flops change.

The check found 105,613 sinks on clk_core, 23,344 in each partition and
12,237 at the top, and every one is within 640 ps at each corner. Every
segment is within its budget. Release 1.1 measured 63.4 ps for the mux and
root at SS, over its budget: a BUFx16f that the tree builder put between
CLKOUT and the mux took 14.9 ps, and the clock mux wrapper's AO22x1 took
52.6 ps to drive the root buffer. Release 2.0 drives the four clock muxes
with AO22x2 and joins the mux to CLKOUT directly, after the tree is built
(`Power recovery <../runs/power-recovery.rst>`_). The top's own sinks are
balanced to the partitions' arrival, and 8,114 of them sit behind the top's
clock gates.

.. list-table:: The top's clk_core sinks behind a clock gate and on no gate (same run; Release 2.0 at SS: 459.1 to 480.7 ps behind a gate, 457.5 to 493.3 ps on none)
   :header-rows: 1

   * - Corner
     - Behind a gate, late
     - On no gate, late
     - Behind a gate, skew
     - On no gate, skew
   * - SS
     - 525.4 to 541.7 ps
     - 524.7 to 571.6 ps
     - 84.4 ps
     - 114.8 ps
   * - TT
     - 411.1 to 423.2 ps
     - 410.1 to 447.5 ps
     - 64.3 ps
     - 87.9 ps
   * - FF
     - 348.0 to 362.1 ps
     - 348.0 to 380.4 ps
     - 57.9 ps
     - 74.0 ps

Skew is the latest late arrival less the earliest early one in the group,
derates included. Release 1.1's figures were 576.0 ps at SS for the latest
sink, 63.4 ps for the mux and root, 222.3 ps for the trunk and 270.7 ps for
the partition tree.

The plan first gave the trunk 170 ps and the partition tree 365 ps. Neither
release met 170 ps at SS (180.8 ps in Release 1.0, 222.3 ps in Release 1.1),
and the routed partition, the same layout in both releases, takes 270.7 ps.
The trunk budget is therefore raised to 225 ps and the partition's is cut to
310 ps, which leaves the 580 ps to a partition sink and the 640 ps cap as they
were. The reason for the trunk's growth is given below. The overrun of the
mux and root was traced and mended in Release 2.0, as above.

The trunk at SS
~~~~~~~~~~~~~~~

The trunk leaves the bypass mux near the PLL, runs north on M7 beside the
east edge of ``u_part1``, and then west on M6 and M7 along the partitions'
trunk edges to the cross, where one buffer drives the four partition clock
pins. Its route is the same in both releases and on the same layers. Over the
partitions it lies within 5 um of their trunk edges (y from 173 to 193 um),
which is inside the band where the partition feed adds no M8 strap and no
split stack (`Supply feed of the partitions <../runs/partition-feed.rst>`_), so the
trunk meets no via stack of the feed and makes no detour.

Release 1.1 reaches the same pins through seven buffers where Release 1.0
used four. The wire delay is within 2.6 ps of Release 1.0's, and the three
added buffers account for the rest of the 41.5 ps. The long run to the cross
takes one more BUFx12f repeater (``clkbuf_4_0_0__016510_``), and the cross
holds three buffers where Release 1.0 had one. The BUFx8 that ends the run,
``clkbuf_5_0_0__016510_``, feeds ``clkbuf_6_0__f__016510_`` and then
``clkbuf_leaf_0__016510_``, both within 3 um of it, so 36.0 ps passes in
buffers that stand in one place.

.. list-table:: Run: `Clock trunk at the top <../runs/clock-trunk.rst>`_ (``make clock-trunk`` on the builds of Release 1.0 and Release 1.1, sign-off extraction at SS), ``u_part1``, delay of each buffer and of the wire after it
   :header-rows: 1

   * - Stage
     - Release 1.0
     - Release 1.1
   * - Mux output to the root buffer
     - 13.6 um, 1.2 ps
     - 3.6 um, 0.6 ps
   * - Root buffer ``clkbuf_0``
     - BUFx16f at (413.3, 48.1), 27.8 ps
     - BUFx16f at (413.3, 31.6), 25.9 ps
   * - Wire, M6 and M7
     - 130.9 um, 13.5 ps, 45.5 ps slew at the next input
     - 145.2 um, 20.2 ps, 64.5 ps slew
   * - Repeater ``clkbuf_2_0_0`` at the east edge of ``u_part1``
     - BUFx12f at (355.3, 119.9), 22.7 ps
     - BUFx12f at (355.3, 117.7), 24.7 ps
   * - Wire, M6 and M7
     - 160.8 um, 22.2 ps, 70.4 ps slew
     - 145.8 um, 20.3 ps, 65.8 ps slew
   * - Repeater on the partitions' trunk edge
     - ``clkbuf_3_0__f`` BUFx8 at (265.5, 179.8), 43.3 ps, driving 30.5 fF
     - ``clkbuf_3_0_0`` BUFx12f at (281.7, 179.8), 27.2 ps
   * - Wire, M6 and M7, with a branch to the top's tree
     - 227.9 um to the cross, 18.0 ps, 74.8 ps slew
     - 170.0 um, 7.6 ps, 39.4 ps slew
   * - Added repeater ``clkbuf_4_0_0``
     -
     - BUFx12f at (245.2, 183.6), 21.5 ps, then 86.9 um and 8.0 ps
   * - Added buffer at the cross ``clkbuf_5_0_0``
     -
     - BUFx8 at (178.3, 183.9), 26.6 ps, then 1.5 um and 0.3 ps
   * - Added buffer at the cross ``clkbuf_6_0__f``
     -
     - BUFx12f at (179.2, 183.3), 15.4 ps, then 2.9 um and 0.4 ps
   * - Cross buffer ``clkbuf_leaf_0``, four partition pins
     - BUFx12f at (173.2, 183.3), 28.4 ps
     - BUFx12f at (177.3, 183.6), 19.9 ps
   * - Wire to the partition's first cell
     - 40.4 um, 3.7 ps, 27.4 ps slew
     - 42.7 um, 3.8 ps, 25.5 ps slew
   * - Buffers, their delay and the wires' delay
     - 4, 122.3 ps, 58.5 ps
     - 7, 161.1 ps, 61.1 ps
   * - Trunk
     - 180.8 ps
     - 222.3 ps

The three added buffers are the tree builder's choice on the placement of
Release 1.1, and the whole clk_core tree moved with them. The mean arrival
at the top's registers rose from 506.7 ps to 539.6 ps, and at the
partitions' registers by 33 ps, because the top's sinks and the partitions
are balanced against each other. The netlist and constraints entering the
layout are the same in both releases, and the partition feed is the one
change made before placement. The feed's wires do not reach the tree
builder: with every supply wire taken out of the placed database, it built
the same tree on each release's placement. Why it builds a later tree on
Release 1.1's placement was not established.

Release 1.0 carried the same route through four buffers in 180.8 ps, so a
later base release could recover up to 41 ps by building the trunk from the
root to the cross as a fixed chain before the tree builder runs, and hanging
the partition pins on it, as the flow already does for the SRAMs' clock pins.
That was not tried, and it would still leave the trunk over 170 ps.

Port budgets
------------

Every port budget counts from the mean clock arrival at the registers of its
clock, at both levels. The SDCs set the port delays with ``at_mean_arrival``,
which references them to the register clock pin nearest that mean once the
tree is built. Every input is driven by BUFx4_ASAP7_75t_R and every output
drives 10 fF.

Sign-off reports the worst path of each check (setup, hold, output setup,
output hold, recovery, removal) in each mode and corner. A port group that
held no such worst path has no slack of its own in the run, and the tables
mark it *not measured*. Its slack is at least the worst of that check, which
the tables also give.

Top
~~~

.. list-table:: Run: First whole sign-off of the top
   :header-rows: 1

   * - Interface
     - Budget, func
     - Final slack, func
     - Final slack, shift (3 ns / 0 ps on scan_clk)
   * - Sample ingress inputs (s_axis_aresetn, s_axis_tdata, s_axis_tvalid,
       s_axis_tuser, s_axis_tlast)
     - 450 / 0 ps on s_axis_aclk
     - Setup +15.5 ps at SS (s_axis_tvalid), the block's worst setup. Hold
       not measured
     - Hold +8.0 ps at SS (s_axis_tvalid). Setup not measured
   * - s_axis_tready
     - 450 / 0 ps
     - Output hold +299.9 ps at SS, +162.8 ps at FF. Output setup +289.6 ps
       at FF
     - Output setup +6,384.4 ps at SS
   * - Results outputs (m_axis_tdata, m_axis_tvalid, m_axis_tuser,
       m_axis_tlast)
     - 400 / 0 ps on m_axis_aclk
     - Output setup +58.6 ps at SS (m_axis_tdata[8])
     - Output hold +90.8 ps at FF (m_axis_tdata[42])
   * - Results inputs (m_axis_aresetn, m_axis_tready)
     - 400 / 0 ps
     - not measured
     - not measured
   * - Ring inputs (ring_rst_n, ring_in_valid, ring_in_data)
     - 5 ns / 0 ps on ring_clk
     - not measured
     - Setup +6,096.3 ps at SS (ring_rst_n)
   * - Ring outputs (ring_out_valid, ring_out_data)
     - 5 ns / 0 ps
     - not measured
     - not measured
   * - core_rst_n
     - Asynchronous, bounded to 707.65 ps inside
     - not measured
     - Recovery +6,628.6 ps at SS, removal +25.4 ps at FF
   * - scan_in
     - Bounded to 707.65 ps, not captured
     - not measured
     - Hold -3.3 ps at FF (scan_in[16] to u_egress.memory[7][37]/SI), open
   * - scan_out
     - Bounded to 707.65 ps, not observed
     - not measured
     - Output hold +203.3 ps at SS (scan_out[16])

The worst of each check in the same run, which bounds every group marked not
measured, is +15.5 ps of setup at SS and +12.0 ps of hold at FF in func, with
+58.6 ps of output setup at SS and +162.8 ps of output hold at FF. In shift
it is +6,096.3 ps of setup at SS, -3.3 ps of hold at FF, +6,384.4 ps of output
setup at SS and +90.8 ps of output hold at FF. The one miss is open.

The mean clock arrivals at the top's registers are given below, each midway
between the early and the late arrival. The port budgets count from those of
s_axis_aclk, m_axis_aclk, ring_clk and scan_clk. In the top's own run the
partitions are macros, so each mean is over the top's registers only.

.. list-table:: Run: First whole sign-off of the top
   :header-rows: 1

   * - Clock
     - Mode
     - SS
     - TT
     - FF
   * - clk_core
     - func
     - 495.1 ps
     - 386.7 ps
     - 328.5 ps
   * - s_axis_aclk
     - func
     - 542.0 ps
     - 403.3 ps
     - 326.1 ps
   * - m_axis_aclk
     - func
     - 490.4 ps
     - 366.6 ps
     - 296.3 ps
   * - ring_clk
     - func
     - 512.0 ps
     - 362.8 ps
     - 278.3 ps
   * - scan_clk
     - shift
     - 522.1 ps
     - 397.5 ps
     - 329.9 ps

Chip integration times these ports against the mean clock arrival over every
register and SRAM of the block, the partitions' included, because the SoC's
launch and capture clocks meet the block at its ports and the block's arrival
is set by all of its sinks. The flat run uses that reference. The top's own
session sees each partition only at its clock pin, and its reference stood
up to 25 ps away, so the routed repair of the shift mode keeps every input
and output path 40 ps longer than the top's own session asks
(``constraints/cle_top_shift_repair.sdc``). In the run of Release 1.0 the
allowance covered the inputs only, and flat shift hold missed by 3.45 ps at
FF on one ring output (``u_ring.word_data[7][13]`` to ``ring_out_data[13]``).
With the outputs included, the run of Release 1.1 gives flat shift hold
+22.5 ps at SS and +11.8 ps at FF.

Partition
~~~~~~~~~

Every partition input and output is registered next to its pin, so each
partition port ends one register-to-register stage whose other end is a
register at the top. The stage is split at the pin, as derived in `How the
partition budgets were set`_.

.. list-table:: Run: Partition sign-off pass
   :header-rows: 1

   * - Group
     - Ports
     - Dir
     - func max / min
     - shift max / min
     - Final slack
   * - Reset
     - rst_n
     - in
     - 450 / 0 ps
     - 450 / 0 ps
     - Recovery +28.2 ps at SS, removal +32.6 ps at FF
   * - Sample writes
     - smp_valid, smp_addr, smp_data
     - in
     - 450 / 0 ps
     - 450 / 0 ps
     - Setup +18.0 ps at SS (smp_data[29]), the partition's worst setup.
       Hold +12.0 ps at FF (smp_data[39]), its worst hold
   * - Broadcast
     - seq_valid, seq_kind, seq_bank, seq_row, seq_stream, seq_group,
       seq_first, seq_phase0, seq_phase1, seq_lane, seq_half
     - in
     - 450 / 0 ps
     - 450 / 0 ps
     - Setup +114.8 ps at FF (seq_bank). At SS not measured
   * - Configuration
     - cfg_shift
     - in
     - 450 / 0 ps
     - 450 / 0 ps
     - not measured
   * - Returns
     - ret_valid, ret_tap, ret_data
     - out
     - 400 / 0 ps
     - 400 / 0 ps
     - Output setup +66.4 ps at SS (ret_data[13]). Output hold +56.4 ps at
       FF (ret_valid[1])
   * - Scan enable
     - scan_en
     - in
     - held at 0
     - 3500 / 0 ps, held at 1
     - Not timed, as it is held in both modes
   * - Scan chains
     - scan_in
     - in
     - bounded to 707.65 ps
     - 3500 / 0 ps
     - Setup +6,231.8 ps at SS in shift (scan_in[3])
   * - Scan chains
     - scan_out
     - out
     - bounded to 707.65 ps
     - 3500 / 0 ps
     - Output setup +6,201.2 ps at SS in shift (scan_out[0])

Every partition input is driven by BUFx4_ASAP7_75t_R and every output drives
10 fF. The groups marked not measured have at least +18.0 ps of setup at SS
and +12.0 ps of hold at FF. The partition's port registers lie within
13.0 ps of its mean clock arrival, against the 30 ps that the derivation
allows.

Partition pins in flat timing
-----------------------------

Flat timing times both levels in one session with both trees as built, so it
judges each path through a partition pin as a whole. It reports the worst
path through the partitions' boundary in each path group.

.. list-table:: Run: First whole sign-off of the top (flat timing on both sign-off runs' parasitics)
   :header-rows: 1

   * - Pins
     - Check
     - SS
     - FF
   * - ``ret_`` (worst at SS u_part0/ret_data[12] to u_engine.ret_data_q[12])
     - Setup, func
     - +56.1 ps
     - +300.8 ps
   * - ``ret_`` (worst u_part3/ret_data[18] to u_engine.ret_data_q[210])
     - Hold, func and shift
     - +67.6 ps
     - +51.3 ps
   * - rst_n (from the top's partition reset synchronizers)
     - Recovery, func
     - +252.4 ps
     - +464.7 ps
   * - rst_n
     - Removal, func
     - +219.5 ps
     - +84.4 ps
   * - scan_in[15:0]
     - Bound of 707.65 ps, func
     - +307.0 ps
     - +500.0 ps
   * - scan_in[15:0]
     - Setup, shift
     - +6,497.1 ps
     - +6,723.4 ps
   * - ``smp_``, ``seq_``, ``cfg_``
     - Setup and hold, func
     - not measured
     - not measured

The return path was the worst clk_core path through any partition pin, so
the inputs of the ``smp_``, ``seq_`` and ``cfg_`` groups have at least
+56.1 ps of setup at SS and +51.3 ps of hold at FF. The worst return path
splits at the pin as follows.

.. list-table:: Run: First whole sign-off of the top (flat timing, func, SS)
   :header-rows: 1

   * - Item
     - Measured
     - Derivation
   * - Clock at the launch register ``u_part0/ret_data[12]``, late
     - 525.5 ps
     -
   * - Launch register to the partition pin, through the port buffer
     - 157.9 ps
     - 150 ps (estimate)
   * - Pin to the capture register's D, through eight buffers
     - 407.7 ps
     - 205 ps for a repeater and 330 um of M6 (estimate)
   * - Clock at the capture register ``u_engine.ret_data_q[12]``, early
     - 472.4 ps, with 25.1 ps of reconvergence pessimism removed
     -
   * - Setup time and uncertainty
     - 37.1 ps and 21 ps
     - 25 ps and 21 ps
   * - Slack
     - +56.1 ps
     -

The top's side from the pin to its register took twice the derivation's
figure. The stage still meets setup by 56.1 ps in flat timing, and the
partition meets its own output budget by 66.4 ps.

How the partition budgets were set
----------------------------------

The partition budgets were derived before layout, on the first outline
(512 x 320 um), ideal straight routes, the slow-corner RVT Liberty and the
platform's layer RC. The worst functional stage between the levels was taken
as 330 um of M6 with one repeater, from a register at the top to a register
behind a partition pin.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Period
     - 707.65 ps
   * - Setup uncertainty
     - 21 ps
   * - Clock variation on the unshared branches, 5% early and late on about
       535 ps
     - 54 ps (estimate)
   * - Offset of the two port registers from the mean arrival, 30 ps each
     - 60 ps
   * - Capture setup time
     - 25 ps (estimate)
   * - Left for clock to output, wire, repeaters and the port buffer
     - 548 ps
   * - Stage at 330 um on M6, with a port buffer and 10 um to the register
     - 334 ps (estimate)

The stage is split at the partition pin. The top gets the time from the mean
clock edge to the pin on an input (450 ps, the partition's input delay) and
from the pin to its register on an output (400 ps, the partition's output
delay). The partition gets the rest of the cycle, less the setup
uncertainty, which is 707.65 - 450 - 21 = 236.65 ps behind an input pin and
707.65 - 400 - 21 = 286.65 ps ahead of an output pin. The derivation put the
top's use at 351 ps of its 450 ps on an input and 287 ps of its 400 ps on an
output, and the partition's at 132 ps of 236.65 ps and 217 ps of 286.65 ps
(all estimates). The minimum delays are 0 ps, so each partition meets hold
on its inputs alone, as if the top launched at the mean clock edge.

In shift the scan budget is 3500 ps, the top's 3 ns port budget plus the
path from the south-edge scan ports to the partitions.

Static IR
---------

The static drop at TT is shared out between the levels because their drops
add: 1.8% at the top and 0.7% in the partition, 2.5% in all. The partition's
run is fed only at the 1,216 points a rail where the top's via stacks land on
its M5 straps, so its share includes the drop along M5. The top's run is fed
at its bumps. ``make ir-sum`` adds the two levels' figures.

.. list-table:: Run: `Release 1.1 <../runs/release-1.1.rst>`_, both levels' sign-off runs and ``make ir-sum``
   :header-rows: 1

   * - Rail
     - Partition, 0.7%
     - Top, 1.8%
     - Both levels, 2.5%
   * - VDD
     - 0.41% (2.89 mV)
     - 1.48% (10.4 mV at ``u_part0``)
     - 1.90%
   * - VSS
     - 0.39% (2.74 mV)
     - 1.31% (9.19 mV at ``_085326_``, 494.0, 198.2 um)
     - 1.70%
   * - VDDA
     -
     - 0.31% (2.18 mV at ``u_pll``), against 2%, held to 1.8% by sign-off
     -

Both levels meet their shares on every rail. The top's sign-off gives each
partition the power of the partition's own run (44.67 mW) and draws it at
the ends and the middle of the partition's M5 straps, so the top's VDD
figure is set by the stacks nearest those points. Over each partition an M8
strap stands between each regular pair and each crossing takes two stacks,
outside the band along the trunk edge where the top's signals cross on M6
(`Supply feed of the partitions <../runs/partition-feed.rst>`_). With one
stack a crossing and the regular straps, Release 1.0 read 2.11% and 2.00%
at the partitions' pins.

Cells at the top
----------------

Release 2.0's synthesized top has 47,982 standard cells, 109 of them clock
gates, and 12 macros (the four partitions, the PLL and seven SRAMs), where
about 32,000 cells were planned. Release 1.1 had 61,483 and Release 1.2
61,413. ``make unit-cells`` (``scripts/unit_cells.py``) counts them by unit.
A register, or a kept cell with a hierarchical name, goes to the unit that
its name begins with. Every other cell goes to the unit that holds most of
the endpoints of its fan-out cone, and a tie goes to the shared row. The
rows add up to synthesis's own count.

.. list-table:: Runs: ``make unit-cells`` on the synthesized netlists of Release 1.2 (ECO 1) and of Release 2.0 (commit ee58441)
   :header-rows: 1

   * - Unit
     - Instances
     - Cells, Release 1.2
     - Cells, Release 2.0
     - Flops
     - Clock gates
   * - Sequencer and dispatch
     - ``u_engine.u_sequencer``, ``u_engine.u_dispatch``
     - 885
     - 894
     - 291
     - 0
   * - Sequence store
     - ``u_engine.u_seq_store``
     - 1,416
     - 1,412
     - 350
     - 0
   * - Return registers and engine
     - ``u_engine`` outside its units
     - 258
     - 258
     - 257
     - 0
   * - PRB-pair averaging
     - ``u_engine.u_prb_average``
     - 15,393
     - 9,928
     - 5,560
     - 64
   * - Vector queue
     - ``u_engine.u_vector_queue``
     - 4,749
     - 3,310
     - 1,040
     - 8
   * - Covariance
     - ``u_engine.u_covariance``
     - 21,811
     - 21,455
     - 2,908
     - 4
   * - Drain
     - ``u_engine.u_drain``
     - 701
     - 687
     - 131
     - 0
   * - Ingress FIFO
     - ``u_ingress``
     - 9,382
     - 5,147
     - 2,411
     - 17
   * - Egress FIFO
     - ``u_egress``
     - 3,373
     - 2,347
     - 1,258
     - 16
   * - Core registers
     - ``u_regs``
     - 801
     - 799
     - 289
     - 0
   * - Ring node
     - ``u_ring``
     - 1,194
     - 1,195
     - 456
     - 0
   * - Clocks and resets
     - ``u_clock_reset``
     - 52
     - 52
     - 28
     - 0
   * - Cones to the partitions, PLL and ports, and shared cones
     - 
     - 1,398
     - 498
     - 0
     - 0
   * - Total
     -
     - 61,413
     - 47,982
     - 14,979
     - 109

Three units still hold most of the cells. The covariance has four complex
MACs of about 4,300 cells each. The PRB-pair averaging adds eight products a
cycle into 32 rings of four 40-bit sums (5,120 flops), which now run on 32
clock gates instead of holding through a mux each. The ingress FIFO keeps 16
entries of 130 bits (2,080 flops) on a gate an entry. The gates removed the
feedback muxes and, in the FIFOs, the inverters that turned each flop's QN
back into Q for its mux (`Power recovery <../runs/power-recovery.rst>`_).
With the partition at 72,701 synthesized cells (Partition sign-off pass),
the design is 4 x 72,701 + 47,982 = 338,786 cells.

Exceptions
----------

Every exception in the SDC carries its reason on the line above it. The table
summarises them. None is a plain false path, and every asynchronous path keeps
a bound with ``set_max_delay -ignore_clock_latency`` and has its hold check
removed by ``set_false_path -hold``.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Paths
     - Bound
     - Reason
   * - Top, func
     - s_axis_aclk to clk_core and back
     - 707.65 ps
     - Gray pointers, FIFO words and the reset hand-over of the ingress FIFO, through synchronizers
   * - Top, func
     - clk_core to m_axis_aclk and back
     - 707.65 ps
     - The same for the egress FIFO
   * - Top, func
     - ring_clk to clk_core and back
     - 707.65 ps
     - Request, acknowledge and the words they hold, through the handshake's synchronizers
   * - Top, func
     - from core_rst_n
     - 707.65 ps
     - Asynchronous assertion, release through reset synchronizers
   * - Top, func
     - from ``u_pll/LOCK``
     - 707.65 ps
     - Asynchronous, enters the core reset and the ring's status through synchronizers
   * - Top, func
     - through ``u_pll/EN``
     - 10 ns
     - Taken by the PLL asynchronously to its reference. It may fall at any time, which stops CLKOUT and clears LOCK
   * - Top, func
     - through ``u_pll/MULT_INT``, ``MULT_FRAC``
     - 10 ns
     - Static while the PLL is enabled, by the rule in the Integration notes (PLL configuration)
   * - Both levels, func
     - from scan_in, to scan_out
     - 707.65 ps
     - The chains do not shift in func, so the ports are never captured or observed

The bound of a clock crossing is the shorter of the two periods, so that every
bit of a Gray pointer or a held word lands within one cycle of either side.
The PLL's configuration bound is one ring_clk cycle, and firmware writes
PLL_CTRL.EN at least one three-word frame after PLL_MULT.

The PLL's timing views have no arc through the PLL, as it is a black box
whose clock is defined at its output. LOCK has a clock-to-output arc from
REFCLK, because the lock detector runs on the reference, and its bound names
it with ``-through``. The configuration pins have no timing check, so they
end their paths at an output delay of 0 ps on ref_clk, and the bounds above
apply to them. In shift scan_mode holds the
PLL disabled, a disabled PLL clears LOCK, and the SDC holds ``u_pll/LOCK`` at 0
by case analysis.

Constraint files
----------------

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - constraints/cle_top_func.sdc
     - Top, functional mode: sign-off, placement, clock tree and repair
   * - constraints/cle_top_shift.sdc
     - Top, scan shift mode: sign-off
   * - constraints/cle_top_shift_repair.sdc
     - Top, scan shift mode with a 40 ps hold allowance at the ports: the
       routed repair
   * - constraints/cle_part_func.sdc
     - Partition, functional mode: sign-off, placement, clock tree and repair
   * - constraints/cle_part_shift.sdc
     - Partition, scan shift mode: sign-off
   * - constraints/cle_part_shift_repair.sdc
     - Partition, scan shift mode with scan_en free: a hold repair pass
   * - constraints/cle_part_views.sdc
     - Partition, writing its timing views

The SDC is in ps and fF, the units of the kit's cell Liberty. OpenSTA takes
its units from the first Liberty it reads, so read the kit's cell Liberty
before any macro's. The ``set_units`` line at the top of each file warns if
they differ.

The port delays use ``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``. Before
the clock tree exists it gives a plain ``-clock``. After the tree, set
``::clock_tree_built`` to 1 and source the SDC again ahead of timing repair,
so that each port delay gets a reference pin at the register nearest the
mean arrival. Sourcing it a third time is safe.

The partition's clock gates take scan_en on their test enable. OpenSTA passes
no clock edge through an ICG whose SE is held at 1, so with the sign-off shift
SDC every gated register of the partition is left untimed in an OpenROAD
session. Run the flow's shift repair pass with
``cle_part_shift_repair.sdc``, which times scan_en as an input instead. The
top's clock gates take scan_en too, so both of the top's shift files hold the
scan flops' SE pins at 1 rather than scan_en, and time scan_en as an input.
Sign-off, the flat run and the top's repair then see the gated registers.

Write the partition's views with ``cle_part_views.sdc``, in one session for
each corner, from a database whose clock tree is built, and set
``::clock_tree_built`` to 1 before you read the file. It then propagates the
clock, so that the views carry the partition's insertion delay, which the
top's tree is balanced against. It has no driving cell, because the model
would count the clock port's driver into every arc. It leaves scan_en free, so
the views keep the scan arcs for the top's shift mode, and it keeps the
derates, so that the views' setup and hold arcs match flat timing. Clock to
output arcs then carry the derate twice once the top applies its own, which
errs on the safe side by about 5% of the partition's latency (estimate).
