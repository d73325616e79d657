Shakuhachi-cle specification
============================

Shakuhachi-cle estimates the cross-link interference channel of a dynamic-TDD
gNB from neighbour-cell UE sounding reference signals (SRS). It serves 16
receive streams and correlates every comb sample against up to eight
configured Zadoff-Chu hypotheses. For every stream, hypothesis and port it
returns a 16-tap delay profile, and for every 16-PRB subband a 16 x 16
Hermitian spatial covariance summed over the hypotheses.

The block is built in ASAP7 at 1,413.12 MHz as one top level, ``cle_top``,
around a black-box PLL, ``cle_pll``, and four instances of one hardened
partition, ``cle_part``. Each partition serves one stream group of four
streams. The ports, registers and the bit-exact arithmetic are in the
Interface specification. This document gives the processing schedule, the
memories, the floorplan, the clocking and the budgets, with the figures that
size them.

Processing
----------

A symbol arrives as comb samples, 1,632 a stream at full band with comb 2
(272 PRBs). It is processed in chunks of 256 comb samples, so a full-band
symbol is 6.375 chunks and its last chunk is partial. Every partition runs the
same schedule in lockstep, driven by one sequencer at the top through an
identical broadcast.

Inside a chunk the schedule is, from the outer to the inner loop: hypothesis
group g, block b of 64 comb samples, comb sample k in the block, and stream s.
With two lanes, lane l takes hypothesis 2g + l and g runs from 0 to 3. Each
lane forms one product a cycle. One chunk-buffer row holds one comb sample of
all four streams, so it is read once every four cycles and serves both lanes.

The sequencer pads a partial block to 64 samples with zero products, which the
PRB-pair averaging ignores. After an occasion's last block it issues 320 flush
steps, which push the last block out of the IDFTs and let its tap writes
finish, before the drain. Products and IDFT outputs carry valid bits, so
padding, flush and the state left by a reset never reach a tap profile or the
averaging.

Each block goes through a 64-point streaming IDFT, which gives a delay profile
of 64 lags, 260 ns apart. The window extractor takes each hypothesis's
residual cyclic shift out and splits the 64 lags into 4 port windows of 16
taps. The tap profile accumulates tap power over every block, chunk and
symbol of an occasion by read-modify-write. Power is accumulated rather than
the complex taps because the blocks' outputs of a path that lies between two
lags rotate from block to block. A coherent sum loses 35 dB on a path half a
lag off the grid, while the power sum loses under 4 dB.

The whole-lag timing offset of each hypothesis is taken out of the products
themselves, by subtracting a lag ramp of ``4 x OFFSET x (k mod 64)`` from the
phase before the multiply. The products that leave the partition on the
return bus are therefore aligned, and the covariance describes the same
channel as the tap profile. Without the ramp a hypothesis 5 lags off would
average to a gain of 0.067 over a PRB pair, 23 dB low.

The top averages the products over each PRB pair (12 comb samples) into one
16-stream vector per hypothesis and PRB pair. The covariance unit adds that
vector's outer product into its subband's upper triangle with four complex
MACs, 34 cycles a vector. Hermitian symmetry is used, because all 256 entries
would take 69,632 cycles a symbol.

Cycle budget
~~~~~~~~~~~~

The figures below are for full band, 8 hypotheses and two lanes. A symbol
period is 50,400 clk_core cycles (35.7 us at 30 kHz subcarrier spacing and
1,413.12 MHz).

.. list-table::
   :header-rows: 1

   * - Work
     - Count
     - clk_core cycles
   * - Ingress, one 128-bit beat a comb sample and stream group
     - 6,528 beats at 983.04 MHz
     - 9,384, overlapped with processing
   * - Correlator, in each partition
     - 4 x 8 x 1,632 products over 2 lanes, the padded half block, the flush
     - 26,112 + 512 + 320
   * - Covariance, 136 upper-triangle entries
     - 8 x 136 vectors x 136 MACs over 4 MACs
     - 36,992
   * - Result drain after an occasion
     - 4,096 tap beats and 2,312 covariance beats at 983.04 MHz
     - 9,212
   * - Symbol period
     -
     - 50,400

