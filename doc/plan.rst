Plan
====

Chalcedony-SCB is an eight-channel transaction scoreboard in ASAP7 at 1.0 GHz. Each channel holds the transactions that the hardware reference model expects, matches every response that a bus monitor observes against the oldest expected transaction with the same key, and logs each mismatch, unmatched response and timeout. The channel is hardened once as ``scb_channel`` and placed eight times in ``scb_top``. Figures are at the slow corner (SS, 0.63 V, 100 C) unless a corner is named. The ports, registers, record formats and the behaviour seen at them are specified in Interface and are not repeated here.

The outlines and the die are derived from the synthesized area. Figures that rest on the typical-only SRAM view (macro timing, power and IR drop) are estimates.

Levels and revisions
--------------------

============ ========================== ======================= ==========================
level        instances                  macros                  sign-off configuration
============ ========================== ======================= ==========================
scb_channel  u_channel_0 to u_channel_7 10 fakeregfile_128x64   signoff/scb_channel.toml
scb_top      the die                    8 scb_channel           signoff/scb_top.toml
============ ========================== ======================= ==========================

The cell counts of both levels are given in the README ("Targets and results").

Two revisions of the layout are built from the same RTL and the same synthesized netlists. The base revision has the outline derived in Floorplan. The final revision gives up a 12 um strip along the full east edge to the grown trace-memory controller. Both revisions are judged against the same limits (signoff/scb_channel.limits.toml and signoff/scb_top.limits.toml). The final revision has sign-off configurations of its own (signoff/scb_channel_final.toml, signoff/scb_top_final.toml).

The number of hash banks is the parameter ``NUM_BANKS`` (3 to 6). A channel holds 2 x NUM_BANKS + 2 macros. The channel was synthesized at every value on one RTL (run record "Channel cell count against NUM_BANKS"):

========= ======= ====== ===================
NUM_BANKS cells   macros cell area (um2)
========= ======= ====== ===================
3         19,052  8      2,894
4         20,716  10     3,146
5         22,613  12     3,426
6         24,357  14     3,689
========= ======= ====== ===================

NUM_BANKS stays 4. The specification's size figures count placed cells and 80 macros, which is ten macros a channel. Four banks place at 22,153 cells, 3.7% under 23,000 (run record "Channel placement timing"). Five banks would place near 24,200 cells (an estimate from the four-bank ratio) with 96 macros.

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

The core reset crosses to the ring side as an event flag and its echo. The register master loads the flag with the inverse of the synchronized echo in every cycle of a core reset and for three clk cycles after it, and takes a request only once that window is over and the echo matches the flag again. The flag has no reset value, because an old echo must never count as the answer. The ring node copies the synchronized flag into its echo whenever no request is up, and while flag and echo differ it answers every request that is up, held or just received with data 0 and error 1. A new reset always makes the flag differ from the echo that the ring side holds, so resets at any spacing are each seen once, even one of 4 ns between two ring_clk edges, and no request is performed twice. During a held reset the echo follows the flag, so the ring side sees the core ready on two ring_clk edges in three, and a request raised on such an edge is failed one or two edges later. The ring side is ready again four ring_clk edges after edge k + 2 (20.0 ns measured at worst). A ring reset is latched and acknowledged through a flag in the other direction, with the outcome that Interface states.

The ring node's own reset takes effect two ring_clk edges after ring_rst_n is seen low, and until then the node runs on whatever state it holds, which at power-up is unknown. The latched flag as the register master sees it is therefore also raised while ring_rst_n or the ring-side synchronizer is low (asynchronous assertion, synchronous release). The core side then refuses requests from the second clk edge after it sees ring_rst_n low, and the flag stays raised without a gap until the ring node has left its reset and the acknowledge has cleared it. A request that the ring node holds from its power-up state is never accepted. Only this one signal is asserted from the pin, so the ring node keeps its synchronous reset and no flop needs an asynchronous reset. The combined term enters an existing two-stage synchronizer of the core side, and in test mode it is held off, because the ring node is then reset with the core (design review DR-19).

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

