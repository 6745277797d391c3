Integration notes
=================

Chalcedony-SCB (``scb_top``) is one eight-channel scoreboard cluster, placed four times on the chip with one channel for each monitored bus port. It runs on the chip's core clock at 1.0 GHz and is reached for configuration over the register ring. It is delivered in two revisions built from the same synthesized netlists, and each is handed over as GDS, LEF, Liberty, netlist, SPEF and SDC.

============ ============== ========================== =====================================
revision     die (um)       channels (um)              east edge
============ ============== ========================== =====================================
base         403 x 335      182 x 68, 15 um apart      x = 403 um
final        391 x 335      176.8 x 70, 10.98 um apart x = 391 um, 12 um ceded to the trace-memory controller
============ ============== ========================== =====================================

Both revisions are built from the synthesized netlists of the current RTL freeze (Plan, "RTL freeze"), with the same scan chains in the same order. The base die follows from the synthesized area of the channel, and the final outline keeps the channel's area exactly (Plan, "Floorplan").

Status
------

The base revision is signed off as a whole: both its levels pass sign-off, and the project's own checks pass, flat timing across both levels among them (run record "Build from an empty folder on the feeder rule"). The final revision is not signed off: its channel passes sign-off in the same build, and its top is not finished. Every open item is listed in signoff/pending with its figure. The README gives the verdict of each level and revision and the run of every figure. Figures that rest on the typical-only SRAM view (SRAM timing, SRAM power and with it the IR drop) are estimates.

Pins
----

Signal names, widths and behaviour are given in Interface. Per-channel buses are packed with channel 0 in the low bits. West and east pins are on M4 and north and south pins on M5, each 0.192 um deep and 0.024 um wide on the 48 nm track grid. The positions below are pin centres in the base floorplan. The layer and position of every pin are in the pin file of each revision.

======= ====== ========================================================= ======================== ===================================================================
edge    pins   ports                                                     position (um)            order
======= ====== ========================================================= ======================== ===================================================================
west    1,544  obs_valid, obs_header, obs_beat                           y = 9.0 to 324.0         one group per channel in monitor order, channel 0 at the north end, each pair of channels beside its row
north   848    exp_valid, exp_ready, exp_header, exp_signature           x = 13.0 to 193.0, and   one group per channel above its column (even channels west, odd east)
                                                                         x = 210.0 to 390.0
north   36     ring_clk, ring_rst_n, ring_in_valid, ring_in_data,        x = 196.0 to 207.0       above the spacing between the columns
               ring_out_valid, ring_out_data
south   1      clk                                                       x = 197.484              in the spacing between the columns of both revisions
south   71     rst_n, scan_en, test_mode, scan_in                        x = 13.0 to 199.5        west of clk
south   68     scan_out                                                  x = 203.5 to 390.0       east of clk
east    170    trace_valid, trace_ready, trace_data, status_*            y = 10.0 to 323.0        trace pins from the north, then the status pins
======= ====== ========================================================= ======================== ===================================================================

No north or south pin lies in the east 12 um of the base die (x > 391 um), so each keeps its position in the final revision. In the final revision the 170 east pins lie at x = 390.904 um (base 402.904 um) with the same y, layer and order, and all other 2,568 pins are where they are in the base. scripts/final_targets.py measures this on the final databases. The pin file of each revision is part of its hand-off views.

Clocks
------

========= ================= ======================================================== ======
clock     frequency         source                                                   pin
========= ================= ======================================================== ======
clk       1.0 GHz           the chip's core clock, shared with the neighbours        south
clk       100 MHz in shift  the chip's test clock                                    south
ring_clk  100 MHz           the chip's register ring, asynchronous to clk            north
========= ================= ======================================================== ======