The covariance is the bottleneck at 8 hypotheses. Vectors wait in a queue
ahead of the MACs, and the sequencer stalls every partition together by
withholding broadcast steps while the queue lacks room for every vector
already in flight. A symbol therefore takes about 38,500 cycles from its first
accepted beat to its last covariance write, which leaves 24% of the period.
An occasion is 1 to 4 symbols. Results are sent once, after the occasion's
last symbol, and the next occasion is held back until they have left.

Accumulator widths
~~~~~~~~~~~~~~~~~~

The result scale is fixed so that no sum can wrap, and no sum needs
saturation. The IDFT output magnitude is at most 64 x 2^15.5 = 2^21.5, so a
tap power rounded by 2^18 is at most 2^25. An occasion has at most 4 symbols
of 26 blocks, and 104 x 2^25 is below 2^32. A PRB-pair vector element is at
most 24,576 in each part, so a covariance term rounded by 2^9 is below
2^22.2, and 256 vectors a subband (8 pairs, 8 hypotheses, 4 symbols) stay
below 2^31.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Level
     - Macros
     - Organization
   * - Chunk buffer
     - cle_part
     - 2 x fakeram_256x128
     - Ping-pong banks. A row is one comb sample of 4 streams. The ingress
       fills one bank while the lanes read the other
   * - Tap profile
     - cle_part
     - 2 x fakeram_256x128
     - Lane l owns macro l. A row is one lag of 4 streams, a 32-bit power
       each, and 4 hypotheses x 64 lags give 256 rows
   * - Sequence store
     - cle_top
     - 4 x fakeram_256x128
     - Macro h mod 4 holds hypothesis h at rows (h div 4) x 128 +
       k div 16, 16 phases of 8 bits a row, so the two lanes' hypotheses
       2g and 2g+1 lie in different macros and are read in one cycle.
       Written over the register ring while idle
   * - Covariance
     - cle_top
     - 3 x fakeram7_256x256
     - A row is 4 entries of 32-bit I and Q, 34 rows a subband, 17
       subbands. Row r of subband b is in macro r mod 3 at address
       12b + r div 3

That is 16 macros in the partitions and 7 at the top, 23 in all. Each macro
stands behind a wrapper (``cle_sram_256x128``, ``cle_sram_256x256``). The
fakeram models have only a typical view, so every figure that depends on
their timing is an estimate, and sign-off derates them by 10%.

The covariance read-modify-write reads row r of a vector in one cycle and
writes it a fixed distance d later, with d mod 3 = 2, so one macro is read
and another written in the same cycle. A new vector starts either in the
cycle after the previous vector's last read or once all of the previous
vector's writes are done. A gap of 1 to d - 1 cycles is never used, because
it would put a read and a write on one macro.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - cle_part
     - chunk buffer
     - ping-pong write from the sample port, row reads for the lanes
   * - cle_part
     - operand stage
     - registers the broadcast phase and turns it into cos and sin by a
       quarter-wave table
   * - cle_part
     - correlator lane (LANES)
     - complex multiply, rounding, return of products
   * - cle_part
     - IDFT (one a lane)
     - 64-point radix-2^2 single-path delay feedback, 4 interleaved
       streams, output in bit-reversed order
   * - cle_part
     - window extractor
     - bit reversal, residual shift, port windows, tap address
   * - cle_part
     - tap profile
     - tap power, read-modify-write accumulation, drain reads
   * - cle_top
     - ingress
     - s_axis asynchronous FIFO to clk_core
   * - cle_top
     - engine
     - sequencer and dispatch, sequence store, PRB-pair averaging,
       covariance, drain
   * - cle_top
     - egress
     - clk_core to m_axis asynchronous FIFO and output register
   * - cle_top
     - register ring node and core registers
     - ring protocol, PLL registers, handshake to clk_core
   * - cle_top
     - clock and reset
     - bypass mux, test muxes, reset synchronizers, pipelined reset to the
       partitions