The oldest entry is chosen by the 16-bit insert time, with a wrap flag for each entry taken against the decision time, and expiry tests a circular window of insert times. Both comparisons are exact for every age below 2^16. The scanner retires at most one entry a step and then reads the same index again, and it moves on after NUM_BANKS + 1 steps at one index whatever it found, so each index costs at most NUM_BANKS + 1 steps. Without that limit a stream of short-lived inserts to one index holds the scanner there. A step takes two cycles when lookups leave every other read cycle free. When a lookup read falls on the cycle in which the scanner is ready again, which three-beat responses back to back do on every step, it takes three. A first beat in the cycle after another first beat is not looked up, which keeps one-beat responses from taking every read cycle. Every index is therefore revisited within::

   3 x 128 x (NUM_BANKS + 1) = 1,920 cycles at four banks

and the timeout is clamped to 30,720 cycles for every NUM_BANKS. At six banks the bound is 2,688 cycles, and 30,720 + 2,688 = 33,408 leaves more than 32,000 cycles below 2^16 for timeouts that wait for room in the event queue, so the clamp serves 3 to 6 banks.

Two timing facts keep a decision acting on the entry that its read found. A bank cleared at edge E can be written again at E + 1 at the earliest, because the free-bank choice reads the valid bits of the cycle before, and the decision edge is exactly one cycle after the snapshot edge. A stage added between the snapshot and the decision would need an entry tag.

The beats of a response are contiguous. scb_crc32 computes the data term of a beat in one cycle and folds it into the state in the next. A two-deep context queue holds matches whose signature is still running. Contexts and final signatures carry a response number, so a context pairs only with the signature of the same response. An open-response flag gives every framing break the outcome that Interface defines.

The scanner reads one index from every bank on a cycle with no lookup read. A lookup and a timeout never decide in the same cycle, and the later of the two sees the other's clear through the live valid bits.

Records come from check mismatches, unmatched lookups or timeouts, and framing breaks. The event queue has four entries and takes up to three records a cycle, in this order of priority: check mismatch, then lookup or timeout, then framing. The room is counted before the cycle's removal. A timeout is taken only when the queue has room for its record, otherwise the entry stays live and the scanner finds it again. Any other record that finds no room is dropped and counted. The queue moves one record a cycle into the log, or drops it with a count when the log is full. Each read cycle leads to at most one record, because a response with an unmatched record is not checked. In legal traffic records therefore arrive at no more than one a cycle on average, and a timeout waits only a few cycles for room.

trace_ready is the one channel input that is not registered at its pin. It enables the output register and the log read in the same cycle, so no record is shown twice.

Clearing CONTROL.enable discards the open response, its running signature, any context waiting for it, and every lookup and framing record decided after the edge at which the effective enable falls, and writes no record. A closed response whose lookup was decided is still checked. After the channel is enabled again, beats are dropped and counted until the next first beat. A polynomial write clears the valid bits, discards and counts the insert in the hash stage (at most one), keeps the skid buffer and holds I1 and L1 until the rebuild ends.

Top
---

================ ================ ======================================================================
unit             module           function
================ ================ ======================================================================
observed ports   scb_obs_ports    one register stage for 8 x 193 observed bits at the west edge
expected ports   scb_exp_ports    a two-entry slice per channel at the north edge, exp_ready registered
trace merge      scb_trace_merge  a two-entry slice per channel with registered ready, a round-robin stage per column, a two-entry output skid at the east edge
ring node        scb_ring_node    ring packets on ring_clk, reset-aware handshake crossing to clk
register master  scb_reg_master   reg_* bus from the crossing to the eight channels, one access at a time
timestamp        scb_timestamp    16-bit free-running count, registered into each channel
status           scb_status       status_* outputs, registered near the east edge
reset and test   scb_reset_sync,  reset synchronizers, test clock mux for the ring node
                 scb_clock_mux
================ ================ ======================================================================

SRAMs, clock gates, synchronizers and the clock mux are instantiated through wrappers (scb_ram_128x64, scb_clock_gate, scb_sync, scb_clock_mux). Clock gates map to ICGx1_ASAP7_75t_R with SE on scan_en. scb_ram_128x64 holds the macro together with the two clock gates of its ports.

