Interface specification
=======================

This document gives everything that is seen at the ports and registers of
``cle_top``, and the ports of the hardened partition ``cle_part`` that chip
integration needs. The numeric definition in `Arithmetic`_ is bit-exact: the
reference model in ``model/`` implements it, and every result on the results
port must match it exactly.

Top-level ports
---------------

Every input is driven by BUFx4_ASAP7_75t_R and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ref_clk
     - in
     - 1
     -
     - PLL reference, 122.88 MHz (8138 ps)
   * - core_rst_n
     - in
     - 1
     - async
     - Core reset, active low, asynchronous assertion
   * - s_axis_aclk
     - in
     - 1
     -
     - Sample ingress clock, 983.04 MHz (1017.25 ps)
   * - s_axis_aresetn
     - in
     - 1
     - s_axis_aclk
     - Ingress reset, active low, sampled on the clock
   * - s_axis_tdata
     - in
     - 128
     - s_axis_aclk
     - One comb sample of one stream group (see `Sample ingress`_)
   * - s_axis_tvalid, s_axis_tuser, s_axis_tlast
     - in
     - 1 each
     - s_axis_aclk
     - Beat valid, first beat of a symbol, last beat of a symbol
   * - s_axis_tready
     - out
     - 1
     - s_axis_aclk
     - Beat accepted when tvalid and tready are both high
   * - m_axis_aclk
     - in
     - 1
     -
     - Results clock, 983.04 MHz (1017.25 ps)
   * - m_axis_aresetn
     - in
     - 1
     - m_axis_aclk
     - Results reset, active low, sampled on the clock
   * - m_axis_tdata
     - out
     - 64
     - m_axis_aclk
     - One result word (see `Results`_)
   * - m_axis_tvalid, m_axis_tuser, m_axis_tlast
     - out
     - 1 each
     - m_axis_aclk
     - Beat valid, first beat of a record, last beat of a record
   * - m_axis_tready
     - in
     - 1
     - m_axis_aclk
     - Receiver ready
   * - ring_clk
     - in
     - 1
     -
     - Register ring clock, 100 MHz
   * - ring_rst_n
     - in
     - 1
     - ring_clk
     - Ring node reset, active low, sampled on the clock
   * - ring_in_valid, ring_in_data
     - in
     - 1, 16
     - ring_clk
     - Ring words from the previous node
   * - ring_out_valid, ring_out_data
     - out
     - 1, 16
     - ring_clk
     - Ring words to the next node
   * - scan_clk
     - in
     - 1
     -
     - Scan shift clock, 100 MHz
   * - scan_mode
     - in
     - 1
     - static
     - 0 in functional operation. 1 selects scan_clk for every domain and
       holds the PLL disabled
   * - scan_en
     - in
     - 1
     - scan_clk
     - Scan shift enable
   * - scan_in, scan_out
     - in, out
     - 20 each
     - scan_clk
     - Scan chains. Chains 0 to 15 are the partitions' (partition p has
       chains 4p to 4p+3), chain 16 is the top's clk_core logic, 17 the
       s_axis logic, 18 the m_axis logic and 19 the ring logic, each of
       17 to 19 followed by clk_core logic

The supplies are VDD, VSS and VDDA. VDDA feeds only the PLL.

Sample ingress
--------------

A symbol arrives as ``4 x N`` beats, where N is the number of comb samples a
stream, ``N = 96 x SUBBANDS`` (1,632 at full band). Beat i carries comb sample
``i div 4`` of stream group ``i mod 4``, which is streams ``4g`` to ``4g+3``.
The order is fixed because a free interleave could let one group fill both of
its banks and block the stream for the others.

.. list-table::
   :header-rows: 1

   * - tdata bits
     - Content
   * - 32j+15 : 32j
     - I of stream 4g+j, two's complement
   * - 32j+31 : 32j+16
     - Q of stream 4g+j, two's complement

s_axis_tuser is 1 on the first beat of every symbol and s_axis_tlast is 1 on
its last beat (beat 4N-1). An occasion is ``SYMBOLS`` consecutive symbols.
The estimator starts an occasion at a beat with tuser = 1 while it is idle and
HOLD is 0.