Clock gates (``cle_clock_gate``, ICGx1_ASAP7_75t_R with its test enable on
scan_en), synchronizers (``cle_sync``) and clock muxes (``cle_clock_mux``)
stand behind wrappers. ASAP7 has no clock-mux cell, so the clock mux is an
AO22 with an inverted select, kept from optimization. Registers in clk_core
use synchronous reset, because ASAP7's scan flops have no asynchronous reset.
At the top, the registers that load in a small share of cycles run on clock
gates whose enable is their load condition: the PRB-pair averaging's partial
sums and tag entries, each FIFO entry and the ingress port register, the
vector queue's columns and the covariance's current vector (109 gates over
10,322 flops). A gate is open whenever scan_en is high, so every gated flop
shifts on its chain.
The sizing parameter is LANES, 1 or 2. At one lane only hypotheses 0 to 3 are
covered.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func
     - shift
   * - clk_core
     - pin u_pll/CLKOUT, through the bypass mux
     - 707.65 ps
     - not defined
   * - s_axis_aclk
     - port, through its test mux
     - 1017.25 ps
     - not defined
   * - m_axis_aclk
     - port, through its test mux
     - 1017.25 ps
     - not defined
   * - ring_clk
     - port, through its test mux
     - 10 ns
     - not defined
   * - ref_clk
     - port, reaches only the PLL
     - 8138 ps
     - 8138 ps, with LOCK held low
   * - scan_clk
     - port, through all four muxes
     - not defined
     - 10 ns

Inside cle_part the one clock port and clock are both named clk_core, at
707.65 ps in func and 10 ns in shift. All clocks are mutually asynchronous.
Setup uncertainty is 21 ps, which includes the PLL's 8 ps of jitter, and hold
uncertainty is 8 ps, on every clock in both modes. In ``func`` scan_mode is 0.
In ``shift`` scan_mode and scan_en are 1, the PLL is bypassed, and every
domain runs on scan_clk through its own mux, so scan ports and chains share
one clock. Chains are built for each functional domain, so no chain crosses
from one clock tree to another.

Resets
~~~~~~

There are four resets: core_rst_n, s_axis_aresetn, m_axis_aresetn and
ring_rst_n. The core reset is asserted asynchronously by core_rst_n, by loss
of PLL lock outside scan mode, and released synchronized to clk_core, then
pipelined to each partition's rst_n. A reset on either side of an
asynchronous FIFO is passed to the other side through a synchronizer. That
side stops transferring, and both pointers are cleared only once both sides
are in reset, so that no pointer jumps under its reader. The m_axis_aclk
and ring_clk logic takes the core reset through a reset synchronizer that the
core's own one clears, followed by a two-flop synchronizer, so that every flop
of those domains sees it on the same edge and a loss of lock shorter than
their period is still seen. The PLL configuration and enable are ring
registers that only core_rst_n resets. The Interface specification gives each
reset's outcome and minimum length.

Floorplan
---------

The die is a W x H rectangle, W = 1.6 H, less its northeast corner of
0.4 W x 0.45 H, which belongs to the front-end FFT. The corner is blocked for
cells, rows, signal routing and supply on every layer. H is the larger of
what the partitions need at 63% utilization and what the top region needs
for two rows of 84 um macros with their halos. The first estimate is
W = 512 um and H = 320 um. The outline is fixed at RTL freeze.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen, and the outline below is fixed with it. After the freeze
an RTL change needs a reason from a report, a review or a failing test.

The partition's core must hold its synthesized cells (11,260 um2 at the
first synthesis, LANES = 2), the scan flops that replace its 23,250 flops
(0.0729 um2 more each) and its four 16.72 x 84 um SRAMs at 63%::

   (11,260 + 23,250 x 0.0729 + 4 x 16.72 x 84) um2 / 0.63 = 29,481 um2

