Design review
=============

The plan was reviewed against the requirements before design work started,
by readers who had no part in it. Each finding below was worked through a
concrete case, and the plan was corrected. The last column names the test or
run that shows the fix. A second reading of the plan added the findings
numbered S1 to S6. A reading of the clock-gate plan of Release 2.0 (Power
recovery at the top, Plan) added G1 and G2, which stay open until their tests
pass. A reading of the spare-cell plan of Release 2.1 (Spare cells, Plan)
added P1 to P6, worked on the spare stage's trial output on Release 2.0's
global placement. A reading of ECO 2's plan (ECO 2: PLL_MULT
range check, Plan) added E1 to E3, worked on the ECO's routed result in the
development build, and the reading of the RTL for the bench patch added E4.
A reading of Release 2.2 against the Interface specification added F1 to F3,
and the work on ECO 3 (ECO 3: last beats and core reset) added F4 to F6.
Release 2.3's first release run added F7.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With a read-to-write distance of 2, a vector that reads row 33 of
       macro 0 in cycle T, followed by a vector that reads row 0 of macro 0
       in T+2, meets the write of row 33 there. Gaps of 1 or 4 cycles
       collide for any distance of 2 modulo 3
     - high
     - A vector starts in the cycle after the previous vector's last read or
       once all of its writes are done
     - Covariance unit bench with gaps of 1, 4 and 6 cycles, every entry
       against the formula, and the assertion in the covariance unit
   * - R2
     - A path half a lag off the grid rotates from block to block, so a
       coherent sum over 25.5 blocks is 35 dB low and the interferer is
       reported absent
     - high
     - Tap power (I squared plus Q squared) is accumulated. Whole-lag offsets
       are removed before the IDFT
     - Bench run ``halflag``, bit-exact, with the half-lag tap power within
       4 dB of the on-grid one, and the model test of the same claim
   * - R3
     - A partial last block misaligns a streaming IDFT, and the last block
       of an occasion stays in the delay lines and is added to the next one
     - medium
     - Padding to whole blocks with zero products, flush before the drain,
       valid bits on products and IDFT outputs
     - Bench runs ``b2b`` (two one-symbol occasions back to back) and
       ``multi`` (a partial-band symbol)
   * - R4
     - A ring reset alone returns the PLL configuration to reset values
       while the PLL is locked
     - high
     - Only core_rst_n resets the PLL registers. PLL_MULT writes are refused
       while the PLL is enabled, scan_mode holds it disabled, and loss of
       lock asserts the core reset
     - Bench run with ring_rst_n alone in mid-traffic and an assertion that
       no PLL pin changes while LOCK is high, and a loss-of-lock run
   * - R5
     - Resetting one side of an asynchronous FIFO moves its Gray pointer by
       several bits at once, so the reader can see a phantom entry
     - medium
     - The reset is passed to the other side, which stops. Both pointers
       clear only once both sides are in reset, and the dispatch count
       restarts at each symbol's first beat
     - Bench runs with each reset asserted in every cycle around a pointer
       update, the stream after it against the model
   * - R6
     - In shift, the port clocks kept their own ports while the scan ports
       were timed on scan_clk, so chain ends were cross-clock paths and
       shift hold was never checked
     - medium
     - Each port clock has its own test mux, and every domain runs on
       scan_clk in shift
     - Sign-off timing in the shift mode, and the scan shift simulation
   * - R7
     - The kit has no clock-mux cell for the bypass
     - low
     - The clock mux wrapper is an AO22 with an inverted select, kept from
       optimization
     - Bypass-mux distance check and insertion-delay measurement
   * - R8
     - At W = 480 um and H = 300 um the top region cannot hold its seven
       macros in two rows of 84 um macros with halos
     - high
     - H is the larger of the partitions' need and the top region's need,
       first W = 512 um and H = 320 um
     - Floorplan check on the placed top
   * - R9
     - The partition's corner clock pin needs about 370 ps of tree against
       280 ps budgeted
     - medium
     - Split 45 / 170 / 365 ps with 60 ps left, and the top's sinks balanced
       to the routed partition's latency
     - Insertion-delay script on the flat extracted layout at every corner
   * - R10
     - Mirrored partitions turn their macros into MX and R180, which an
       R0-or-MY rule fails
     - medium
     - Macros and partitions take R0, MX, MY or R180, never a quarter turn,
       and mirrored partitions sit on the routing tracks
     - Floorplan check on orientations and pin tracks
   * - R11
     - Neither level counts the drop along the partitions' M5 straps, so
       both can pass while the flat drop exceeds 2.5%
     - medium
     - The partition's IR run is fed where the top's via stacks land, and
       the project's flat IR sum adds both levels
     - Partition sign-off IR run with those feed points, flat IR sum
   * - S1
     - Products reach the PRB-pair averaging before any timing-offset
       correction. At an offset of 5 lags the pair average has a gain of
       0.067 and the covariance is 23 dB low, and a model written from the
       plan agrees with the wrong hardware
     - high
     - The offset is removed by a lag ramp on the phase before the multiply,
       so both the tap profile and the covariance see aligned products. The
       window extractor keeps only a residual cyclic shift
     - Bench run ``offset`` (offsets of 5 and 16 lags) and the model test
       that the covariance is within 1 dB of an aligned path
   * - S2
     - An s_axis reset alone in the middle of a two-symbol occasion left the
       symbol count and sums in place, so the next occasion's first symbol
       was taken as the old one's second
     - high
     - An s_axis reset aborts an occasion whose input is incomplete: nothing
       is sent, STATUS.ABORTED is set, and the next symbol start begins a
       new occasion
     - Bench reset run with s_axis_aresetn alone mid-occasion, then an
       occasion checked against the model
   * - S3
     - Ring accesses to the core had no outcome while clk_core was stopped
       or an occasion was running, so a store load could hang the ring or
       be silently incomplete
     - high
     - Every access ends with a status (DONE, BUSY, DOWN, LOCKED, ERROR,
       INCOMPLETE, NODE_BUSY). PLL registers are served without the core,
       and CTRL.HOLD keeps new occasions out during an update
     - Bench ring run that provokes every status code
   * - S4
     - 32-bit sums wrapped at ordinary levels: a half-scale matched path in a
       4-symbol occasion wraps the covariance diagonal to 0
     - high
     - The result scale rounds 18 bits off each tap power and 9 bits off each
       covariance term, which bounds every sum below its width
     - Bench run ``fullscale`` and the model's bound tests
   * - S5
     - A core reset withdrew m_axis_tvalid before the beat was accepted
     - medium
     - The m_axis output register is reset only by m_axis_aresetn and holds
       an offered beat until accepted. A receiver discards an unfinished
       record at the next tuser
     - Bench reset run with core_rst_n alone while m_axis_tready is low
   * - S6
     - In scan mode, loss of lock held the core in reset, so capture could
       not test the top's core logic
     - medium
     - The core reset term is core_rst_n and (lock or scan_mode)
     - Scan simulation with a capture cycle
   * - G1
     - Both shift constraint sets of the top, for sign-off and for the
       routed repair, hold scan_en at 1, and the timer passes no clock edge
       through an ICG whose SE is held at 1. The plan gates 10,312 of the
       top's 14,979 flops, and each of them is then unclocked in shift, with
       every chain link into and out of it. The top's one shift hold miss of its
       first whole run, scan_in[16] to u_egress.memory[7][37]/SI at -3.3 ps
       at FF, ends on such a flop, and 2,210 of chain 17's 2,241 flops are
       gated. In the timer, one SDFHx1 behind an ICGx1 has no path to or
       from it with scan_en held at 1, and its SI hold is reported with
       scan_en free
     - high
     - Both top shift constraint files hold at 1 only the scan flops' SE
       pins, the partitions' included where their netlists are read, and
       leave every gate's SE free, so every gated flop keeps scan_clk. The Budget record no longer says
       that the top has no clock gate of its own
     - Shift timing of the top and flat shift timing at SS and FF, with no
       register of the top unclocked in shift and the chain links into
       u_egress.memory and u_ingress.hold_data reported
   * - G2
     - The plan balances the four top chains across clock domains with
       lockup latches. The stitch builds one chain a clock from its chain
       map and places no latch, and the chain tracer of the scan shift check
       follows only buffers, inverters and scan inputs. Two scan flops on
       two clocks joined by a DLLx1 latch fail the tracer, which reports that
       the chain reaches nothing after the first flop. The specification
       (Clocks and modes), the Interface specification's scan ports and the
       Integration notes (Scan) each give a chain one domain, sign-off's
       crossing list names scan links only into the partitions and to
       scan_out, and the plan names neither the latch's clock nor its level
     - medium
     - Each balanced chain holds its port domain's flops and then
       clk_core's, with one boundary, so the link joins two clocks that the
       functional constraints already bound. The lockup latch is a DLLx1 on
       the launching segment's clock after that domain's mux, transparent
       while the clock is low. The stitch takes two clocks a chain and places
       the latch, the tracer passes a latch without counting or inverting
       it, sign-off's crossing list names the latches, and the three
       documents give the new chains. The scan check's capture flops stay on
       chain 16
     - Scan shift check on the rebuilt top with every chain traced and
       shifted, a tracer self-test with a latch, shift timing through each
       latch at SS and FF, and sign-off's crossing check
   * - P1
     - The 26 um pitch leaves 4 um for a cluster's spread, but legalization
       spreads a cluster up to 8.2 um from its centre in the partition
       (cluster 27, at the clock corner) and 8.5 um at the top (cluster 53).
       The spare check on the stage's trial output fails its distance check
       at both levels: 56 of the partition's 23,251 flops lie at 30.0 to
       30.1 um from their nearest complete cluster, and 5 of the top's
       14,979 at up to 51.8 um (u_regs.cfg_shift[5])
     - high
     - The pitch is 22 um. After legalizing the lattice's clusters the
       stage measures every flop against them, as the check does, and adds
       a cluster at the first flop beyond 27 um until none is, which leaves
       3 um for flops that move after global placement
     - The spare check on the placed and routed DEFs of both levels, and
       the self-test, which now needs the unchanged top to pass
   * - P2
     - The stage reads global placement, where 64 of the top's flops lie
       off the rows and 24 of them more than 10 um away, over partition P1
       (u_regs.cfg_shift[5] at 242.3, 136.3 um, 43.5 um from a row). A
       site added for such a flop is moved onto the channel's row, never
       covers it, and the next flop adds another, so clusters 53 to 56 lie
       within 0.5 um of each other at 241.7, 183.1 um. The 11 added sites
       and the top's 1,574 spares of the plan count positions that detailed
       placement then changes
     - medium
     - The stage moves every flop that lies off the rows onto its nearest
       row before it lays the lattice. Clusters are added one at a time, at
       a flop that the legalized clusters leave short, so no site is added
       for a flop that another added cluster already serves
     - The stage's log (flops moved onto their rows, clusters added), then
       the spare check on the placed and routed top
   * - P3
     - The reach rule gives one cluster for each flop, which is 24 gates and
       2 flops of its clock, while the plan promises a fix of tens of gates
       and a few flops anywhere. On the trial top, within 30 um of the centre
       of the ring node's 456 ring_clk flops (405.0, 133.7 um) lie 24 spare
       gates and 2 spare flops on ring_clk, and around the core registers
       (u_regs) 25 gates and 3 clk_core flops. A ring fix of 30 gates and 3
       ring_clk flops at the ring node needs new base layers
     - medium
     - Every flop, and so every fix area, must have at least 48 spare
       gates and 4 spare flops of its own clock in clusters within 60 um,
       two clusters' worth, and the stage adds clusters until it holds.
       Holding two whole clusters within 30 um of every flop would double
       the count, and a control fix tolerates 60 um of wire
     - The spare check's capacity item on the placed and routed DEFs of
       both levels, which fails below the target
   * - P4
     - The self-test removes cluster 00 from the placed top and passes if
       the distance check fails. It never asks the unchanged top to pass,
       and the trial top already fails distance (P1), so the self-test
       passes whether or not the removed cluster was noticed
     - medium
     - The self-test first runs the check on the unchanged top and requires
       a pass, then removes the cluster that is the only one within reach
       of the most flops and requires the distance check to fail
     - ``spare-check-selftest`` on the placed top, with both runs in its log
   * - P5
     - The plan exempts spare flops from the floorplan check's chain count
       only. The scan shift check's tracer holds every SDFH flop of the
       netlist, the partitions' included, to a chain, so the spares' 470
       SDFHx1 (206 at the top, 66 in each partition) fail it with 470 more
       scan flops in the netlist than on chains
     - medium
     - The plan names the scan shift check too. The scan shift tracer
       leaves out a flop with the spare prefix only where its SI, SE and D
       lie on spare tie nets, and counts it apart; the floorplan check's
       tracer leaves spare flops out of its count, and the spare check holds
       every input of every spare to a tie cell
     - ``scan-shift`` on both routed levels
   * - P6
     - Every spare flop is an SDFHx1, which has no asynchronous set or
       reset. The top holds 20 DFFASRHQNx1 and the partition 2, on the reset
       paths. A fix to a reset synchronizer or to the reset handshake of a
       FIFO side, which the plan names as an expected fix area, finds no
       flop that can take an asynchronous reset
     - low
     - A cluster gets one DFFASRHQNx1 on each clock root whose flops with
       an asynchronous set or reset lie within 30 um, with SETN and RESETN
       tied high through a TIEHIx1 and D tied low
     - The spare check's reset_distance item on both levels, and the spare
       list of the top
   * - E1
     - The plan names a bench patch in the ECO's folder, but the folder
       holds only the RTL patch, so the patched copy runs the released
       bench. Run ``ring`` (seed 4) on the patched RTL fails at power-up
       with "VERSION = 0302, expected 0201 or 0202", and the write of
       PLL_MULT = 0x400C (12.25) while disabled gets ERROR where the bench
       expects DONE and a read-back of 0x400C. No run writes 3.0, 11.5, a
       value just outside them, bit 7 or an out-of-range value with EN = 1
     - high
     - Add the bench patch: VERSION bits 15:8 read 3, 0x400C gets ERROR and
       leaves 0x800B, and the boundary cases 0x0003 and 0x800B (DONE),
       0xFF02 and 0x810B (ERROR), 0x808B (DONE, bit 7 ignored) and an
       out-of-range write with EN = 1 (LOCKED)
     - The bench patch's ring and resets runs: with the bench patch alone on
       Release 2.1's RTL they fail (31 and 5 errors), with ECO 2's RTL all
       12 runs pass (ECO 2 multiplier range), and sign-off's gate
       simulation runs them on the ECO's routed netlist
   * - E2
     - The plan's timing section has the STATUS bit 2 path start at ring
       node flops with over 8 ns of slack. The AOI22 that drives it takes
       eco2_mult_out_of_range, so the path now starts at ring_in_data and
       passes five spare gates. The ECO's sign-off trial reports 4.32 ns at
       SS for u_ring.word_data[2][14] from ring_in_data[2]
     - low
     - Correct the plan. The path meets timing, so the layout stays
     - The ECO's sign-off timing at SS
   * - E3
     - The plan hands over nothing after the ECO. Release 2.1's spare list,
       which chose cluster 11, still lists its 18 used cells on tie nets,
       so a later ECO that reads it takes them as free. The read-back
       counts every spare that is not a TIELOx1 against SPARE_MIN_CELLS
       (480), used cells and the 12 TIEHIx1 included, so it passes however
       many spares an ECO has used
     - medium
     - Hand over the ECO's top (``make handoff HANDOFF_TOP`` set to the
       ECO's results, ECO_NAME=eco2) and count only free spares against
       the minimum in the read-back
     - ``make handoff`` on the ECO's top lists 18 used, 1,532 free and 268
       tie cells at the top. The read-back fails with four mismatches on a
       copy of the list that marks spare_11_nor3x1_0 free
   * - E4
     - A write to PLL_CTRL or PLL_MULT whose data word arrives while the
       node's copy of core_rst_n is low (during core_rst_n and two ring_clk
       cycles after it) is not applied, yet gets DONE for an in-range value.
       The specification gave no outcome for it. Found by reading the RTL
       while writing the bench patch, not simulated
     - low
     - The Interface specification (Register ring, Registers) now states
       it. The behaviour is Release 2.1's and stays, because ECO 2 is
       metal-only and software has no reason to write these registers then
     - In the shell's ring bench of ECO 2's fourth bench patch, writes of
       PLL_MULT (0x400A, 0x810B) and PLL_CTRL.EN = 1 while core_rst_n is
       low and on the first and second ring_clk edges after its release get
       DONE, ERROR and DONE, leave 0x800B and 0, and never move the PLL's
       inputs. The same writes on the third edge take effect. Eight mutants
       of the window pass the bench before that patch and are killed by it
       (ECO 2 multiplier range)
   * - F1
     - With OCCASION = 0x0100 (records of 4,232 beats), the last beat held on
       offer with m_axis_tready low and m_axis_aresetn then low for 4 to 7
       cycles, STATUS reads 0x0000 where it must read 0x0008, and the same
       with two beats left. The drain ends the record when the core side of
       the results FIFO reads empty, while the m side's prefetch and output
       registers still hold its last beats, so the reset finds no record
       being sent
     - high
     - ECO 3: the egress holds out_empty low from the push of a record's
       last beat until the edge that counts the record
     - The shell's ``result_lost`` check (ECO 3's third patch): 1, 2, 3 or 6
       beats left, reset 4 to 7 cycles, tready low or high on the first
       edge, STATUS 0x0008 and RECORDS unchanged in all 32 cases. On Release
       2.2's RTL it fails 16 of 32, exactly the 1- and 2-beat cases
   * - F2
     - The core reset reaches m_axis and ring_clk flops as data:
       m_core_up and r_core_up take a reset synchronizer that the core reset
       clears at once. A reset falling within the spread of those paths
       before an edge lets the flops behind them disagree: a beat on offer
       mixing two result words (with tlast where the next beat is the
       record's last), a header leaving DONE over a partly loaded store-row
       word, or a late header mixing DONE and INCOMPLETE bits
     - high
     - ECO 3: the m side's and the ring's reset synchronizers clear from the
       core's own, and their outputs reach the flops only through the
       two-flop synchronizers on m_axis_aclk and ring_clk. The Interface
       specification gives the moved outcomes in cycles (Resets, core_rst_n,
       and Register ring)
     - The shell's ``reset_spread`` check: two copies run alike, with the
       reset 2 ps before an edge in one and 2 ps after it in the other, and
       every m_axis and ring flop but synchronizer first stages and reset
       synchronizers must agree after the edge. 126 of 126 trials differ on
       Release 2.2's RTL and none on ECO 3's. The patched top bench checks
       the new m_axis bound
   * - F3
     - The func constraints gave u_pll/EN the reason that the PLL
       configuration is static while locked because PLL_MULT writes are
       refused while EN is 1. EN itself falls while LOCK is high on every
       core_rst_n and on every PLL_CTRL.EN = 0 write
     - low
     - EN has its own exception and reason (taken asynchronously to the
       reference, may fall at any time, stops CLKOUT and clears LOCK), and
       the multiplier pins keep theirs. Same bounds
     - Sign-off's exceptions check on the top and on ECO 3's top, which
       reads the comment of each exception
   * - F4
     - The first form of the F1 fix cleared the hold with record_sent and
       let out_empty rise two edges later. When m_axis_aresetn falls on the
       first or second m_axis_aclk edge after a last beat's acceptance, the
       reset's request can reach the drain on the same edge as out_empty,
       so the record would be counted and RESULT_LOST set. Found by working
       through the synchronizer timing, not simulated
     - medium
     - out_empty rises on the edge that counts the record, and the drain's
       abort is masked on the edge after it (out_abort is core_request AND
       NOT out_empty)
     - The shell's ``result_lost`` check: m_axis_aresetn first sampled 1,
       2, 3, 4, 6 or 10 edges after the acceptance at 8 clk_core phases,
       with plain and late-resolving synchronizers, each record counted once
       with STATUS 0x0000 (48 cases a run)
   * - F5
     - PLL_CTRL.EN and PLL_MULT are cleared synchronously through
       r_pll_reset_n, which core_rst_n clears at once, so a PLL write taken
       on the edge that the reset reaches can leave some multiplier bits
       written and others reset for one ring_clk cycle. The PLL's enable is
       already low then through its own gating, and the next edge loads the
       reset values, so no rule is broken. Found by the ``reset_spread``
       check, which had to allow it
     - low
     - None. The registers are the flops that this reset clears
     - The ``reset_spread`` check allows these three registers to differ
       only where one copy already holds the reset value, and counts the
       cases (39 a run)
   * - F6
     - The core reset asserts at once in clk_core and is data to the
       results FIFO's write pointer and entry gates, which it does not
       clear, so a push on the edge it reaches can advance write_gray
       without writing the entry. The m side takes the reset through its own
       synchronizer no later than the pointer through its one, so a beat
       fetched from that entry is dropped with next_valid before it is
       offered. Reasoned from the RTL, not simulated
     - low
     - None
     - Not covered by a test. The egress bench's core resets and losses of
       lock check that no beat is made up or repeated, without modelling the
       spread
   * - F7
     - ECO 3 uses spare_15_flop_26 as last_held with its SE and SI still on
       the cluster's tie net, so a functional flop joins no scan chain,
       against the spare plan's rule that a fix using a spare flop splices
       it into a chain (Integration notes, Spare cells). The scan shift
       check of the release run fails: 107,955 of 107,956 scan flops on
       chains, one spare flop not tied off
     - medium
     - ECO 3 joins the flop's SE to the scan-enable leaf of its neighbours
       and splices it into chain 17 between u_engine.u_seq_store.c_row[7]
       and c_stream[0], on its own clock leaf. The scan tracer takes the
       spliced spare flops from the ECO's connection table and expects one
       more flop on their chain than the stitch logged
     - ``make eco-scan-shift ECO_NAME=eco3``: chain 17 traced with 3,741
       flops, shift and capture through all 20 chains. The tracer fails
       when it is told of a splice that the netlist does not hold
       (``make scan-shift-selftest`` on the released top)