Beats are accepted into a 16-entry FIFO. s_axis_tready is low when the FIFO is
full, and the FIFO stops draining while both chunk-buffer banks hold samples
that are not yet processed, while HOLD is 1 and no occasion is running, and
from the last beat of an occasion until its results have been sent. A sender
that keeps tvalid high is therefore held to the processing rate.

Malformed streams are handled as follows, and each case sets STATUS.FRAME_ERROR.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Beat with tuser = 0 while no occasion is running
     - Discarded
   * - Beat with tuser = 0 where a symbol of a running occasion must start
     - Discarded
   * - tuser = 1 inside a symbol
     - Taken as data at its position
   * - tlast = 1 before beat 4N-1, or tlast = 0 on beat 4N-1
     - Ignored. The symbol always ends after beat 4N-1

Results
-------

After the last symbol of an occasion, the estimator sends one record. tuser
is 1 on its first beat and tlast on its last. Tap beats come first, then
covariance beats. m_axis follows AXI4-Stream: tvalid, tdata, tuser and tlast
hold until tready is high.

Tap beats run over stream group g = 0..3, hypothesis h = 0..H-1, port q =
0..3, tap t = 0..15 and stream pair u = 0..1, with u the fastest. H is 8 at
LANES = 2 and 4 at LANES = 1, so there are 4,096 or 2,048 tap beats. A tap
beat holds the tap power of stream ``4g+2u`` in bits 31:0 and of stream
``4g+2u+1`` in bits 63:32, unsigned.

Covariance beats run over subband b = 0..SUBBANDS-1 and upper-triangle entry
e = 0..135, with e the fastest. Entry e is the pair (r, c) with r <= c in
row-major order: (0,0), (0,1) .. (0,15), (1,1) .. (15,15). A covariance beat
holds the real part in bits 31:0 and the imaginary part in bits 63:32, two's
complement. At full band there are 2,312 covariance beats.

A receiver that has seen part of a record and then sees tuser = 1 must
discard the unfinished record. That happens only after a reset (see
`Resets`_).

Arithmetic
----------

All arithmetic is on two's-complement integers. ``floor`` rounds toward minus
infinity (an arithmetic right shift), and ``sat16`` limits a value to
-32768..32767.

Phase table
   A phase is 8 bits, in units of 2 pi / 256. ``C(p) = round(32767 cos(2 pi
   p/256))`` and ``S(p) = round(32767 sin(2 pi p/256))``. No value is a tie.
   The hardware stores a quarter wave ``Q(i) = S(i)`` for i = 0..64 and
   forms C and S by quadrant.

Products
   Hypothesis h at comb sample k (0..N-1 within the symbol) has the stored
   phase ``X[h][k]``, its timing offset ``O[h]`` (HYP_h.OFFSET, lags) and the
   effective phase ``p = (X[h][k] - 4 O[h] (k mod 64)) mod 256``. The product
   of sample Y of stream s is
   ``P.i = sat16(floor((Y.i C(p) + Y.q S(p) + 2^14) / 2^15))`` and
   ``P.q = sat16(floor((Y.q C(p) - Y.i S(p) + 2^14) / 2^15))``,
   which is Y times the conjugate of the phase, with the hypothesis's whole-lag
   offset removed. A path delayed by O[h] lags therefore has a constant product.

Blocks
   The samples of a symbol are cut into chunks of 256 and chunks into blocks
   of 64. The last block of a symbol is padded to 64 products with zeros. A
   block's 64 products (padding included) pass through one 64-point IDFT.

IDFT
   ``X[n] = sum over k of P[k] e^(+j 2 pi n k / 64)``, computed as follows,
   exactly. Start with x = the 64 products in order. For block size M = 64,
   16 and 4 in turn, with Q = M/4, and for every block of M elements:

   1. For i = 0..M/2-1: ``(x[i], x[i+M/2]) = (x[i] + x[i+M/2], x[i] - x[i+M/2])``.
   2. In each half (base 0 and M/2), for i = 0..Q-1, with b = x[base+i+Q]
      multiplied by +j in the second half only:
      ``(x[base+i], x[base+i+Q]) = (x[base+i] + b, x[base+i] - b)``.
   3. For M = 64 and 16, multiply element ``Q p + n`` (p = 0..3, n = 0..Q-1)
      by the phase ``(256/M) n k2 mod 256``, with k2 = 0, 2, 1, 3 for p = 0,
      1, 2, 3, using (C, S) of the phase table:
      ``re = floor((a C - b S + 2^14) / 2^15)``,
      ``im = floor((a S + b C + 2^14) / 2^15)``, for the element a + jb.
      A phase of 0 is multiplied as well.

   Element m of the result is ``X[bitrev6(m)]``. Each butterfly adds one bit
   and each twiddle one, so the output fits 24 bits. No value is saturated.

