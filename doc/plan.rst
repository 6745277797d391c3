Plan
====

Chalcedony-SCB is an eight-channel transaction scoreboard in ASAP7 at 1.0 GHz. Each channel holds the transactions that the hardware reference model expects, matches every response that a bus monitor observes against the oldest expected transaction with the same key, and logs each mismatch, unmatched response and timeout. The channel is hardened once as ``scb_channel`` and placed eight times in ``scb_top``. Figures are at the slow corner (SS, 0.63 V, 100 C) unless a corner is named. The ports, registers, record formats and the behaviour seen at them are specified in Interface and are not repeated here.

The outlines and the die are derived from the synthesized area. Figures that rest on the typical-only SRAM view (macro timing and power) remain estimates, and so do the clock-tree and IR figures below until those stages have been run.

Levels and revisions
--------------------

============ ========================== ======================================= ======================= ==========================
level        instances                  cells                                   macros                  sign-off configuration
============ ========================== ======================================= ======================= ==========================
scb_channel  u_channel_0 to u_channel_7 20,716 synthesized, 22,153 placed       10 fakeregfile_128x64   signoff/scb_channel.toml
scb_top      the die                    13,661 synthesized, own logic only      8 scb_channel           signoff/scb_top.toml
============ ========================== ======================================= ======================= ==========================

The synthesized count of the channel is from the bank comparison and the placed count from the placement on the latest RTL (run records "Channel cell count against NUM_BANKS" and "Channel placement timing"). The top's count is from its synthesis with the channel as a black box (run record "Top placement and the strip fences").

Two revisions of the layout are built from the same RTL and the same synthesized netlists. The base revision is the first outline. The final revision gives up a 12 um strip along the full east edge to the grown trace-memory controller. Both revisions are judged against the same limits (signoff/scb_channel.limits.toml and signoff/scb_top.limits.toml). The sign-off configurations of the final revision have not been written yet.

The number of hash banks is the parameter ``NUM_BANKS`` (3 to 6). A channel holds 2 x NUM_BANKS + 2 macros. The channel was synthesized at every value:

========= ======= ====== ===================
NUM_BANKS cells   macros cell area (um2)
========= ======= ====== ===================
3         19,052  8      2,894
4         20,716  10     3,146
5         22,613  12     3,426
6         24,357  14     3,689
========= ======= ====== ===================

NUM_BANKS stays 4. The specification's size figures count placed cells and 80 macros, which is ten macros a channel. Four banks place at 22,153 cells, 3.7% under 23,000. Five banks would place near 24,200 cells (an estimate from the four-bank ratio) with 96 macros, and their revisit bound of 2,304 cycles no longer fits below 2^15 with the TIMEOUT limit of 30,720.

Clocks, resets and modes
------------------------

======== ===== ============ ============= ================================================
clock    pin   func period  shift period  drives
======== ===== ============ ============= ================================================
clk      south 1.0 ns       10 ns         every register and SRAM, and the ring node in test mode
ring_clk north 10 ns        10 ns         the ring node in functional mode
======== ===== ============ ============= ================================================

The two clocks are asynchronous. In test mode scb_clock_mux puts the ring node on clk, so shift uses one clock and the chains need no lockup latches. Both clocks are created in both modes so that the constraints name the same clocks everywhere, and in shift the mux stops ring_clk by case analysis on test_mode.

===== ========= ========= ==================================================================
mode  test_mode scan_en   what is timed
===== ========= ========= ==================================================================
func  0         0         functional paths at 1.0 ns, the ring crossing as asynchronous
shift 1         free      scan (SI) and capture (D) paths at 10 ns, the ring node on clk
===== ========= ========= ==================================================================

The shift mode leaves scan_en free instead of setting it, so the capture paths are timed in test mode as well as the scan paths. Paths between the ring node and the core are synchronous in test mode. The shift constraints (constraints/scb_channel_shift.sdc, constraints/scb_top_shift.sdc) therefore time them with no exception, and their hold is fixed like any other path. The func mode bounds the same paths as a crossing at 1.0 ns.

Every flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous one. rst_n and ring_rst_n are asynchronous at the pins, and each passes a two-stage synchronizer in its own domain. The minimum reset width is three cycles of the clock of that domain (3 ns for rst_n, 30 ns for ring_rst_n). The channel receives the synchronized core reset on its rst_n pin and registers it there.