With test_mode high the ring node runs on clk, and ring_clk is not used. The insertion delay from the clk pin to every flop and SRAM clock pin is held to the cap and skew of the Plan ("Timing budget"), and the Plan ("Clock tree") sets the latencies of the channel flops and the port registers. Measured flat on the routed base revision, every flop and SRAM clock pin lies between 503.8 and 583.2 ps at the slow corner (skew 79.4 ps) and between 311.3 and 382.4 ps at the fast corner (skew 71.1 ps), which meets the cap and the skew (run record "Build from an empty folder on the feeder rule"). The top's clock feeders are routed on a spacing rule with a free track each side, and the clock round pads each branch again on the routed extraction (run record "Channel clock tree", "Feeder spacing"). The final top on this flow is not finished, so the final revision's window is not measured.

Neighbour clock latency
-----------------------

The port budgets in the Plan (Timing budget) assume that every neighbour clocks its own port registers 595 ps after the clock edge at its clock pin, and that clk reaches this block's pin and the neighbours' pins in phase. Skew between those pins is the chip's to budget. The block is timed so that:

- an input may change from 595 ps after the edge (the neighbour's launch with no delay outside the block) and must be stable by 595 ps plus its input delay,
- an output changes no earlier than 595 ps after the edge that launched it, so it never races the neighbour's capture, and is stable by one period plus 595 ps after that edge, less its output delay.

The budgets outside the block, counted from the mean clock arrival at the block's registers, are:

=========================================== ========= ===================== ==================
ports                                       direction max delay outside     min delay outside
=========================================== ========= ===================== ==================
obs_valid, obs_header, obs_beat             input     550 ps                0
exp_valid, exp_header, exp_signature        input     450 ps                0
exp_ready                                   output    450 ps                0
trace_ready                                 input     500 ps                0
trace_valid, trace_data                     output    500 ps                0
status_*                                    output    400 ps                0
ring_in_*, ring_out_* (ring_clk)            both      4,000 ps              0
scan_en, test_mode, scan_in, scan_out       both      400 ps                0
=========================================== ========= ===================== ==================

In the functional mode scan_in is given two cycles, because scan_en holds every scan mux on its functional input there. rst_n and ring_rst_n are asynchronous and are only held to 1.0 ns to their first synchronizer stage.

The 595 ps is a slow-corner figure. At the fast corner the neighbours' latency is taken to scale with the block's own. Measured flat at the slow corner on the routed base revision, the port registers lie at 563.8 to 583.2 ps (observed inputs 571.0 to 583.2 ps, expected inputs 568.9 to 582.5 ps, trace_ready 572.9 to 573.7 ps, exp_ready 573.2 to 578.8 ps, trace outputs 563.8 to 574.9 ps, status outputs 567.9 to 578.6 ps), inside their share of the Plan ("Clock tree"), which flat timing checks at the slow corner (run record "Build from an empty folder on the feeder rule"). The final revision's port registers are not measured on the current flow.

Resets
------

=========== ====== ================ ======================================
pin         edge   domain           minimum width
=========== ====== ================ ======================================
rst_n       south  core (clk)       3 cycles of clk (3 ns in function)
ring_rst_n  north  ring (ring_clk)  3 cycles of ring_clk (30 ns)
=========== ====== ================ ======================================

Both resets are active low and asynchronous at the pin, and each is synchronized in its own domain. Either can be applied alone while the other domain runs. What each reset does at the ports is given in Interface (Clocks and resets).

A core reset alone clears the channels, the port slices and the trace merge, and the ring keeps working. An access open on the core side when a core reset starts completes on the ring with data 0 and error 1, and so does a request that arrives while the core is in reset or before the ring side has seen the core leave reset (up to five ring_clk cycles after it). Every core reset is seen by the ring side at any spacing, even one of 4 ns between two ring_clk edges, and no access is performed twice. Software must treat an error response as an access whose outcome is unknown. A ring reset alone drops every packet in flight on the ring. An access that the core side has started is performed once and gives no ring response, and the channels and their traffic run on. No port accepts a transfer while the logic behind it is in reset.

At power-up both resets must be applied, and ring_rst_n must be low no later than the first release of rst_n. The two can then be released in either order and at any spacing, and the core side performs no register access that the ring node presents from its power-up state (Interface, Clocks and resets, and design review DR-19).

Power
-----

The supply nets are VDD and VSS at 0.63 V (slow corner). The block's grid is an M8 and M9 mesh over the whole die, and its supply pins are the M9 straps (2.8 um wide, a strap of each rail every 8 um). The block's IR-drop analysis takes the chip's feed as:

- bumps of each rail 50 um apart, the VDD array from (26.5, 17.5) um and the VSS array offset from it by 25 um in x and y, in the block's coordinates,
- each bump feeding the M9 straps of its rail under its 16 um pad (two straps), at points 2 um apart along the pad, not at a single point,
- the bumps as ideal sources, so the drop in the package and the bump network is the chip's.

The final revision keeps the same bump map and loses the bumps over its ceded east strip. The specification's static IR-drop limit is shared between each channel and the top grid (Plan, "Power grid"). Each channel is analysed fed at the top's via stacks. The command counts every SRAM at its Liberty power plus 2 mW. Bumps further apart, or feeds at single points, are outside the analysis.

Scan
----

Scan is full, with every flop a scan flop, and shifts at 100 MHz with test_mode and scan_en high. The top has four chains and each channel eight, 68 in all. scan_in[3:0] and scan_out[3:0] are the top's chains, and chain c of channel p is scan_in[4 + 8p + c] to scan_out[4 + 8p + c]. The chain lengths are given in the README ("Targets and results"). Every scan flop drives only QN, so a chain of odd length inverts its pattern at scan_out. The final revision keeps the chain order of the base revision.

scan_en reaches the top's scan flops and the eight channels through a buffer tree of four levels from the middle of the die. Inside a channel it passes a chain of repeaters of about 2.2 ns to the farthest scan enable (flat timing of the base revision, run record "Scan enable tree"). The channel's timing views are written in the functional mode, where scan_en and test_mode are held at 0, so they carry no check at the channels' scan_en pins, and the top's own timing in the shift mode does not see the path into the channels. Flat timing in the shift mode does, and it is the figure for that path.

Routing layers
--------------

========== ======================================================
layers     use
========== ======================================================
M1 to M5   inside the channels
M6, M7     top-level signals, over the channels and in the strips
M8, M9     power mesh of the whole die
========== ======================================================

The block uses every layer over its whole area, so the chip routes no signal across it.

Final revision
--------------

The final revision gives up a 12 um strip along the full east edge. The east pins keep their order and vertical positions and move 12 um west with the edge. The west, north and south pins stay where they are, and the die height is unchanged. Inside, the channels become 176.8 x 70.0 um at the same area, 10.98 um apart, and are placed, clocked and routed again from the frozen netlists. The clk pin at x = 197.484 um lies in the spacing between the columns in both revisions (194 to 209 um in the base, 188.8 to 199.8 um in the final revision). Both revisions are judged against the same limits.

Hand-off views
--------------

Each revision's views are built by one make target and are not kept in the repository:

================ ======================= ======================================================================
revision         target                  folder
================ ======================= ======================================================================
base             make views              build/handoff/base
final            make final-views        build/handoff/final
================ ======================= ======================================================================

Each folder holds, for scb_channel and scb_top: the GDS (LEVEL.gds, the channel's layout merged into the top's), the LEF abstract (LEVEL.lef), Liberty timing models at the slow, fast and typical corners (LEVEL_slow.lib and so on, each written in a session of its own with no derate and no driving cell), the final netlist (LEVEL.v), SPEF for each corner (LEVEL_slow.spef and so on, one extraction, since the kit has one set of rules), the SDC of each mode (LEVEL_func.sdc, LEVEL_shift.sdc) and the pin file (LEVEL.pins: name, direction, edge, layer and centre in um of every pin).

Each Liberty model holds one delay an arc, the late one. Timed with the SDC's 5% early derate, a clock-to-output arc can read later than the fastest path through the block (run record "Final top hold round"), so the hold round of both tops times the channels' early arcs at 0.92. Hold against these models' outputs needs the same allowance, or flat timing with the SPEF.

The SRAM (fakeregfile_128x64) has only a typical Liberty view. Its timing at the slow and fast corners is the typical view with a 10% derate, and its power is the typical view's clock-pin energy plus the specification's 2 mW. SRAM timing, the block's power and its IR drop rest on that view and are estimates.