Window extraction
   Lag n of hypothesis h is moved to ``m = (n - SHIFT[h]) mod 64``, where
   SHIFT is the residual cyclic shift (HYP_h.SHIFT). m is port ``m div 16``,
   tap ``m mod 16``.

Tap power
   ``w = floor((X.i^2 + X.q^2 + 2^17) / 2^18)``. The tap profile is the sum of
   w over every block of every symbol of the occasion, in 32 bits. ``|X|``
   is at most 2^21.5, so w is at most 2^25 and 104 blocks (4 symbols of 26)
   stay below 2^32: the sum never wraps.

PRB-pair vectors
   A PRB pair is 12 consecutive comb samples, pair j = k div 12. For each
   hypothesis h and stream s, ``S = sum of P over the pair`` and
   ``v[s] = floor((S + 8) / 16)``, which fits 16 bits. The 16 values form
   the vector of (h, j). Padding does not enter any vector.

Covariance
   Subband b holds pairs 8b to 8b+7. Entry (r, c) of subband b is the sum,
   over every hypothesis, pair of the subband and symbol of the occasion, of
   ``re = floor((v[r].i v[c].i + v[r].q v[c].q + 2^8) / 2^9)`` and
   ``im = floor((v[r].q v[c].i - v[r].i v[c].q + 2^8) / 2^9)``, that is
   v[r] times the conjugate of v[c]. Each term is below 2^22.2 and a subband
   takes at most 256 vectors, so the 32-bit sums never wrap.

Register ring
-------------

The ring carries frames of three words on three consecutive cycles with
ring_in_valid high: a header, an address and a data word. A gap in valid
restarts the word count, so the next valid word is a header.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 15
     - WRITE (1) or read (0)
   * - 14:12
     - STATUS, 0 when the frame is sent, filled in by the node that serves it
   * - 11:8
     - NODE, 1 for this estimator
   * - 7:0
     - TAG, passed unchanged

Every word leaves the node exactly 8 ring_clk cycles after it entered, with
ring_out_valid, so the node is an 8-cycle delay for all traffic. A frame for
another node leaves unchanged, and so does a fragment (fewer than three words
before a gap). A frame for node 1 leaves with STATUS set and,
for a read that is served, the data word replaced by the register value.

.. list-table::
   :header-rows: 1

   * - STATUS
     - Name
     - Meaning
   * - 1
     - DONE
     - Served
   * - 2
     - BUSY
     - Refused without effect: an occasion is running
   * - 3
     - DOWN
     - Refused without effect: the core is in reset or its clock is stopped
   * - 4
     - LOCKED
     - Refused without effect: PLL_MULT written while PLL_CTRL.EN is 1
   * - 5
     - ERROR
     - Refused without effect: no such register, wrong direction, or a value
       out of range (PLL_MULT, OCCASION.SUBBANDS)
   * - 6
     - INCOMPLETE
     - A core reset came during the access. A store row may or may not have
       been written, and a register was reset anyway
   * - 7
     - NODE_BUSY
     - Refused without effect: the previous core access had not finished

Where ERROR and BUSY both apply, the frame gets ERROR.

The node takes a core reset through a two-flop synchronizer on ring_clk.
Count ring_clk edges from the edge that takes a core frame's data word (edge
0, as in `Multiplier range`_). A core reset asserted before edge -2 gives
DOWN, and one asserted from edge -2 up to edge 3 gives INCOMPLETE. From edge 3
on the access has finished, and the frame keeps the access's own status.
When the synchronizer's first stage resolves late, each bound is one edge
earlier: a reset between edges -3 and -2 can give INCOMPLETE instead of DOWN,
and one between edges 2 and 3 the access's own status instead of INCOMPLETE.