Each reset event is latched in the ring crossing. A reset sets a flag on its side of the crossing, which stays set after the reset ends until the other side has acknowledged it through its synchronizer. The other side samples the flag instead of the reset, so a core reset of three cycles that starts and ends between two ring_clk edges is still seen. After a core reset the ring side completes an open access with data 0 and error 1 and answers requests the same way until it has acknowledged the flag, and the core side ignores requests until the acknowledgment arrives. A ring reset is latched and acknowledged in the same way in the other direction, with the outcome that Interface states.

One case is still missed. A second short core reset that begins within about 10 ns of the end of the first reset's handshake is not seen by the ring side, because the core's reset-pending flag clears at once while the acknowledge of the previous handshake is still high. No access is lost or performed twice in that case, but the request held across the reset is answered normally instead of with the error flag. Interface states the guarantee only for core resets that start at least 100 ns after the previous one ended.

Channel
-------

================ ======================== ======================================================================
unit             module                   function
================ ======================== ======================================================================
key table        scb_hash_table           R(i) = x^(16+i) mod P(x) for each of the 52 key bits, rebuilt in 52 cycles after a polynomial write
key hashers      scb_key_hash (x2)        CRC-16 of the key as one AND level and a six-level XOR tree over the table, folded to a 7-bit index per bank
ingest           scb_ingest               two-entry skid buffer, registered exp_ready, insert pipeline
valid bits       scb_valid_array          NUM_BANKS x 128 valid flops, free-bank choice, set and clear in one cycle
hash banks       scb_bank (x NUM_BANKS)   two scb_ram_128x64, one 128-bit entry per index
match            scb_match                lookup read, key compare, oldest select, retire
signature        scb_crc32                CRC-32 of the observed beats, 128 bits a cycle
check            scb_check                signature, response and length compare at the last beat
aging            scb_age_scan             timeout scan on idle read cycles
trace log        scb_trace_log            event queue, 128 records in two scb_ram_128x64, drain to trace_*
registers        scb_channel_regs         channel registers on the reg_* bus
================ ======================== ======================================================================

An entry is 128 bits: key (52), expected signature (32), response (2), length (8), direction (1), insert time (16) and 17 reserved bits. Its valid bit is held in a flop. The key table resets to the values of the default polynomial, so no rebuild follows a reset.

Insert pipeline, one insert a cycle:

===== ================================================================================
stage action
===== ================================================================================
I0    skid buffer output
I1    hash and fold, index registered for every bank
I2    free-bank choice from the live valid bits at the bank indices, valid set, SRAM write
===== ================================================================================

I2 is a one-cycle loop. It sees every set and clear of the cycle before, so back-to-back inserts of one key take different banks, and a bank freed by a retire is free to the next insert.

Lookup pipeline, at most one lookup a cycle and one every two cycles in legal traffic:

===== ================================================================================
stage action
===== ================================================================================
L0    channel input register (header, beat, valid)
L1    hash and fold, read address to every bank
L2    SRAM data out, key compare, valid snapshot at the bank indices, forwarding of a write on the same edge
L3    snapshot ANDed with the live valid bits, oldest match by insert time, retire, match decision
===== ================================================================================

The match decision is made three cycles after the header is registered in L0. The specification's bound is seven cycles after the header reaches the channel, which leaves four cycles of margin. Retires and timeouts decided before L3 are seen through the live valid bits. An insert is seen if its write edge is on or before the lookup's read edge. Because the read of an address during a write to it is undefined in the macro, a write on the read edge reaches L2 through a one-entry forwarding register.

The oldest entry is chosen by the 16-bit insert time compared modulo 2^16, which is correct only while every live entry is younger than 2^15 cycles. The scanner retires at most one entry a step and then reads the same index again, and it moves on after NUM_BANKS + 1 steps at one index whatever it found, so each index costs at most NUM_BANKS + 1 steps. Without that limit a stream of short-lived inserts to one index holds the scanner there. A step takes two cycles when lookups leave every other read cycle free. When a lookup read falls on the cycle in which the scanner is ready again, which three-beat responses back to back do on every step, it takes three. A first beat in the cycle after another first beat is not looked up, which keeps one-beat responses from taking every read cycle. Every index is therefore revisited within::

   3 x 128 x (NUM_BANKS + 1) = 1,920 cycles at four banks