With W = 1.6 H, each partition takes (0.6 W - 12) / 2 by (H - 12) / 2, less a
1.08 um core margin on each side, which holds 29,481 um2 from H = 367.1 um.
The top region needs two rows of 84 um macros and their halos in 0.55 H,
which is only H = 320 um, so the partitions set the outline. A mirrored copy
lands on the top's M4 and M5 tracks only if twice its side, less one track,
is a whole number of 0.048 um tracks, and its die is snapped to whole sites
and rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Partition outline
     - 170.532 x 177.66 um (core 168.372 x 175.5 um, 62.9% at the first
       synthesis)
   * - Top outline
     - W x H = 588.8 x 368 um less the notch of 235.52 x 165.6 um
   * - Partition block
     - 2 x 170.532 + 12 = 353.06 um wide (0.6 W = 353.28 um) and
       2 x 177.66 + 12 = 367.32 um high
   * - die_area_um2
     - 588.8 x 368 = 216,678 um2 at the top (the bounding rectangle, as
       sign-off reports it), of which 588.8 x 368 - 235.52 x 165.6 =
       177,676 um2 lie outside the notch, and 30,297 um2 a partition

- The four partitions form a 2 x 2 block filling the west part, x < 0.6 W,
  with 12 um channels in a cross between them. They are one master, placed
  as P0 southwest R0, P1 southeast MY, P2 northwest MX and P3 northeast
  R180, so that the clock pin and the bus pins at the master's northeast
  corner all face the centre of the cross.
- The top region is the south strip east of the block, x >= 0.6 W and
  y < 0.55 H, under the notch. Its south row holds the PLL with its 10 um
  keep-out at the southwest corner, with the bypass mux within 30 um of
  CLKOUT, and the three covariance macros east of it. Its north row holds
  the sequence store next to the trunk, in back-to-back pairs with pin
  channels between them.
- The horizontal channel is the trunk. The broadcast, the sample bus, the
  four return buses and the clock run in it and over the partitions on M6
  and M7, with repeaters and pipeline registers in the channels.
- The sequence broadcast takes 4 cycles from store read to operand register
  in every partition: store read, store output register, partition input
  register about 250 um away at the cross, table register, operand register.
  All four partitions are the same distance from the store.
- Macros face their pins (M4, left edge in R0) to the logic that uses them.
  Macros and partitions take R0, MX, MY or R180 and never a quarter turn.

Partitions use M1 to M5 for signals and supply. At the top, signals use M1 to
M7, and supply uses M8 and M9 with via stacks down to the partitions' M5
straps. Over each partition, away from the band along its trunk edge where
the top's signals cross it on M6, the top's M8 straps stand twice as dense
and each crossing takes two stacks, because M6's width rules hold one stack
to 6 cuts. The PLL has a routing blockage on M1 to M7 over its footprint, and
its keep-out is free of cells. VDDA comes from two bumps beside the PLL and
feeds only the PLL.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Static IR at TT, VDD and VSS
     - 2.5% in all, 1.8% at the top and 0.7% in the partition
   * - Static IR, VDDA
     - 2% required, held to the top's 1.8% by sign-off
   * - Clock insertion, u_pll/CLKOUT to every flop and SRAM, any corner
     - 640 ps: mux and root 45 ps, trunk to the partition clock pin 225 ps,
       inside the partition from its corner pin 310 ps, 60 ps left
   * - Setup at SS 0.63 V 100 C with 5% OCV
     - met, and within 5% of the period at trial placement
   * - Hold at SS and FF
     - met
   * - SLVT
     - at most 32% of cells at each level
   * - Channels
     - at most 12 um

The IR limit is shared out between the levels because their drops add. The
partition's own sign-off run is fed only at the points where the top's via
stacks land on its M5 straps, so its 0.7% includes the drop along M5, and
the project's flat check adds the two figures. The SRAMs count 3.5 mW
(256x128) and 5 mW (256x256), and the PLL 3 mW on VDDA.

The clock insertion split first gave the trunk 170 ps and the partition
365 ps, because the partition's clock pin is at a corner and its tree needs
about 138 um to reach the centre before it fans out. The routed partition
takes 270.7 ps at SS, and the trunk took 180.8 ps in Release 1.0 and
222.3 ps in Release 1.1, where the tree builder put three more buffers on the
same route. The split now gives the trunk 225 ps and the partition 310 ps.
The Budget record gives the trunk's stages. The top's own sinks are
balanced to the routed partition's measured latency. The partition port
budgets are in the Budget record.