Memories
--------

Every SRAM is fakeregfile_128x64 (1R1W, 8.36 x 33.6 um, pins on the west edge in M4, obstructions on M1 to M4). wmask_in is tied high. The platform ships only a typical view of the macro (tt_1.0_25.0), so the macro timing figures carry a 10% derate and are estimates. Derated, the read takes 240 ps from clock to data and setup and hold are 55 ps. The simulation model of the project has the LEF's pins and returns X for a read of the address written on the same edge, so that a missing forward fails the testbench.

The macro's clocks are gated. In scb_ram_128x64, rclk and wclk each pass a clock gate of their own, enabled by the same signal as ren_in or wen_in, so a port is clocked only in the cycles in which it is accessed. The Liberty view charges 1.345 pJ for every edge at each clock pin, so ungated clocks made the macros most of the channel's power (run record "Channel closure at the second RTL freeze"). ren_in and wen_in stay connected, because in shift the gates pass every edge.

============== ======= ============================= ===========================================
macros         count   rclk enabled by               wclk enabled by
============== ======= ============================= ===========================================
hash banks     8       always (tied high)            the bank's write_enable, from the I2 choice
trace log      2       log_read                      log_write
============== ======= ============================= ===========================================

A lookup or the scanner reads every bank in every cycle, so the banks' read clocks still run on every cycle. Synthesis removes their gates, whose enable is tied high, and the clock tree stage drives each bank read clock with a buffer at the macro. The read data holds between read edges, because the macro's only arc to rdata_out is from the rising rclk. The trace log relies on this when it loads its output register from a read made cycles earlier. Both gates of a macro pass the same clk edge, and wclk rises in exactly the cycles in which wen_in is high, so the model's read-during-write rule holds with the gated clocks.

Each channel holds 2 x NUM_BANKS bank macros and two trace-log macros, which is 10 a channel and 80 on the die at four banks.

Floorplan
---------

The floorplan follows the data. Observed streams enter from the west and trace records leave to the east, so the channels stand in two columns of four rows. Row r holds channel 2r in the west column and channel 2r + 1 in the east column, with row 0 at the north. Expected streams come down from the north edge over the channels above.

Channel outline. Utilization is the standard-cell area over the area left for cells, which is the core less the macro row with its pin channels. At 54% the core area is::

   A = A_cells / 0.54 + N_macros x (8.36 + 7) x 33.6

The synthesized four-bank channel has 3,593 um2 of standard cells after the scan swap (3,146 um2 of logic, 344 um2 added by the SDFHx1 swap of 4,725 flops and 103 um2 of taps and end caps) and 2,809 um2 of macros (run record "Channel outline from the synthesized area")::

   A = 3,593 / 0.54 + 10 x 15.36 x 33.6
     = 6,654 + 5,161 = 11,815 um2

The core is inset by 1.08 um (four rows) on every side of the outline. The die's aspect of 1.2:1, with the strips and spacings below, ties the channel width to its height as W = 2.4 H + 18.3 um. Solving (W - 2.16)(H - 2.16) = 11,815 um2 gives H = 68.0 um and W = 181.6 um, which is taken as 182 x 68 um. After snapping to rows and sites the core is 11,798 um2.

Macro row. The ten macros stand in one row along the south edge of the channel, each R0 with a 7 um channel on its pin side for pin access and hold buffers. Bank macros are placed west and in the middle, and the two trace-log macros east, next to the trace pins. The row takes 10 x 15.36 = 153.6 um of the 179.8 um core width (174.6 um in the final revision). A soft blockage covers each pin channel, so that global placement leaves it to repair and hold buffers. The macros span y = 1.10 to 34.70 um, and logic fills the band of about 31 um above them (32.6 um in the final revision). At five or six banks the row would need 184.3 or 215.0 um and the macro loop would start a second row, so the outline and die would be derived again.

Channel pins are on the west edge (observed) and the east edge (trace, status), both above the macro row, and on the north edge (expected west of the centre, clk at the centre, then rst_n, timestamp, reg_* and scan). Every channel is placed R0.