and the timeout is clamped to 2^15 - 2,048 = 30,720 cycles, which leaves 128 cycles beyond the four-bank bound for timeouts that wait for room in the event queue. Five or six banks (2,304 or 2,688 cycles) would need a lower clamp, such as 2^15 - 3,072 = 29,696.

Two timing facts keep a decision acting on the entry that its read found. A bank cleared at edge E can be written again at E + 1 at the earliest, because the free-bank choice reads the valid bits of the cycle before, and the decision edge is exactly one cycle after the snapshot edge. A stage added between the snapshot and the decision would need an entry tag.

The beats of a response are contiguous. scb_crc32 computes the data term of a beat in one cycle and folds it into the state in the next. A two-deep context queue holds matches whose signature is still running. Contexts and final signatures carry a response number, so a context pairs only with the signature of the same response. An open-response flag gives every framing break the outcome that Interface defines.

The scanner reads one index from every bank on a cycle with no lookup read. A lookup and a timeout never decide in the same cycle, and the later of the two sees the other's clear through the live valid bits.

Records come from check mismatches, unmatched lookups or timeouts, and framing breaks. The event queue has four entries and takes up to three records a cycle, in this order of priority: check mismatch, then lookup or timeout, then framing. The room is counted before the cycle's removal. A timeout is taken only when the queue has room for its record, otherwise the entry stays live and the scanner finds it again. Any other record that finds no room is dropped and counted. The queue moves one record a cycle into the log, or drops it with a count when the log is full. Each read cycle leads to at most one record, because a response with an unmatched record is not checked. In legal traffic records therefore arrive at no more than one a cycle on average, and a timeout waits only a few cycles for room.

trace_ready is the one channel input that is not registered at its pin. It enables the output register and the log read in the same cycle, so no record is shown twice.

Clearing CONTROL.enable discards the open response, its running signature and any context waiting for it, and writes no record. After the channel is enabled again, beats are dropped and counted until the next first beat. A polynomial write clears the valid bits, discards and counts the insert in the hash stage (at most one), keeps the skid buffer and holds I1 and L1 until the rebuild ends.

Top
---

================ ================ ======================================================================
unit             module           function
================ ================ ======================================================================
observed ports   scb_obs_ports    one register stage for 8 x 193 observed bits at the west edge
expected ports   scb_exp_ports    a two-entry slice per channel at the north edge, exp_ready registered
trace merge      scb_trace_merge  a two-entry slice per channel with registered ready, round-robin onto trace_*
ring node        scb_ring_node    ring packets on ring_clk, reset-aware handshake crossing to clk
register master  scb_reg_master   reg_* bus from the crossing to the eight channels, one access at a time
timestamp        scb_timestamp    16-bit free-running count, registered into each channel
status           scb_status       status_* outputs, registered near the east edge
reset and test   scb_reset_sync,  reset synchronizers, test clock mux for the ring node
                 scb_clock_mux
================ ================ ======================================================================

SRAMs, clock gates, synchronizers and the clock mux are instantiated through wrappers (scb_ram_128x64, scb_clock_gate, scb_sync, scb_clock_mux). Clock gates map to ICGx1_ASAP7_75t_R with SE on scan_en.

Memories
--------

Every SRAM is fakeregfile_128x64 (1R1W, 8.36 x 33.6 um, pins on the west edge in M4, obstructions on M1 to M4). wmask_in is tied high, and rclk and wclk are both on clk. The platform ships only a typical view of the macro (tt_1.0_25.0), so the macro timing figures carry a 10% derate and are estimates. Derated, the read takes 240 ps from clock to data and setup and hold are 55 ps. The simulation model of the project has the LEF's pins and returns X for a read of the address written on the same edge, so that a missing forward fails the testbench.

Each channel holds 2 x NUM_BANKS bank macros and two trace-log macros, which is 10 a channel and 80 on the die at four banks.

Floorplan
---------

The floorplan follows the data. Observed streams enter from the west and trace records leave to the east, so the channels stand in two columns of four rows. Row r holds channel 2r in the west column and channel 2r + 1 in the east column, with row 0 at the north. Expected streams come down from the north edge over the channels above.

Channel outline. Utilization is the standard-cell area over the area left for cells, which is the core less the macro row with its pin channels. At 54% the core area is::

   A = A_cells / 0.54 + N_macros x (8.36 + 7) x 33.6

