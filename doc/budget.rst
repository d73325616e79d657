Timing budgets
==============

Shakuhachi-cle is timed at two levels. ``cle_top`` holds the PLL
(``u_pll``), the shell, the engine and four instances of the hardened
partition ``cle_part`` (``u_part0`` to ``u_part3``). Each partition is closed
alone against the port budgets below and then enters the top as a macro with
its own timing views. This record gives the clock insertion split, the port
budgets of both levels and the derivation of the partition's budgets from the
floorplan, so that you can see which figure binds which level.

Figures marked *estimate* rest on the first outline (W = 512 um, H = 320 um),
on ideal straight routes, on the slow-corner RVT Liberty and on the
platform's layer RC. None of them is measured on a layout. Flat timing across
both levels replaces them once both levels are routed.

Clocks and modes
----------------

Two modes are timed: ``func`` (scan_mode = 0, scan_en = 0) and ``shift``
(scan_mode = 1, scan_en = 1). Every clock has a setup uncertainty of 21 ps,
which includes the PLL's 8 ps of jitter, and a hold uncertainty of 8 ps in
both modes. Cells and nets carry 5% derates, early and late. The fakeram
macros have only a typical view, so their cell delays carry 10%.

.. list-table::
   :header-rows: 1

   * - Clock
     - Defined at
     - func
     - shift
   * - clk_core
     - ``u_pll/CLKOUT``, through the bypass mux
     - 707.65 ps
     - not defined
   * - s_axis_aclk, m_axis_aclk
     - their ports, each through its test mux
     - 1017.25 ps
     - not defined
   * - ring_clk
     - its port, through its test mux
     - 10 ns
     - not defined
   * - ref_clk
     - its port, reaching only the PLL
     - 8138 ps
     - 8138 ps, with LOCK held low
   * - scan_clk
     - its port, through all four muxes
     - not defined
     - 10 ns

Inside ``cle_part`` the clock port and the clock are both named clk_core, at
707.65 ps in func and 10 ns in shift. All clocks are asynchronous to each
other. In shift every domain runs on scan_clk, so a shift path never crosses
clocks.

Clock insertion
---------------

The insertion delay from ``u_pll/CLKOUT`` to any flop or SRAM is capped at
640 ps at every corner. It is split as follows.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
   * - Bypass mux and clock root
     - 45 ps
   * - Trunk to the partition clock pin
     - 170 ps
   * - Partition tree, from its corner pin to its sinks
     - 365 ps
   * - Reserve
     - 60 ps
   * - Total
     - 640 ps

The top's own flops and SRAMs are balanced to the routed partition's measured
latency, so that a register at the top and a register in a partition see the
same mean arrival. Port budgets count from that mean arrival at both levels,
so the insertion delay itself cancels across a partition boundary. What does
not cancel is the on-chip variation on the unshared branches. Below the root,
each branch is about 535 ps long, and 5% early on one branch and 5% late on
the other cost about 54 ps on a path between the levels (estimate). That
figure enters the stage budget below.

Top-level port budgets
----------------------

These are the specification's limits. Every input is driven by
BUFx4_ASAP7_75t_R and every output drives 10 fF. Each delay counts from the
mean clock arrival at the registers of its clock.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - Sample ingress
     - s_axis_aresetn, s_axis_tdata, s_axis_tvalid, s_axis_tuser, s_axis_tlast, s_axis_tready
     - s_axis_aclk
     - 450 ps
     - 450 ps
   * - Results
     - m_axis_aresetn, m_axis_tready, m_axis_tdata, m_axis_tvalid, m_axis_tuser, m_axis_tlast
     - m_axis_aclk
     - 400 ps
     - 400 ps
   * - Register ring
     - ring_rst_n, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data
     - ring_clk
     - 5 ns
     - 5 ns
   * - Every port in shift
     - all but scan_clk
     - scan_clk
     - 3 ns
     - 3 ns

The minimum delays are 0 ps. core_rst_n is asynchronous and has no budget. In
func the scan ports do not shift and have only a bound (see `Exceptions`_).

Partition port budgets
----------------------

Every partition input and output is registered next to its pin, so each
partition port ends one register-to-register stage whose other end is a
register at the top. The stage is split at the partition pin. The top gets
the time from the mean clock edge to the pin, which is the partition's input
delay, and the time from the pin to its register, which is the partition's
output delay. The partition gets the rest of the cycle.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Direction
     - func max / min
     - shift max / min
   * - Reset
     - rst_n
     - in
     - 450 / 0 ps
     - 450 / 0 ps
   * - Sample writes
     - smp_valid, smp_addr, smp_data
     - in
     - 450 / 0 ps
     - 450 / 0 ps
   * - Broadcast
     - seq_valid, seq_kind, seq_bank, seq_row, seq_stream, seq_group, seq_first, seq_phase0, seq_phase1, seq_lane, seq_half
     - in
     - 450 / 0 ps
     - 450 / 0 ps
   * - Configuration
     - cfg_shift
     - in
     - 450 / 0 ps
     - 450 / 0 ps
   * - Returns
     - ret_valid, ret_tap, ret_data
     - out
     - 400 / 0 ps
     - 400 / 0 ps
   * - Scan enable
     - scan_en
     - in
     - held at 0
     - 3500 / 0 ps, held at 1
   * - Scan chains
     - scan_in
     - in
     - bounded, see `Exceptions`_
     - 3500 / 0 ps
   * - Scan chains
     - scan_out
     - out
     - bounded, see `Exceptions`_
     - 3500 / 0 ps