Die. The width is two channels, the spacing between the columns and the west and east strips. The height is four channels, three spacings and the north and south strips::

   base   12 + 2 x 182 + 15 + 12 = 403 um     8 + 4 x 68 + 3 x 15 + 10 = 335 um
   final  12 + 2 x 176.8 + 11 + 14.4 = 391 um 10 + 4 x 70 + 3 x 11 + 12 = 335 um

The base die is 403 x 335 um (1.20:1, 0.135 mm2). In the final revision the width left for the two columns and the east strip is 391 - 12 - 11 = 368 um. The channel keeps the base area of 12,376 um2 exactly. Of the outlines no wider than 178 um whose sides are whole nanometres, 176.8 x 70.0 um is the closest to square, and none lies on the row, site or track grid at that area. The east strip is then 14.4 um. The final core is 3,234 sites by 251 rows (174.64 x 67.77 um, 11,835 um2), 0.3% more than the base core, and the ten macros take 153.6 um of its width. Utilization was 54.1% at the floorplan against 54.3% in the base. The final die is 391 x 335 um (1.17:1, 0.131 mm2).

The lower-left corners of the channels are given below in um (x for the west and east column). The floorplan scripts snap them to the pin tracks, which puts the east column of the base at x = 209.04 um and its rows at y = 257.04, 174.0, 91.01 and 8.02 um. In the final revision every gap is 10.98 um.

===== ========= ============ ======= ============ =======
row   channels  base x       base y  final x      final y
===== ========= ============ ======= ============ =======
0     0, 1      12, 209.04   257.04  12, 199.78   252.96
1     2, 3      12, 209.04   174.00  12, 199.78   171.98
2     4, 5      12, 209.04   91.01   12, 199.78   91.01
3     6, 7      12, 209.04   8.02    12, 199.78   10.03
===== ========= ============ ======= ============ =======

============= ============================================== ====== ======
strip         intended contents                              base   final
============= ============================================== ====== ======
west          observed port registers                        12 um  12 um
east          trace merge output stage, status               12 um  14.4 um
north         expected slices, ring node, timestamp          10 um  12 um
south         clock entry, reset synchronizers, scan         8 um   10 um
============= ============================================== ====== ======

The top's registers are not fenced into the strips, because legalization left cells unplaced inside fences (run record "Top placement and the strip fences"). The placer puts each register next to what it connects to, so the registers of the west column stay in the strips and those of the east column sit in the 15 um gap beside their channel's pins. The observed port registers are the exception, because placed freely the east column's slices sit beside their channel, far from their pins, and the outside driver then takes the whole wire (run record "Post-route ECO rounds"). The place stage therefore puts each observed register on a legal site in the west strip, in the row nearest its pin, with each slice's clock gate and valid register at the middle of its registers, and holds them there through global placement (run record "Port registers at their pins").

No cell lies over a channel or within 1 um of one. The channels route on M1 to M5. The top routes over them on M6 and M7 and places its repeaters in the spacings and strips. The east 12 um of the base die holds no pin and no fixed cell, so the final revision can give it up. In the final revision the east pins keep their order and vertical positions and move 12 um west with the edge, and the west, north and south pins stay where they are. The frozen netlists are placed, scan-stitched in the same chain order, clocked and routed again.

Clock tree
----------

The south clk pin drives a trunk up the spacing between the two columns, with a tap in the north strip and in each horizontal spacing. Each tap feeds the north-centre clock pins of the two channels below it and the top registers of its strip. The spacing between the columns runs from x = 194 to 209 um in the base and from 188.8 to 199.8 um in the final revision. A trunk without a jog in both revisions needs the pin between 194 and 199.8 um. The floorplan places it 3.5 um east of the west column (x = 197.5 um), inside the spacing of both revisions.

The insertion cap and the skew limit (Timing budget) count every flop and SRAM clock pin of the die at once, so the die window runs from 495 to 595 ps at the slow corner, centred on 545 ps. It is shared between the levels:

================================== ================ ==========================================================
share                              budget           set by
================================== ================ ==========================================================
channel window after its pin       60 ps, routed    the channel's tree; SRAM pins included
spread of the eight channel pins   15 ps            the top's trunk and its padding
top registers                      inside the die   the top's register branches and their padding
                                   window
port registers                     560 to 590 ps    below the neighbours' latency (DR-15)
die window                         495 to 595 ps    both levels, flat
================================== ================ ==========================================================

Arrivals are read midway between the early and the late derated latency at each corner, as the sign-off library reads them. The top pads each channel pin so that the midpoint of the channel's own window (from clock_tree.txt of the routed channel) lands on 545 ps, and its register branches to 545 ps. A channel window centred in this way leaves 12.5 ps on each side for the spread of the channel pins and the top registers. The fast corner has no limit of its own. Its window is reported beside the slow one.

Top clock tree
~~~~~~~~~~~~~~

The top's clock tree stage (flow/scb_top/cts.tcl) builds the trunk of SLVT BUFx24 buffers with a tap at the south strip (4 um above the die edge) and one 5 um above each row of channel pins. Each channel pin gets a branch and a repeater right above the pin. Every top register is served by the tap nearest its height: the south strip's registers (the reset synchronizers and the scan ends) by the south tap, the others by the tap of their strip or spacing. Ungated registers are grouped by tap, side and 50 um of distance from the trunk behind a group buffer. Clock gates, group buffers and the test clock mux are the branches. The branches of one tap and side hang on a spine of repeaters 50 um apart at the tap's height, through a drop for the branches within 20 um of each other, and a gate whose registers spread over more than 60 um is split into parts behind buffers. The tree builder fills in below each branch only.

Each spine's root takes a delay chain that its register branches share, as long as 85% of the smallest gap among them, and each branch is then padded with BUFx4f buffers to the centre of the die window (545 ps). A branch with registers at the die's data ports, found from the timing paths that start or end at those ports, is padded to 575 ps instead, the middle of the port registers' share. The padding chains are placed at one point and read short until they are legalized, so after legalization a branch more than 6 ps past its target loses pads from its chain. The test clock mux branch, which carries clk to the ring node in the shift mode, is timed with test_mode at 1 and padded like the others. The channel pins are padded with SLVT buffers to the latest channel pin and trimmed by the size of their repeater.

Channel clock tree
~~~~~~~~~~~~~~~~~~

The channel's clock is built by its clock tree stage (flow/scb_channel/cts.tcl), by query on the placed netlist, in both revisions. The channel outline is 182 x 68 um (176.8 x 70 um in the final revision) with the clk pin at the north centre and the ten SRAMs in one row along the south edge. Its registers fill the band of about 31 um above the SRAMs and the trace log's corner east of the macro row, at about 0.7 registers a square micron, unevenly: 1,321 are ungated, and 31 clock gates drive from 32 to 832 registers each, spread over up to 137 um. Twelve more gates drive one SRAM clock pin each. The banks' read-clock gates have their enable tied high, and synthesis removes them, so the eight bank read clocks hang on clk in the netlist.

A fixed H-tree or a spine over the outline would put taps over the macro row, where no register stands, and leave the trace log's corner 45 um from its nearest tap. The channel's tree is therefore a tree of halves over its leaf drivers: the set of leaf drivers is cut in two at the median of its wider side, each half again, down to taps of four or five leaf drivers, and each branch point is a buffer at the centre of the two below it. Every register has the same structure from the clk pin:

======= ================================================== ======================================================
level   cells                                              placement and span
======= ================================================== ======================================================
root    one BUFx12f                                        3 um below the clk pin
tree    six levels of BUFx12f, 1 to 32 a level             at the centre of the two branches below
taps    64, BUFx8 sized from BUFx5 to BUFx16f to balance   at the centre of their four or five leaf drivers
leaf    clock gates (ICGx1 to ICGx8DC) and buffers for the at the centre of their registers; at most 24 registers
        ungated registers (BUFx2 to BUFx16f)               within 30 um (width plus height)
======= ================================================== ======================================================