The synthesized four-bank channel has 3,593 um2 of standard cells after the scan swap (3,146 um2 of logic, 344 um2 added by the SDFHx1 swap of 4,725 flops and 103 um2 of taps and end caps) and 2,809 um2 of macros (run record "Channel outline from the synthesized area")::

   A = 3,593 / 0.54 + 10 x 15.36 x 33.6
     = 6,654 + 5,161 = 11,815 um2

The core is inset by 1.08 um (four rows) on every side of the outline. The die's aspect of 1.2:1, with the strips and spacings below, ties the channel width to its height as W = 2.4 H + 18.3 um. Solving (W - 2.16)(H - 2.16) = 11,815 um2 gives H = 68.0 um and W = 181.6 um, which is taken as 182 x 68 um. After snapping to rows and sites the core is 11,798 um2. OpenROAD counts the macros as cells, and it reports 54.3% for that core (6,402 of 11,798 um2), within a point of the definition above. The first outline of 168 x 62 um reached 64.9% and was replaced.

Macro row. The ten macros stand in one row along the south edge of the channel, each R0 with a 7 um channel on its pin side for pin access and hold buffers. Bank macros are placed west and in the middle, and the two trace-log macros east, next to the trace pins. The row takes 10 x 15.36 = 153.6 um of the 179.8 um core width (175.8 um in the final revision). A soft blockage covers each pin channel, so that global placement leaves it to repair and hold buffers. The macros span y = 1.10 to 34.70 um, and logic fills the band of about 31 um above them (32.6 um in the final revision). At five or six banks the row would need 184.3 or 215.0 um and the macro loop would start a second row, so the outline and die would be derived again.

Channel pins are on the west edge (observed) and the east edge (trace, status), both above the macro row, and on the north edge (expected west of the centre, clk at the centre, then rst_n, timestamp, reg_* and scan). Every channel is placed R0.

Die. The width is two channels, the spacing between the columns and the west and east strips. The height is four channels, three spacings and the north and south strips::

   base   12 + 2 x 182 + 15 + 12 = 403 um     8 + 4 x 68 + 3 x 15 + 10 = 335 um
   final  12 + 2 x 178 + 11 + 12 = 391 um     11 + 4 x 69.5 + 3 x 11 + 13 = 335 um

The base die is 403 x 335 um (1.20:1, 0.135 mm2). In the final revision the width left for the two columns is 391 - 11 - 24 = 356 um, so a channel is 178 um wide. At the base area of 12,376 um2 it is 12,376 / 178 = 69.5 um high (12,371 um2). The 24 um of height that is then left goes to the north and south strips (13 and 11 um), so every spacing between channels is 11 um. The final core is about 11,820 um2, so the channel's utilization stays within 0.2 points of the base. The final die is 391 x 335 um (1.17:1, 0.131 mm2).

The lower-left corners of the channels are given below in um (x for the west and east column). The floorplan script snaps them to the placement grid, which puts the east column of the base at x = 209.04 um and the rows at y = 257.04, 174.0, 91.01 and 8.02 um.

===== ========= ============ ======= ============ =======
row   channels  base x       base y  final x      final y
===== ========= ============ ======= ============ =======
0     0, 1      12, 209      257     12, 201      252.5
1     2, 3      12, 209      174     12, 201      172
2     4, 5      12, 209      91      12, 201      91.5
3     6, 7      12, 209      8       12, 201      11
===== ========= ============ ======= ============ =======

============= ============================================== ====== ======
strip         intended contents                              base   final
============= ============================================== ====== ======
west          observed port registers                        12 um  12 um
east          trace merge, status                            12 um  12 um
north         expected slices, ring node, timestamp          10 um  13 um
south         clock entry, reset synchronizers, scan         8 um   11 um
============= ============================================== ====== ======

The top's registers are not fenced into the strips. With fences, legalization left 127 to 710 cells unplaced, while the same netlist without fences placed legally in about a minute. The placer puts each register next to what it connects to, so the registers of the west column stay in the strips and those of the east column sit in the 15 um gap beside their channel's pins (run record "Top placement and the strip fences"):

========================================= ============= =======
unit                                      in its strip  in gaps
========================================= ============= =======
u_obs_ports                               748 (west)    748
u_exp_ports                               829 (north)   729
u_trace_merge                             810 (east)    1,363
u_ring_node, u_reg_master, u_timestamp    0 (north)     377
========================================= ============= =======