Every partition input is driven by BUFx4_ASAP7_75t_R and every output drives
10 fF, which stands for about 40 um of M6 and the input of the top's first
repeater (estimate). scan_en is held by case analysis in both modes.

Floorplan distances
~~~~~~~~~~~~~~~~~~~

The partitions form a 2 x 2 block in the west part of the die (x below
0.6 W) with 12 um channels in a cross. Each partition's clock and bus pins sit
at its corner that faces the centre of the cross. The top region is the south
strip east of the block, under the notch. The distances below are Manhattan
lengths from a register at the top to the centre of the cross, on the first
outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die, first outline
     - 512 x 320 um
   * - Partition block, west part
     - 307.2 x 320 um
   * - One partition, at most
     - 147.6 x 154 um (estimate)
   * - Centre of the cross
     - (153.6, 160) um
   * - Top region under the notch
     - 204.8 x 176 um
   * - Sequence-store output register to the partition input registers
     - about 250 um (estimate)
   * - Ingress dispatch register, at the notch edge, to the cross
     - 250 to 300 um (estimate)
   * - Cross to the averaging and drain registers, at the notch edge
     - 250 to 300 um (estimate)
   * - Register block and reset pipeline, at the south edge, to the cross
     - about 330 um (estimate)
   * - Scan ports, at the south edge, to the cross
     - 350 to 400 um (estimate)

Wire and cell delays
~~~~~~~~~~~~~~~~~~~~

The long nets run in the trunk and over the partitions on M6 and M7. The
platform gives M6 11.9 ohm/um and 0.176 fF/um, and M7 12.5 ohm/um and
0.147 fF/um, so 250 um of M6 is about 3.0 kohm and 44 fF. The stage figures
below are for a DFFHQNx2 launch register, a BUFx4 driver, BUFx12f repeaters
and a DFFHQNx2 capture register, with each wire segment as a distributed RC
line in a hand-written parasitics file. OpenSTA timed that one stage with the
kit's Liberty, at SS 0.63 V 100 C with the 5% late derate for the maximum and
at FF 0.77 V 0 C with the 5% early derate for the minimum. All of them are
estimates.

.. list-table::
   :header-rows: 1

   * - Stage length and layer
     - Repeaters
     - Clock edge to capture D, SS
     - Clock edge to capture D, FF
   * - 250 um, M6
     - 1
     - 256 ps
     - 127 ps
   * - 330 um, M6
     - 1
     - 294 ps
     - 152 ps
   * - 400 um, M6
     - 2
     - 333 ps
     - 173 ps
   * - 330 um, M7
     - 1
     - 276 ps
     - 143 ps

Clock to output of the launch register is about 90 to 99 ps at SS, and the
capture register's setup time about 20 to 40 ps, depending on the slew.

Stage budget
~~~~~~~~~~~~

The worst functional stage between the levels is taken as 330 um on M6 with
one repeater. It fits in one clk_core cycle with room to spare.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Period
     - 707.65 ps
   * - Setup uncertainty
     - 21 ps
   * - Clock variation on the unshared branches
     - 54 ps (estimate)
   * - Offset of the two port registers from the mean arrival, 30 ps each
     - 60 ps
   * - Capture setup time
     - 25 ps (estimate)
   * - Left for clock to output, wire, repeaters and the partition's port buffer
     - 548 ps
   * - Stage at 330 um on M6, plus a port buffer and 10 um to the register
     - 334 ps (estimate)
   * - Margin
     - 214 ps (estimate)

Split at the partition pin
~~~~~~~~~~~~~~~~~~~~~~~~~~

The split gives the top most of the stage, since the partition's side is only
a port buffer and a short wire. The tables check each side against its share.

.. list-table:: Inputs (rst_n and the ``smp_``, ``seq_`` and ``cfg_`` groups), 450 ps to the top
   :header-rows: 1

   * - Side
     - Item
     - Value
   * - Top
     - Launch branch variation, 5% of 535 ps
     - 27 ps (estimate)
   * - Top
     - Launch register offset from the mean
     - 30 ps
   * - Top
     - Clock to output, driver, repeater and 330 um of M6
     - 294 ps (estimate)
   * - Top
     - Total against 450 ps
     - 351 ps, 99 ps left (estimate)
   * - Partition
     - Cycle less the input delay and the setup uncertainty
     - 236.65 ps
   * - Partition
     - Variation on its own tree, 5% early and late on 365 ps
     - 37 ps (estimate)
   * - Partition
     - Capture register offset from the mean
     - 30 ps
   * - Partition
     - Port buffer, 10 um of wire and setup time
     - 65 ps (estimate)
   * - Partition
     - Total against 236.65 ps
     - 132 ps, 105 ps left (estimate)