A core access (a core register, or the eighth word of a store row) finishes
within the node's 8-cycle delay at every clk_core that PLL_MULT accepts (see
`Multiplier range`_), so in functional operation it gets INCOMPLETE only
when a core reset comes during it. Frames that need the core must start at
least 8 cycles apart, or the later one gets NODE_BUSY. A frame that goes to
the core counts, whatever its status. One refused with DOWN or NODE_BUSY does
not. Store words 0 to 6 of a row and the PLL registers do not use the core, so
those frames can follow each other without a gap.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - VERSION
     - R
     - 0x0300 + LANES
     - 15:8 version 3, 3:0 number of lanes (LANES). 0x0302 at LANES = 2
   * - 0x0001
     - PLL_CTRL
     - RW
     - 0 (core_rst_n only)
     - 0 EN. The PLL runs while EN is 1 and scan_mode is 0
   * - 0x0002
     - PLL_MULT
     - RW, LOCKED while EN = 1, ERROR out of range
     - 0x800B (core_rst_n only)
     - 6:0 integer and 15:8 fraction (1/256) of the multiplier, 11.5 at
       reset. Accepted from 3.0 to 11.5 (0x0003 to 0x800B), a clk_core of
       368.64 to 1,413.12 MHz. Bit 7 is reserved
   * - 0x0003
     - PLL_STATUS
     - R
     -
     - 0 LOCK, 1 CORE_UP (core out of reset)
   * - 0x0010
     - CTRL
     - RW
     - 0
     - 0 HOLD: no new occasion starts while it is 1
   * - 0x0011
     - OCCASION
     - RW, writes BUSY while running
     - 0x1100
     - 1:0 SYMBOLS-1, 12:8 SUBBANDS (1 to 17, else ERROR)
   * - 0x0012
     - STATUS
     - R
     - 0
     - 0 BUSY (occasion running), 1 FRAME_ERROR, 2 ABORTED, 3 RESULT_LOST.
       Bits 1 to 3 are sticky
   * - 0x0013
     - CLEAR
     - W
     -
     - Any write clears the sticky bits of STATUS
   * - 0x0014
     - RECORDS
     - R
     - 0
     - 15:0 records sent in full since the core reset, wrapping from
       65,535 to 0
   * - 0x0020 + h
     - HYP_h, h = 0..7
     - RW, writes BUSY while running
     - 0
     - 5:0 OFFSET (whole lags), 13:8 SHIFT (residual cyclic shift)
   * - 0x2000 to 0x3FFF
     - STORE
     - W, BUSY while running
     - not reset
     - Address bits 12:10 hypothesis h, 9:0 word w. Bits 7:0 are the phase
       of comb sample 2w, bits 15:8 that of 2w+1

Registers marked with core_rst_n are in the ring_clk domain and are reset only
by core_rst_n. While core_rst_n holds them, and for the two ring_clk cycles
of the node's reset synchronizer after it is released, a write to PLL_CTRL
or PLL_MULT is not applied, although its status follows the register's own
rules (DONE, ERROR or LOCKED). Software must not write them then. The others are in clk_core and are reset by the core reset.
VERSION and PLL_STATUS are answered by the node and are served while the core
is down. Other addresses, reads of CLEAR and STORE and writes to R registers
give ERROR. The node gives this ERROR itself, with the core up or down, and
the frame does not count for the 8-cycle spacing. Reserved bits read 0 and
are ignored on writes.

The store is written one row of 16 phases at a time. The node collects the
words of a row, and the write of word w with ``w mod 8 = 7`` writes the row
from the last words written to its other seven positions. That frame's
STATUS is the outcome for the whole row. Words 0 to 6 get DONE, or BUSY or
DOWN when the core could not take the row at that moment. After a ring or
core reset, write all eight words of a row again.

An occasion is running (STATUS.BUSY) from its first accepted beat until its
record is counted in RECORDS (see `Record count`_), or until it is aborted or
its record is cut short.

Multiplier range
~~~~~~~~~~~~~~~~