No cell lies over a channel or within 1 um of one. The channels route on M1 to M5. The top routes over them on M6 and M7 and places its repeaters in the spacings and strips. The east 12 um of the base die holds no pin and no fixed cell, so the final revision can give it up. In the final revision the east pins keep their order and vertical positions and move 12 um west with the edge, and the west, north and south pins stay where they are. The frozen netlists are placed, scan-stitched in the same chain order, clocked and routed again.

Clock tree
----------

The south clk pin drives a trunk up the spacing between the two columns, with a tap in the north strip and in each horizontal spacing. Each tap feeds the north-centre clock pins of the two channels below it and the top registers of its strip. The spacing between the columns runs from x = 194 to 209 um in the base and from 190 to 201 um in the final revision. A trunk without a jog in both revisions needs the pin between 194 and 201 um. The floorplan places it 3.5 um east of the west column (x = 197.5 um), inside the spacing of both revisions.

=============================== =================
clock point                     planned latency
=============================== =================
channel clock pin               300 ps
channel flops                   550 ps
channel SRAM clock pins         510 ps
top port registers              560 to 590 ps
other top registers             510 to 590 ps
every flop and SRAM pin         at most 595 ps
=============================== =================

Measured in the first full pass at the slow corner, the channel pins arrive at 253.6 to 283.8 ps, the channel's flops 238.3 to 315.2 ps after their pin and its SRAM pins 228.1 to 245.3 ps after it, and the top's flops at 498.0 to 569.8 ps. Flat, every flop and SRAM pin lies within 441.8 to 569.8 ps (run record "Top route and the first whole sign-off").

The budget is 300 ps from the die pin to a channel pin and 250 ps inside the channel, 550 ps in all, against the cap of 595 ps. SRAM clock pins are placed 40 ps ahead of the flops of their channel to cover the macro hold time and to help the read path. The spread from 510 to 590 ps leaves 20 ps of the 100 ps skew limit. The planned latencies above are targets; the measured ones are given before them.

Core ports are timed against a neighbour clock latency of 595 ps, for setup and for hold, so that outputs do not change before the neighbours capture them. The port registers must therefore be balanced close below that figure (planned 560 to 590 ps). The SDCs count every port budget from the mean clock arrival at the registers (at_mean_arrival of the sign-off library), and the 595 ps figure does not appear in them. Flat timing (scripts/flat_timing.tcl) reports the latency of the port registers once both trees are built, and that check has not been met or run on built trees.

Power grid
----------

The channel grid is M1 and M2 rails with M5 straps, which also cross the macros' M4 supply pins. The channel's supply pins are its M5 straps. The top grid is an M8 and M9 mesh that reaches the channels' M5 straps and the strips' rails through via stacks with the cut pitches that the DRC deck needs.

The specification's static IR-drop limit of 2.5% of 630 mV is shared between the levels, because their drops add:

=========== ======== ========
level       share    drop
=========== ======== ========
scb_channel 0.5%     3.15 mV
scb_top     2.0%     12.6 mV
total       2.5%     15.75 mV
=========== ======== ========

Every macro is counted at 2 mW (an estimate), so the top carries 80 x 2 = 160 mW of macro power before logic. Over the eight derived channel outlines (0.099 mm2) that is 1.6 W/mm2. Scaled from a drop of 1.3% at 1.6 W/mm2 with bumps 50 um apart and pad-wide feed points, the top's drop is about 1.3%, while the drop inside a channel is about 0.2%. The split of 0.5% and 2.0% stands in the locked limits and keeps margin at the top. The top is analysed with the channels' measured power, and its feed model is stated in the integration notes.

The channel's IR analysis feeds its M5 straps only where the top's via stacks land, with one set of points for each revision, so the drop along a strap between two stacks is counted in the channel. The pitch of the top's M8 straps, and with it the stack pitch, is chosen so that this drop keeps the channel within 0.5%. No IR analysis has been run at either level.

Scan
----

Every flop is a scan flop. Flops are swapped to SDFHx1_ASAP7_75t_R after synthesis and stitched by location after global placement by flow/common/scan.tcl. A chain never ends on the first stage of a synchronizer. Top chains are scan_in[3:0], and chain c of channel p is at index 4 + 8p + c.