.. list-table:: Outputs (the ``ret_`` group), 400 ps to the top
   :header-rows: 1

   * - Side
     - Item
     - Value
   * - Partition
     - Cycle less the output delay and the setup uncertainty
     - 286.65 ps
   * - Partition
     - Variation on its own tree, 5% early and late on 365 ps
     - 37 ps (estimate)
   * - Partition
     - Launch register offset from the mean
     - 30 ps
   * - Partition
     - Clock to output, port buffer and wire to the pin
     - 150 ps (estimate)
   * - Partition
     - Total against 286.65 ps
     - 217 ps, 70 ps left (estimate)
   * - Top
     - Repeater and 330 um of M6 from the pin to the register
     - 205 ps (estimate)
   * - Top
     - Capture setup time
     - 25 ps (estimate)
   * - Top
     - Capture branch variation, 5% of 535 ps
     - 27 ps (estimate)
   * - Top
     - Capture register offset from the mean
     - 30 ps
   * - Top
     - Total against 400 ps
     - 287 ps, 113 ps left (estimate)

If a source register at the top ends up further than about 400 um from the
cross, add a register stage on that group in a channel. cfg_shift only changes
while no occasion runs, and rst_n is already pipelined, so an extra stage on
either has no effect on the function.

The minimum delays are 0 ps, so each partition meets hold on its inputs alone,
as if the top launched at the mean clock edge. At FF the partition's own tree
variation and the register offset ask for about 60 ps from the pin to the
register, against about 15 ps of port buffer and wire, so expect a few delay
cells on each input (estimate). The top's own stage over 250 um takes about
127 ps at FF (estimate). Once the top's launch registers are placed, you can
raise the minimum input delay to the measured value less the register offset,
which removes most of those cells.

The scan budget in shift is the top's 3 ns port budget plus the path from the
south-edge scan ports to the cross. That path is about 400 um with two
repeaters, about 245 ps of wire and repeaters after the launch register, plus
the port input buffer and the variation (estimate), so 3500 ps leaves both
levels over 100 ps.

Routed partition
----------------

These figures are measured on the routed partition by its whole sign-off
run (SIGNOFF PASS, recorded in ``runs/signoff.csv``) and replace the
estimates above where the two differ. The outline is the frozen one of the
specification, 170.532 x 177.66 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Measured
   * - Clock latency from the partition's clock pin, mean at the registers, SS
     - 365 ps
     - 241 ps
   * - Clock skew at the registers
     -
     - 21.5 ps
   * - Skew of the port registers
     - 30 ps
     - 13.0 ps
   * - Clock-pin slew at TT
     - 60 ps
     - 37.8 ps
   * - Worst setup slack, func, SS / TT / FF
     - met
     - +18.0 / +84.2 / +114.8 ps
   * - Worst hold slack, func, SS / TT / FF
     - met
     - +28.2 / +19.3 / +12.0 ps
   * - Worst setup and hold slack, shift, SS
     - met
     - +6,201 / +28.2 ps
   * - Static IR at TT, fed at the top's 448 via-stack landings a rail
     - 0.7%
     - 0.51% (VSS)
   * - Power at TT in the workload run
     -
     - 44.7 mW

The port budgets of the tables above hold with these figures, since every
port path passes sign-off with them. Flat timing across both levels (the
project's own check) then judges the paths that cross a partition pin with
both trees as built.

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
     - through ``u_pll/EN``, ``MULT_INT``, ``MULT_FRAC``
     - 10 ns
     - Static while the PLL is locked, because PLL_MULT writes are refused while EN is 1
   * - Both levels, func
     - from scan_in, to scan_out
     - 707.65 ps
     - The chains do not shift in func, so the ports are never captured or observed

The bound of a clock crossing is the shorter of the two periods, so that every
bit of a Gray pointer or a held word lands within one cycle of either side.
The PLL's configuration bound is one ring_clk cycle, and firmware writes
PLL_CTRL.EN at least one three-word frame after PLL_MULT.

The PLL's timing views have no arcs, as the PLL is a black box whose clock is
defined at its output. In func the bound on LOCK starts its paths at the pin,
and the configuration pins end their paths at an output delay of 0 ps on
ref_clk, so that the bounds above apply to them. In shift scan_mode holds the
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
     - Top, scan shift mode: sign-off and a hold repair pass
   * - constraints/cle_top_views.sdc
     - Top, writing its timing views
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
top has no clock gate of its own, so ``cle_top_shift.sdc`` serves its repair.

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