A clock gate whose registers spread wider than one leaf is split by location: its registers are cut into leaf groups by the same halving, the first group keeps the gate and every other group gets a copy with the same enable and test enable. The clock gates are therefore at one depth with the ungated leaf drivers, one leaf driver's delay ahead of their registers.

The SRAM clocks have a shorter tree of their own from the root: four levels of halves over the ten macros, one tap a macro, which feeds the macro's two pins. Each pin is driven at the macro: a read or write gate sized ICGx8DC, or a BUFx12f at an ungated bank read clock. A 25 fF macro clock pin is as much load as forty registers. The SRAM taps are padded so that the SRAM pins arrive 15 ps ahead of the registers' mean, which keeps them inside the channel's window and covers part of the macro's hold time; the rest of the hold at the SRAM inputs is met on the data side by hold buffers.

The gate copies add their SE pins to the scan enable tree, which the stage buffers with the functional mode's case analysis lifted, as the place stage does. The stage balances at the slow corner with the placement's parasitics. Leaf drivers are sized one step at a time until their own delay is the median leaf delay, and a leaf still early at the smallest size gets a BUFx2 in front. Taps are then sized to the median arrival of their registers, the leaves sized again to the median register arrival, every leaf whose registers see more than 70 ps of slew sized up, and the SRAM taps padded. The nets above the taps (79 in the base channel) carry a non-default rule of double spacing on M4 and M5. The kit allows wires of 24 or 120 nm only on these layers. Double width is not used, because the router does not clear its markers on those nets, and 120 nm wires break the kit's 72 nm wide-metal spacing in sign-off's routing check (run record "Channel clock tree"). The global router takes clock nets ahead of signal nets, on the clock layers M4 and M5.

The deepest gate enables are the banks' write enables, the output of the I2 free-bank choice, and the enables of the ingest stage's gate, which drives its copies as well. The routed channel window of each revision is given in the README ("Targets and results").

Core ports are timed against the neighbours' clock latency (Integration notes, "Neighbour clock latency"), for setup and for hold, so that outputs do not change before the neighbours capture them. The port registers are therefore padded close below it, to 575 ps in their share. The SDCs count every port budget from the mean clock arrival at the registers (at_mean_arrival of the sign-off library), and the neighbours' latency does not appear in them. Flat timing (scripts/flat_timing.tcl) reports the latency of the port registers on the built trees of both levels.

Power grid
----------

The channel grid is M1 and M2 rails with M5 straps (0.12 um wide, in VDD and VSS pairs every 4.32 um), which also cross the macros' M4 supply pins. The channel's supply pins are its M5 straps.

The top grid has the same rails and M5 straps in the strips and spacings, and an M8 and M9 mesh over the whole die whose M9 straps are the block's supply pins:

===== =========== ======== ============ ================================================
layer width       spacing  pitch a rail role
===== =========== ======== ============ ================================================
M5    0.12 um     0.072 um 4.32 um      strips and spacings; the channels' own straps below
M8    0.576 um    0.6 um   2.7 um       feed rows; a via stack at every crossing with an M5 strap of the same rail
M9    2.8 um      1.0 um   8.0 um       supply pins; two straps of each rail under every bump pad
===== =========== ======== ============ ================================================

M8 stays below 0.64 um, because each stack's M6 landing is as tall as the M8 strap above it and M6 may be at most 0.64 um wide (M6.W.2). The stacks from M5 to M8 and the vias from M8 to M9 are given cut pitches of 0.08 and 0.114 um, so that V5, V6 and V7 keep the deck's spacing of 45 nm and the M8-to-M9 arrays stream without loss.

The specification's static IR-drop limit of 2.5% is shared between the levels, because their drops add. The command judges the drop against the supply of its power corner (0.7 V at the typical corner):

=========== ======== ========
level       share    drop
=========== ======== ========
scb_channel 1.0%     7.0 mV
scb_top     1.5%     10.5 mV
total       2.5%     17.5 mV
=========== ======== ========