=========== ====== ======= ===============
level       chains flops   chain length
=========== ====== ======= ===============
scb_channel 8      4,730   591 to 592
scb_top     4      5,606   1,401 to 1,402
=========== ====== ======= ===============

The lengths are from the scan shift check (Verification scripts, "Latest results"). The longest chain shifts in 14.0 us at 100 MHz. Each SDFHx1 drives only QN, so every flop inverts, and the polarity at scan_out follows from the chain length.

Timing budget
-------------

=========================================== =========================================================
item                                        budget
=========================================== =========================================================
uncertainty                                 30 ps setup, 8 ps hold
OCV derate                                  5% early and late on cells and nets, 10% on the macros
clock insertion and skew                    595 ps at most, 100 ps
SRAM read to L2 register                    240 ps access, 60 ps wire, 120 ps compare, about 470 ps with derates
I2 free-bank loop                           128-to-1 select, choice and decode, about 450 ps
CRC-32 state update                         32-input XOR tree, about 200 ps
top port register to channel pin            600 ps, leaving 370 ps inside the channel
trace_ready in the channel                  within the 370 ps, to the output register enable and log read
hold margin in the channel                  6 ps beyond its own sign-off, for flat timing of the die
ring crossing, asynchronous resets (func)   set_max_delay 1.0 ns
cell mix                                    SLVT on at most 32% of cells, LVT unrestricted
=========================================== =========================================================

Die port budgets, counted outside the die in func:

==================================== ========== ===================
ports                                direction  delay
==================================== ========== ===================
obs_valid, obs_header, obs_beat      input      550 ps
exp_valid, exp_header, exp_signature input      450 ps
exp_ready                            output     450 ps
trace_ready                          input      500 ps
trace_valid, trace_data              output     500 ps
status_*                             output     400 ps
ring_in_valid, ring_in_data          input      4 ns on ring_clk
ring_out_valid, ring_out_data        output     4 ns on ring_clk
==================================== ========== ===================

Every other port, and every port in shift, is given 40% of its clock's period outside the die. The channel constraints give 600 ps outside every channel port, and flat timing across the two levels confirms the split.

Verification
------------

The specification and the Python reference model came before the RTL. Two Murphi models check the ordering rules (Ordering models). One models the messages (insert, lookup, retire, timeout, flush). The other models the insert, lookup and scan pipelines cycle by cycle with the valid bits, the forwarding register and only the stalls and bypasses stated here, at one index with two banks and two keys. They run with ``make -C model/murphi``, outside CI.

The top-level testbench (tb/scb_top_tb.sv) is self-checking and is written from this specification and Interface independently of the RTL. It checks every trace record, exp_ready and register read against the reference model. tests/gen_cases.py writes the stimulus and expected records of each run into tests/cases/. The runs are named by their plusargs:

================== ==============================================================================
run                stimulus
================== ==============================================================================
+case=workload     three rounds of 128 inserts and 128 two-beat responses in random order on every channel, with duplicate keys, corrupted beats, wrong response codes and random reserved header bits, for the throughput figures
+case=ordering     the three cases of the ordering models (bank refill under a read in flight, scanner held at one index, three-cycle scanner step), three records in one cycle, duplicates retired oldest first, reordering within and across IDs, the response, direction and length compares, an insert and a lookup of one key one edge before, on and after the same edge, a retire seen by the next lookup, entries expiring together at one index, a retire freeing its bank
+case=backpressure the fifth duplicate waiting until the oldest retires, every slot of every bank full and one more insert (exp_ready falling and resuming), a flush while disabled, a waiting insert written after a flush
+case=rebuild      a polynomial write with inserts waiting in every stage and discards counted, a new polynomial on every channel, keys that collide under one polynomial and not under the other
+case=registers    every register of the top and of channel 0, the TIMEOUT clamp, unlisted indices, targets 9 to 15, packets passing the node, packets cut short, a second request while an access is held, test mode with the ring node on clk
+case=framing      lost first and last beats, the fields of an unmatched record, the beat count saturating at 255, a first beat inside an open response, a one-beat response closing two responses in one cycle, a first beat in the cycle after another, long responses cut by a core reset
+case=enable       disable in mid-response and enable again with beats dropped and counted until the next first beat, disable in mid-stream discarding every undecided lookup
+case=trace_stall  random trace_ready stalls with many records on every channel, each record exactly once, a full trace log with drops counted, round-robin order at the export
+case=one_beat     one-beat responses every cycle, legal one-beat lookups every other cycle while entries time out, truncations, framing beats, lookups and timeouts crowding the event queue, the queue's priority within one edge
+case=resets       a core reset in mid-traffic and mid-response, the first cycles after it, 4 ns core resets between two ring_clk edges while a write is open, a ring reset ending inside a core reset with a request waiting and a second core reset, ring resets during accesses with traffic on every channel
+case=timeout_cap  TIMEOUT written above the clamp, two channels with every slot full expiring together across the timestamp wrap, an older same-key entry still oldest just before it expires, a new entry of a key after the whole table expired
================== ==============================================================================

