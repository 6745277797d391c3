Design review
=============

Each finding is a concrete case in which the design fails without its fix, found by working the case through the plan and its budgets, in the ordering models (Ordering models, "Findings") or in gate-level simulation from random start states. Each row gives the case, the fix, and the testbench run or flow check that covers it. Every fix is part of the Plan, and of Interface where it is seen at the ports.

A cover marked PASSED has passed in this checkout. Testbench runs are named by their plusargs, and the ordering models run with ``make -C model/murphi``. A row marked open has a known remaining fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 36 16

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - trace_ready is registered at the channel pin, so the channel learns of a transfer one cycle late. Under random stalls a record is taken twice, and the record shown while ready was low is replaced and lost.
     - serious
     - trace_ready is the one channel input not registered at its pin. It enables the output register and the log read in the same cycle. The top's merge holds a two-entry slice per channel with a registered ready.
     - +case=trace_stall, PASSED
   * - DR-2
     - An enable about 25 cycles into the 52-cycle key-table rebuild, or inserts waiting in the hash stages, are hashed by a half-rebuilt table. Their responses miss and the entries later time out falsely.
     - serious
     - The effective enable is the enable bit and rebuild done. A polynomial write clears the valid bits, discards and counts the insert in the hash stage, keeps the skid buffer and holds I1 and L1 until the rebuild ends. A status bit shows the rebuild.
     - +case=rebuild, PASSED
   * - DR-3
     - A scanner sweep takes up to 3 x 128 x (NUM_BANKS + 1) cycles (two or three cycles a step), not 256. With the timeout at 2^15 - 1,024 and four full banks expiring together, an entry lives past age 2^15 and a later entry of the same key compares as older.
     - serious
     - The revisit bound is stated by that formula (1,920 cycles at four banks), the scanner leaves an index after NUM_BANKS + 1 steps, and TIMEOUT is clamped to 1 to 30,720 cycles. The age comparisons are exact for every age below 2^16, so the clamp serves 3 to 6 banks.
     - +case=timeout_cap, PASSED
   * - DR-4
     - One-beat responses on every cycle take every read cycle for lookups. The scanner never reads, and entries wrap past their timeout.
     - serious
     - A first beat in the cycle after another first beat is not looked up. It gives an unmatched record with the framing bit set.
     - +case=one_beat, PASSED
   * - DR-5
     - After a core reset in mid-response the remaining beats have no first beat, but the signature unit still offers a final signature. Every later context pairs with the wrong signature. A lost last beat overflows the context queue.
     - serious
     - An open-response flag, and a response number on every context and final signature. A beat with no open response is dropped and counted. A first beat inside an open response closes it as truncated, and its check fails on length.
     - +case=framing and +case=resets, PASSED
   * - DR-6
     - The core resets while the ring side samples read data. The core's handshake clears on an edge unrelated to ring_clk, so the ring returns a mix of old and reset bits, or the core repeats a write after reset.
     - serious
     - The crossing is reset-aware on both sides, and each side sees a synchronized copy of the other's reset. An open access completes on the ring with data 0 and error 1, the core ignores requests while the ring side is in reset, and no access is performed twice.
     - +case=resets, PASSED
   * - DR-7
     - An insert's write and a lookup's read of the same key share one edge. The plan stated that the lookup does not see the entry, but the valid snapshot and the forwarding register make it match.
     - minor
     - Visibility is defined by the write edge. An entry written on or before the lookup's read edge is seen, through the forwarding register when the edges coincide.
     - +case=ordering and the pipeline model, PASSED
   * - DR-8
     - 160 mW of macro power gives about 1.6% of drop in the top grid with bumps 50 um apart, above a top share of 1.5%, while the channel uses about 0.2% of its 1.0%.
     - serious
     - The static IR-drop limit is shared between the levels in proportion to their measured drops (Plan, "Power grid"). The top is fed at the bump map of the integration notes, on an M8 mesh of 2.7 um pitch and M9 straps of 2.8 um, and each channel at the top's via stacks. The SRAM clocks are gated.
     - signoff ir at both levels of both revisions, the top fed at the bump map with the channels' measured power, figures in the README ("Targets and results"), closed
   * - DR-9
     - At five or six banks a channel has 12 or 14 macros. At 15.36 um each with its pin channel they need 184 or 215 um, more than the 168 um channel width.
     - serious
     - The floorplan script places the macros by query in rows from the south-west corner, for any count. NUM_BANKS stays 4, and the ten macros fit one row of the derived 182 um outline.
     - scripts/check_floorplan.py on the placed channel, PASSED
   * - DR-10
     - In the final die, 12 + 2 x 160 + 11 + 12 = 355 um leaves 8 um, which would widen a spacing past 11 um. Channels of 164 x 65 um instead grow the area by 2.3%.
     - minor
     - On the derived base of 182 x 68 um, the final channel is 176.8 x 70 um at the same area, the east strip takes the spare width, and every spacing is 10.98 um (Plan, "Floorplan").
     - scripts/final_targets.py, the final revision's outline targets (README, "Status")
   * - DR-11
     - A core reset of 4 ns that falls between two ring_clk edges is missed by the ring side's synchronizer. An open register access then hangs, or the core performs it a second time. A second core reset that starts while the acknowledge of the first is still on its way back is taken as acknowledged by it, so the ring side never sees the second reset.
     - serious
     - The core reset crosses as an event flag and its echo. The register master sets the flag unequal to the synchronized echo in every cycle of a core reset and for three cycles after edge k + 2, and takes requests only once the echo matches it again. While the two differ, the ring node answers every request it holds and the core side has not completed with data 0 and error 1, and it echoes the flag only when no request is up. An echo left from an earlier reset can never match a later one, so every core reset is answered at any spacing. The minimum reset width is three cycles of the domain's own clock, and the ring reset is latched and acknowledged through a flag in the other direction.
     - +case=resets (467 reset trains, 4 ns and 1 to 20 cycles, spaced 1 to 20 cycles) passes on RTL and in the sign-off's gate-level runs of the final netlist, closed for resets in operation. The power-up case is DR-19
   * - DR-12
     - Scan capture between the ring node and the core is timed in no mode. The func mode treats it as asynchronous, and a shift mode with scan_en set disables the D paths.
     - serious
     - The shift mode leaves scan_en free, so D and SI paths are both timed at 10 ns (constraints/scb_channel_shift.sdc, constraints/scb_top_shift.sdc). It has no ring-to-core exception, because the ring node is on clk in test mode, and hold on those paths is fixed.
     - the SDC's shift mode in early sign-off (sdc, constrained, exceptions), PASSED; shift-mode slack in sign-off and in flat timing, PASSED on the base revision
   * - DR-13
     - A framing break, a timeout and a check mismatch in the same cycle give three records. The four-entry event queue, sized for two a cycle, overflows.
     - serious
     - The queue takes up to three records a cycle, in the order check mismatch, lookup or timeout, framing, so framing records are dropped first. A timeout is taken only when the queue has room.
     - +case=one_beat and +case=ordering, PASSED
   * - DR-14
     - A channel disabled in mid-response keeps a stale open response. After it is enabled again, the next beats complete that response and give a false mismatch.
     - serious
     - Disabling discards the open response, its running signature and its context, with no record. After enabling, beats are dropped and counted until the next first beat.
     - +case=enable, PASSED
   * - DR-15
     - No latency target is set for the port registers. Clocked early, they change outputs before the neighbours capture at 595 ps.
     - serious
     - Core ports are timed against the neighbours' clock latency for setup and hold (Integration notes, "Neighbour clock latency"), and the port registers are balanced close below it, in their share of the Plan ("Clock tree"). The top's clock feeders are routed on a spacing rule and the clock round pads the branches again on the routed extraction (run record "Channel clock tree", "Feeder spacing"). The final revision is not yet laid out on that flow.
     - scripts/flat_timing.tcl, which fails a port register past 590 ps: passes on the base revision; final revision open (signoff/pending, port_latency)
   * - DR-16
     - The drop along a channel's M5 straps between the top's via stacks is counted at neither level. The top treats the channel as fed at its pins, and the channel treats itself as fed along every strap.
     - serious
     - The channel's IR analysis places its sources only where the top's via stacks land, for each revision, and the top's M8 rows every 2.7 um set the stack pitch.
     - signoff ir of scb_channel and scb_channel_final fed at the stacks, figures in the README ("Targets and results"), closed
   * - DR-17
     - A lookup read on the cycle in which the scanner is ready again delays the scanner by one cycle, so with three-beat responses back to back every step takes three cycles. With a small TIMEOUT, a stream of inserts to one index refills each freed bank with entries that expire by the next step, and the scanner stays at that index while the stream lasts. Entries at other indices then pass 2^16 cycles of age.
     - serious
     - The revisit bound is 3 x 128 x (NUM_BANKS + 1) cycles (1,920 at four banks), and the scanner leaves an index after NUM_BANKS + 1 steps whatever its last read found.
     - +case=ordering and the pipeline model, PASSED
   * - DR-18
     - A bank cleared and written again between a lookup's read and its decision is taken for the entry that was read, when the decision uses only the snapshot ANDed with the live valid bits. The lookup then matches, or the scanner times out, an entry written after its read edge.
     - minor
     - Two timing facts close the case and are stated in the Plan. A bank cleared at edge E is written at E + 1 at the earliest, because the free-bank choice reads the valid bits of the cycle before, and the decision edge is exactly one cycle after the snapshot edge. A stage added between the snapshot and the decision would need an entry tag.
     - the pipeline model and +case=ordering, PASSED
   * - DR-19
     - At power-up the ring side's reset synchronizer (u_ring_reset) has no reset, so the ring node runs two ring_clk edges on its power-up state before it enters reset. If the core leaves reset in that window, the ring node can echo the core's reset flag from its stale synchronizer and hold a request from its power-up state. The register master then accepts and performs an access that no ring request made, and ACCESSES reads one too high. The testbench releases rst_n at 8.3 ns and ring_rst_n at 62 ns, with both asserted at 0 ns, and the ring node enters reset at 25.3 ns.
     - serious
     - The ring reset flag that the register master synchronizes (ring_reset_pending) is also raised while ring_rst_n or the ring side's synchronizer output is low, so the ring side's reset reaches the core side with asynchronous assertion and synchronous release. The core side takes no request from edge j + 2 after ring_rst_n falls until the ring node has left its own reset and the flag's acknowledge has cleared it, so no request from the ring node's power-up state is accepted. Only this flag is taken from the pin, the ring node keeps its synchronous reset, and no flop needs an asynchronous reset. The power-up rule is that ring_rst_n is low no later than the first release of rst_n, and the release order is free. A register-master flag that waits for the synchronized request to be seen low was not taken, because it misses a request that the ring node raises in its two power-up edges.
     - +case=powerup, which starts every register at a random value with ring_rst_n low only from the release of rst_n, PASSED on the RTL, and sign-off gatesim of the base top's synthesized and final netlists in its sign-off run, PASSED (run record "Build from an empty folder on the feeder rule"), closed for the base revision
   * - DR-20
     - Splitting a clock gate by location adds gate cells to a frozen netlist. At 24 registers a leaf the 3,409 gated registers need at least 143 gates where synthesis gave 31, and the plan does not say how equivalence with the synthesized netlist and the final revision's frozen check accept them.
     - serious
     - None to the plan. A copy has the same enable and test enable as its gate, and the sign-off command's frozen check allows cloned gates while its equivalence check proves clock gates as enables. The copies stay, and both checks run on both channel revisions.
     - sign-off's equiv check PASSED on both channels, and its frozen check PASSED on the final one (run record "Build from an empty folder on the feeder rule")
   * - DR-21
     - The Memories section speaks of a read gate at every bank macro with its enable tied high, while the clock tree drives the bank read clocks with a buffer. Kept, an x1 gate would drive a 25 fF pin tens of picoseconds slower than the ICGx8DC at the write pin of the same macro.
     - minor
     - Synthesis removes the tied-high gates, so the bank read clocks hang on clk in the netlist, and the clock tree stage drives each with a BUFx12f at the macro (Plan, "Memories").
     - the structure table of run record "Channel clock tree" (8 BUFx12f and 12 ICGx8DC at the 20 macro pins)
   * - DR-22
     - A channel window of 60 ps placed by the registers' mean can reach 597.5 ps on a channel pin at the late end of its 15 ps share, when its tail is late.
     - minor
     - The top pads each channel pin so that the midpoint of the channel's window, read from the routed channel, lands on 545 ps (Plan, "Clock tree").
     - the own flat timing check of both revisions: passes on the base revision; final revision open (signoff/pending, flat_timing)
   * - DR-23
     - The channel's 6 ps of hold margin for flat timing is less than the 7.5 ps by which a channel pin may move either side of its target, so a short path from a top register into a channel can miss hold in flat timing alone.
     - minor
     - Both tops end with a hold round that reads the channels' early arcs at 0.92 and repairs hold with 10 ps in hand, and the channels' reset input keeps 30 ps of setup in hand (Plan, "Timing budget").
     - the own flat timing check of both revisions: passes on the base revision; final revision open (signoff/pending, flat_timing)
   * - DR-24
     - The plan names no branch for the south strip's registers, next to the clk pin, nor for the ring node, which runs on clk through the test clock mux in the shift mode. Unpadded, their hold paths into the core would need about 300 ps of delay.
     - minor
     - The south tap serves the south strip, every register takes the tap nearest its height, and the mux branch is timed with test_mode at 1 and padded like the others (Plan, "Top clock tree").
     - the top's clock tree stage report of branch arrivals (run record "Channel clock tree", "Top clock stage on this channel"), and the own flat timing check, which passes on the base revision
   * - DR-25
     - The plan gives no basis for its window figures. Read late-derated, a port register at 590 ps stands at 619.5 ps and the die skew grows to about 125 ps.
     - minor
     - Arrivals are read midway between the early and the late derated latency at each corner, as the sign-off library reads them (Plan, "Clock tree"), and the flat timing check reads them the same way.
     - the own flat timing check, which reads the window by this rule