PLL_MULT gives the multiplier ``M = int + frac/256`` from its integer part
(bits 6:0) and fraction (bits 15:8), and clk_core is M times ref_clk. A
write is served when 3.0 <= M <= 11.5, that is from 0x0003 (368.64 MHz,
2,713 ps) to 0x800B (1,413.12 MHz, 707.65 ps). Any other value, 0 among
them, gives ERROR, and PLL_MULT keeps its value, so the next EN = 1 locks at
the multiplier it had. Bit 7 takes no part in the multiplier or in the
check. It is ignored on writes and reads 0, so 0x808B is served as 11.5.
While EN is 1 every write gives LOCKED, whether or not the value is in
range.

The upper bound is the clk_core at which the design is signed off. The lower
bound keeps every core access within the node's wait. The node raises
acc_req on the ring_clk edge that takes the frame's data word (edge 0 below),
and the header leaves on edge 5 with the status that the node holds just
before that edge. Each side takes the other's handshake through a two-flop
synchronizer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - ring_clk 0
     - acc_req rises
   * - clk_core 1
     - The core's synchronizer takes acc_req, on the first clk_core edge
       after ring_clk 0
   * - clk_core 2
     - req_seen rises
   * - clk_core 3
     - The access runs (run is set)
   * - clk_core 4
     - acc_ack rises with acc_status and acc_rdata
   * - ring_clk 2
     - The node's synchronizer takes acc_ack, at the latest
   * - ring_clk 3
     - ack_seen rises
   * - ring_clk 4
     - The node stores the result (result_valid)
   * - ring_clk 5
     - The header leaves with core_header[6] and the core's status

A synchronizer whose first flop goes metastable may resolve to the old value
and take the bit one edge later. A clk_core edge up to one resolution window
w after acc_req changes can therefore miss it, and acc_ack must rise at least
w before ring_clk 2. The access finishes in time when::

    4 T_core + 2 w < 2 T_ring = 20,000 ps   (ring_clk at 100 MHz)

With w = 0 the slowest clk_core period is 5,000 ps (200 MHz, M = 1.63).
With the 300 ps window of the unit tests' synchronizer model it is
4,850 ps. The fall of acc_ack must also be seen before a frame that follows
8 cycles later, which allows three clk_core periods in the same two ring_clk
cycles, so that limit is looser.

At M = 3.0 (2,713 ps) the access takes at most 4 x 2,713 + 600 = 11,452 ps
of the 20,000 ps, a margin of 8,548 ps (0.85 ring_clk cycles). The period
is 2,137 ps below the 4,850 ps limit, and the clk_core frequency is 1.79
times the slowest one that finishes. The unit tests' record-count race bench
agrees: with the late-resolving model every run at 4,850 ps and below
passed and every run at 4,860 ps got INCOMPLETE, and with the plain
synchronizers the first INCOMPLETE came at 5,000 ps (run record ECO 2
multiplier range). A ring_clk faster than 100 MHz shortens the wait in
proportion.

Record count
~~~~~~~~~~~~

RECORDS counts the records whose last beat (tlast = 1) has been accepted on
m_axis, that is, sampled with m_axis_tvalid, m_axis_tready and
m_axis_aresetn high. Each such beat flips a toggle in the m_axis_aclk
domain, which reaches clk_core through a two-flop synchronizer. Count the
clk_core edges from the first one after the accepting m_axis_aclk edge:
RECORDS holds the new count from the fourth of them, or from the fifth when
the synchronizer's first stage resolves late. Records are at least 2,048
beats long, so every toggle is seen on its own. A read that the core serves in the cycle in which RECORDS
changes returns the value before the change, and a later read returns the
new value. The count wraps from 65,535 to 0, so you can read it at any
interval shorter than 65,536 records and take differences modulo 2^16.