The workload run prints three figures, each the least over the eight channels. Each is 1,000 times the count divided by the cycles from the first event to the cycle after the last, so a burst with no bubble gives exactly the bound.

================== =============================================================== ============== ========
figure             count                                                           bound          measured
================== =============================================================== ============== ========
insert_per_kcycle  inserts accepted, in a burst of 128 inserts to free slots       at least 1,000 1,000
lookup_per_kcycle  lookups decided, over back-to-back two-beat responses           at least 500   501
beat_per_kcycle    observed beats checked, with obs_valid held high                at least 1,000 1,000
================== =============================================================== ============== ========

Each level is signed off with ``signoff`` in every mode at the slow and fast corners. Project scripts cover the rest (Verification scripts): a scan shift simulation through every chain, a four-state reset simulation in Icarus in which no control output is unknown, flat timing of the die with both levels' netlists and parasitics (insertion, skew and the channel port split), and the targets that the sign-off command does not measure. scripts/check_floorplan.py holds the placed design to the utilization, keep-outs, pin sides, macro orientation, chains and routing layers above. CI runs ``signoff run --only lock,design,bench`` on each level, the channel flow through placement with the floorplan check and ``signoff run --early`` on the placed channel, and ``signoff run --early`` on the top's synthesized netlist.

Results so far:

============================== ====================================================================== =======
check                          result                                                                 verdict
============================== ====================================================================== =======
testbench, RTL                 11 of 11 runs                                                          pass
coverage                       99.7% of lines, 99.6% of branches                                      pass
mutants                        29 of 30 (all), 17 of 20 (control)                                     pass
ordering models                messages 87,584 states, pipeline 314,128 states, no error              pass
channel placement              WNS +3.2 ps, no failing endpoint (ideal clocks)                        pass
top placement                  WNS +1.4 ps, no failing endpoint (ideal clocks, placed channel views)  pass
floorplan check                both placed levels                                                     pass
early sign-off                 lock, placement, SDC, constraints, exceptions, both modes and levels   pass
scan shift                     every chain of both levels, lengths as in Scan                         pass
reset X check                  RTL and synthesized netlists, 72 control outputs                       pass
targets                        5 of 9 met, channel spacing 14.99 to 15.04 um against 15 um            fail
============================== ====================================================================== =======

The placement figures are from the run records "Channel placement timing" and "Top placement and the strip fences". The targets check has no placement tolerance, and the snapped east column leaves a gap of 15.04 um. Its IR targets were not run, and its decision-bound target read an older bench run.

The first full pass took both levels to GDS and a whole sign-off run in both modes (run records "Channel global and detailed routing" and "Top route and the first whole sign-off"). Routing, LVS and equivalence pass at both levels and DRC at the channel. Setup, hold, IR drop, the top grid's via stacks and the flat-timing figures miss and are listed with their figures in signoff/pending. The final revision has not been built.

RTL freeze
----------

The RTL is frozen at commit daa3df6 ("Register the channel's reset at its pin"). The first full pass routed both levels from that RTL. One change was made and reverted in that pass: data enables in the trace merge (commit 3b3786b) raised the top's failing endpoints at the clock tree stage from 257 to 2,391, and commit 58aeaf3 restored the frozen RTL. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

The trace merge is the known candidate. At the top, trace_ready (500 ps outside) reaches the clock-gate enables of the eight slices, and the select from the slices across the die into trace_data is one cycle. Both miss setup at the slow corner by about 240 ps. Closing them needs a merge pipelined over the die with a registered ready, which adds at least one cycle between a channel and the trace pins.