The split follows the drops that the two levels measured on one grid at the same power, about 41:59 (run record "Power grid and IR feed"). The command adds power.macro_mw (2 mW, the specification's estimate) to each SRAM's own Liberty power, which is 1.345 pJ for each edge on each clock pin in the kit's view. Its IR figure is therefore stricter than the specification's 2 mW estimate.

The top is fed at the chip's bumps as the integration notes state them. Each rail's bumps stand 50 um apart, the VDD array from (26.5, 17.5) um and the VSS array half a pitch from it in x and y, and each bump feeds the M9 straps of its rail under its 16 um pad (scripts/top_ir_sources.py writes these points). The channel is fed only where the top's via stacks land on its M5 straps, at the crossings with the M8 rows (scripts/channel_ir_sources.py), so the drop along a strap between two stacks is counted in the channel. With M8 rows every 2.7 um a rail, no channel point lies more than 2.9 um from a feed row.

The channel keeps its M5 straps every 4.32 um, because half that pitch takes twice the M5 tracks of the channel's top routing layer for a drop already inside its share (run record "Power grid and IR feed"). The routed drops are given in the README ("Targets and results").

Scan
----

Every flop is a scan flop. Flops are swapped to SDFHx1_ASAP7_75t_R after synthesis and stitched by location after global placement by flow/common/scan.tcl. A chain never ends on the first stage of a synchronizer. Top chains are scan_in[3:0], and chain c of channel p is at index 4 + 8p + c.

Each channel has eight chains and the top four. The place stage writes the chains and their lengths to scan_chains.txt, and the lengths are given in the README ("Targets and results"). Each SDFHx1 drives only QN, so every flop inverts, and the polarity at scan_out follows from the chain length.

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
trace_ready at the top                      470 ps after the 500 ps outside and the uncertainty, to the output skid at the east edge only
trace merge, column to output stage         one crossing of the die a cycle, always starting at a flop
hold margin in the channel                  6 ps beyond its own sign-off, for flat timing of the die
boundary margin in the tops                 hold 10 ps on the channels' outputs, read with their early arcs at 0.92; setup 30 ps at the channels' rst_n and scan_out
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

A SymbiYosys proof (tests/formal/pairing.sby) covers one rule of the check that no run can reach: the final signature and the context at the heads of their two queues always carry the same response number, neither queue holds more than its two slots and the context queue never holds two, from any reset and under any stimulus and enable, with the bank data left free. The queues' age compare is therefore never used. It runs in a few seconds with ``sby -f tests/formal/pairing.sby -d build/formal/pairing``, outside CI.

The top-level testbench (tb/scb_top_tb.sv) is self-checking and is written from this specification and Interface independently of the RTL. It checks every trace record, exp_ready and register read against the reference model. Its SRAM model (tb/fakeregfile_128x64.sv), which sign-off also takes for the macro, fails a run when a port clock rises while that port's enable is low, so a clock gate that no longer closes is seen. The scan shift simulation opens every gate and turns this check off with +sram_free_clocks. tests/gen_cases.py writes the stimulus and expected records of each run into tests/cases/. The runs are named by their plusargs:

================== ==============================================================================
run                stimulus
================== ==============================================================================
+case=workload     three rounds of 128 inserts and 128 two-beat responses in random order on every channel, with duplicate keys, corrupted beats, wrong response codes and random reserved header bits, for the throughput figures
+case=ordering     the three cases of the ordering models (bank refill under a read in flight, scanner held at one index, three-cycle scanner step), three records in one cycle, duplicates retired oldest first, reordering within and across IDs, the response, direction and length compares, an insert and a lookup of one key one edge before, on and after the same edge, a retire seen by the next lookup, entries expiring together at one index, a retire freeing its bank
+case=backpressure the fifth duplicate waiting until the oldest retires, every slot of every bank full and one more insert (exp_ready falling and resuming), a flush while disabled, a waiting insert written after a flush
+case=rebuild      a polynomial write with inserts waiting in every stage and discards counted, a new polynomial on every channel, keys that collide under one polynomial and not under the other
+case=registers    every register of the top and of channel 0, the TIMEOUT clamp, unlisted indices, targets 9 to 15, packets passing the node, packets cut short, a second request while an access is held, test mode with the ring node on clk
+case=framing      lost first and last beats, the fields of an unmatched record, the beat count saturating at 255, a first beat inside an open response, a one-beat response closing two responses in one cycle, a first beat in the cycle after another, long responses cut by a core reset
+case=enable       four rounds of disables falling at every edge from the first beat to past the check of one-, two- and four-beat matched responses and of responses cut by a first beat, with right and wrong signatures, each response left live or checked, two disables in a row with a matched response open, then a disable in mid-response and enable again with beats dropped and counted until the next first beat, disable in mid-stream discarding every lookup decided after the enable falls
+case=trace_stall  random trace_ready stalls with many records on every channel, each record exactly once, a full trace log with drops counted, round-robin order at the export, all eight channels logging at once and without a pause, first with trace_ready toggling every cycle and then with it held high
+case=one_beat     one-beat responses every cycle, legal one-beat lookups every other cycle while entries time out, truncations, framing beats, lookups and timeouts crowding the event queue, the queue's priority within one edge
+case=resets       a core reset in mid-traffic and mid-response, the first cycles after it, a core reset with every channel disabled and its expected stream held at the head, in the skid buffer and in the top's slice, 4 ns core resets between two ring_clk edges while a write is open, pairs of core resets of 4 ns and of 1, 2, 5, 10 and 20 cycles spaced by 1 to 20 cycles and runs of eight, with a SCRATCH write arriving before, during, between and after the pulses, a ring reset ending inside a core reset with a request waiting and a second core reset, ring resets during accesses with traffic on every channel, a core reset seen by the ring side while it answers an IDENTITY read and drops a second request
+case=timeout_cap  TIMEOUT written above the clamp, two channels with every slot full expiring together across the timestamp wrap, an older same-key entry still oldest just before it expires, a new entry of a key after the whole table expired
+case=powerup      every register at a random power-up value (the run adds +verilator+rand+reset+2 +verilator+seed+15), ring_rst_n high until rst_n is released, ACCESSES and SCRATCH from the first request on, traffic on every channel, then both resets falling together in operation and released core first, ring first and together, and a ring reset falling between the sampling of a write's word 3 and its request
================== ==============================================================================

The workload run prints three figures, each the least over the eight channels. Each is 1,000 times the count divided by the cycles from the first event to the cycle after the last, so a burst with no bubble gives exactly the bound.

================== =============================================================== ==============
figure             count                                                           bound
================== =============================================================== ==============
insert_per_kcycle  inserts accepted, in a burst of 128 inserts to free slots       at least 1,000
lookup_per_kcycle  lookups decided, over back-to-back two-beat responses           at least 500
beat_per_kcycle    observed beats checked, with obs_valid held high                at least 1,000
================== =============================================================== ==============

Each level is signed off with ``signoff`` in every mode at the slow and fast corners. Project scripts cover the rest (Verification scripts): a scan shift simulation through every chain, a four-state reset simulation in Icarus in which no control output is unknown, flat timing of the die with both levels' netlists and parasitics (insertion, skew and the channel port split), and the targets that the sign-off command does not measure. scripts/check_floorplan.py holds the placed design to the utilization, keep-outs, pin sides, macro orientation, chains and routing layers above. CI runs ``signoff run --only lock,design,bench`` on each level, the channel flow through placement with the floorplan check and ``signoff run --early`` on the placed channel, and ``signoff run --early`` on the top's synthesized netlist.

Both revisions are closed with a post-route ECO and incremental ECO rounds (run record "Post-route ECO rounds"). The final channel ends with a marker stage, which moves a buffer off an SRAM's edge when the rounds leave a router marker there. Both tops end with a setup stage, which steps delay cells down in size on paths short of 10 ps of setup where hold keeps 10 ps (run record "Channel clock tree"). The README gives the verdict of every level and revision, and signoff/pending lists each remaining miss with its figure.

RTL freeze
----------

The RTL is frozen at commit 613fdac. Both revisions of both levels are laid out from the synthesized netlists of this freeze.