A record that is cut short never has its last beat accepted and is not
counted. This covers an aborted occasion, of which nothing is sent, and a
record cut by m_axis_aresetn or by the core reset. Each reset alone acts on
RECORDS as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - RECORDS
   * - core_rst_n, or loss of PLL lock
     - Returns to 0. Reads give DOWN until the core is up, and the first
       read after that returns 0. A last beat that is accepted on m_axis
       while the core is in reset, or before the results FIFO's hand-over
       that follows has ended, is not counted. A beat on offer at m_axis
       stays on offer over a core reset, as AXI4-Stream requires, so a last
       beat that was on offer at the reset and is accepted after the
       hand-over counts as one record, and the first read can then return 1.
       One accepted within about five clk_core cycles of the end of the
       hand-over may or may not be counted, but never twice
   * - s_axis_aresetn
     - Keeps its value. An aborted occasion sends nothing and is not
       counted. An occasion whose input was complete is sent and counted
   * - m_axis_aresetn
     - Keeps its value. The record being sent is cut short and not counted,
       and STATUS.RESULT_LOST is set. A last beat on offer with tready high
       on the edge that first samples m_axis_aresetn low is not accepted, so
       its record is cut short and not counted. A record whose last beat was
       accepted before m_axis_aresetn fell is counted, and RESULT_LOST stays
       clear.
       That holds while clk_core is the PLL's 1,413.12 MHz: with a clk_core
       period longer than about two m_axis_aclk periods, such a record can
       be dropped. A last beat accepted during the results FIFO's hand-over
       is not counted, but none can be, since m_axis_tvalid is low from the
       reset until the hand-over ends
   * - ring_rst_n
     - Keeps its value. A read that the node had started may be lost

A write to RECORDS gives ERROR whether or not the core is up, since the
node answers it without the core.

Software tells this design from one without RECORDS by VERSION bits 15:8,
which read 1 in that design. Address 0x0014 gives ERROR there, as any unused
address does.

Requests that can meet
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Store, OCCASION or HYP_h write while an occasion runs
     - BUSY, no effect. Set HOLD, wait for BUSY to clear, load, clear HOLD
   * - CTRL or CLEAR write while an occasion runs
     - Served
   * - PLL_MULT write while EN = 1
     - LOCKED, no effect, also for a value out of range. Clear EN first, so
       the PLL configuration is static whenever the PLL is locked
   * - PLL_MULT write below 3.0 or above 11.5 while EN = 0
     - ERROR, no effect
   * - Core access while clk_core is stopped or the core is in reset
     - DOWN, no effect. The PLL registers are served
   * - A frame needing the core while the previous core access runs
     - NODE_BUSY, no effect
   * - A new occasion while a record is being sent
     - Its beats wait behind s_axis_tready until the record is counted
   * - Ingress while both banks hold unprocessed samples
     - s_axis_tready falls once the FIFO is full
   * - m_axis_tready low
     - The record pauses, then the core, then the ingress

Clocks, power-up and PLL
------------------------

clk_core is the PLL output, 1,413.12 MHz (ref_clk times 11.5). After power-up
the PLL is disabled and clk_core is stopped. Firmware writes PLL_MULT if
needed, within 3.0 to 11.5, then PLL_CTRL.EN = 1, and waits for
PLL_STATUS.CORE_UP.

Software tells this design from Release 2.1 and 2.0 by VERSION bits 15:8,
which read 3 here and 2 there. Those releases serve a PLL_MULT write of any
value. The core reset
is released, synchronized to clk_core, once core_rst_n is high and the PLL is
locked. Loss of lock asserts the core reset. In scan mode the core reset
follows core_rst_n alone.

Resets
------

Each reset acts on its own domain. The minimum length is the time that the
reset must stay asserted for the outcome below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Outcome when asserted alone
   * - core_rst_n
     - 40 ns
     - The core logic and partitions return to idle, and any occasion is
       lost. PLL_CTRL and PLL_MULT return to reset values, so the PLL stops
       until firmware enables it again. s_axis_tready falls within 3
       s_axis_aclk cycles and stays low until the core is up. Beats taken
       in those cycles are dropped. m_axis can still offer a new result
       beat on the first two m_axis_aclk edges after the assertion (three
       when the synchronizer's first stage resolves late), and none after.
       A beat on offer stays until accepted, and then no further beat of
       that record is sent. A core access in progress gets DOWN or
       INCOMPLETE as `Register ring`_ gives it in ring_clk edges
   * - Loss of PLL lock
     - none
     - The core reset is asserted with the same outcome as core_rst_n, but
       PLL_CTRL and PLL_MULT keep their values. The PLL stays enabled, and
       the core reset is released once the PLL has locked again
   * - s_axis_aresetn
     - 4 s_axis_aclk cycles
     - The ingress FIFO is emptied, and s_axis_tready is low until both
       sides of the FIFO are out of reset. An occasion's input is complete
       once its last beat has left the ingress FIFO. If an occasion's input
       is incomplete, the occasion is aborted: nothing of it is sent,
       STATUS.ABORTED is set, and the next beat with tuser = 1 starts a new
       occasion. An occasion whose input was complete is finished and sent
   * - m_axis_aresetn
     - 4 m_axis_aclk cycles
     - The results FIFO and the m_axis outputs are cleared. A record is
       being sent from the start of its drain, after the occasion's last
       symbol has been processed, until its last beat is counted in
       RECORDS. If a record is being sent, its remaining
       beats are dropped and STATUS.RESULT_LOST is set. The estimator is
       then idle
   * - ring_rst_n
     - 4 ring_clk cycles
     - Frames inside the node are lost. A core access it had started may or
       may not take effect. Core registers, the store and the PLL registers
       keep their values. A core frame is served from ring_clk edge 2 after
       the release, the first edge that can take its data word, whether or
       not the reset cut a core access. Edge 0 is the first edge that
       samples ring_rst_n high

No port accepts a transfer while the logic behind it is in reset.

Partition ports
---------------

``cle_part`` has one clock, clk_core, and no flow control. Every input and
output is registered next to its pin. All four partitions get the same ``seq_``
and ``cfg_`` inputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - clk_core, rst_n
     - in
     - 1 each
     - Clock, and reset (active low). ret_valid and ret_tap clear on the
       first clk_core edge after rst_n falls, and ret_data is not reset. The
       reset is released on clk_core two edges after rst_n rises
   * - smp_valid, smp_addr, smp_data
     - in
     - 1, 9, 128
     - Chunk-buffer write: addr 8 is the bank, 7:0 the row (comb sample in
       the chunk), data as an s_axis beat. A write never goes to the bank
       that a stream-0 sample step of the same cycle reads
   * - seq_valid
     - in
     - 1
     - A step this cycle
   * - seq_kind
     - in
     - 2
     - 0 sample, 1 pad, 2 flush, 3 drain
   * - seq_bank, seq_row, seq_stream
     - in
     - 1, 8, 2
     - Sample steps: bank and row to read, stream s. The row is read on
       stream 0. Row bits 5:0 are the index in the block for sample, pad and
       flush steps. Sample and pad steps give index 0 to 63 of a block, each
       with streams 0 to 3 in order (gaps allowed). Flush step f (0 to 319)
       gives index (f div 4) mod 64 and stream f mod 4. Its group and first
       are ignored. Drain steps: row is the tap-profile row,
       64 x (h div 2) + 16 q + t at LANES = 2, or 64 h + 16 q + t at
       LANES = 1, for hypothesis h, port q and tap t, with seq_lane = h mod 2
       (0 at LANES = 1)
   * - seq_group, seq_first
     - in
     - 2, 1
     - Hypothesis group g, and first block of the occasion for g (the tap
       profile is written, not added)
   * - seq_phase0, seq_phase1
     - in
     - 8 each
     - Effective phase for lane 0 and lane 1
   * - seq_lane, seq_half
     - in
     - 1 each
     - Drain steps: tap-profile macro and stream pair
   * - cfg_shift
     - in
     - 48
     - SHIFT of hypothesis h in bits 6h+5:6h
   * - ret_valid
     - out
     - 2
     - Product of lane l valid (sample steps only)
   * - ret_tap
     - out
     - 1
     - ret_data holds two taps (drain steps)
   * - ret_data
     - out
     - 64
     - Products: lane l in bits 32l+31:32l, Q high. Taps: stream 2u in 31:0
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 4, 4
     - Scan

Lane l computes hypothesis ``2g + l`` at LANES = 2, and lane 0 computes g at
LANES = 1. Products and taps leave in the order of their steps, a fixed
number of cycles later.

PLL
---

``cle_pll`` is a black box of 40 x 40 um.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Function
   * - REFCLK
     - in
     - Reference clock
   * - EN
     - in
     - Enable. Low stops CLKOUT and clears LOCK
   * - MULT_INT[6:0], MULT_FRAC[7:0]
     - in
     - Multiplier, held static while EN is high
   * - CLKOUT
     - out
     - Output clock, REFCLK times (MULT_INT + MULT_FRAC/256)
   * - LOCK
     - out
     - High once CLKOUT is stable
   * - VDDA, VSS
     - supply
     - Analog supply (core voltage, 3 mW) and ground
