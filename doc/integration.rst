Integration notes
=================

Chalcedony-SCB (``scb_top``) is one eight-channel scoreboard cluster, placed four times on the chip with one channel for each monitored bus port. It runs on the chip's core clock at 1.0 GHz and is reached for configuration over the register ring. It is delivered in two revisions built from the same synthesized netlists, and each is handed over as GDS, LEF, Liberty, netlist, SPEF and SDC.

============ ============== ==============================================
revision     die (um)       east edge
============ ============== ==============================================
base         375 x 311      x = 375 um
final        363 x 311      x = 363 um, 12 um ceded to the trace-memory controller
============ ============== ==============================================

Nothing has been measured yet. No synthesis, layout or sign-off run exists, so every figure below comes from the Plan. Figures marked as estimates rest on planned cell counts, on the 2 mW assumed for each SRAM, or on the typical-only SRAM view, and will be replaced by measured ones.

Pins
----

Signal names, widths and behaviour are given in Interface. Per-channel buses are packed with channel 0 in the low bits. The layer and position of every pin are in the pin file of each revision.

======= ====== ========================================================= ===================================================================
edge    pins   ports                                                     order
======= ====== ========================================================= ===================================================================
west    1,544  obs_valid, obs_header, obs_beat                           one group per channel in monitor order, channel 0 at the north end
north   884    exp_valid, exp_ready, exp_header, exp_signature           one group per channel above its column (even channels west, odd east)
north          ring_clk, ring_rst_n, ring_in_valid, ring_in_data,        near the middle of the edge, between the expected groups
               ring_out_valid, ring_out_data
south   140    clk                                                       x = 183.5 um in both revisions
south          rst_n, scan_en, test_mode, scan_in, scan_out              beside clk
east    170    trace_valid, trace_ready, trace_data, status_*            trace pins and then the status pins
======= ====== ========================================================= ===================================================================

No north or south pin lies in the east 12 um of the base die, so each keeps its position in the final revision.

Clocks
------

========= ================= ======================================================== ======
clock     frequency         source                                                   pin
========= ================= ======================================================== ======
clk       1.0 GHz           the chip's core clock, shared with the neighbours        south
clk       100 MHz in shift  the chip's test clock                                    south
ring_clk  100 MHz           the chip's register ring, asynchronous to clk            north
========= ================= ======================================================== ======

With test_mode high the ring node runs on clk, and ring_clk is not used. The insertion delay from the clk pin to any flop or SRAM clock pin is at most 595 ps, with skew within 100 ps. The planned latency is 550 ps at the channel flops and 560 to 590 ps at the port registers (estimates).

Neighbour clock latency
-----------------------

The port budgets in the Plan (Timing budget) assume that every neighbour clocks its own port registers 595 ps after the clock edge at its clock pin, and that clk reaches this block's pin and the neighbours' pins in phase. Skew between those pins is the chip's to budget. The block is timed so that:

- an input may change from 595 ps after the edge (the neighbour's launch with no delay outside the block) and must be stable by 595 ps plus its input delay,
- an output changes no earlier than 595 ps after the edge that launched it, so it never races the neighbour's capture, and is stable by one period plus 595 ps after that edge, less its output delay.

The 595 ps is a slow-corner figure. At the fast corner the neighbours' latency is taken to scale with the block's own.

Resets
------

=========== ====== ================ ======================================
pin         edge   domain           minimum width
=========== ====== ================ ======================================
rst_n       south  core (clk)       3 cycles of clk (3 ns in function)
ring_rst_n  north  ring (ring_clk)  3 cycles of ring_clk (30 ns)
=========== ====== ================ ======================================

Both resets are active low and asynchronous at the pin, and each is synchronized in its own domain. Either can be applied alone while the other domain runs. A core reset of the minimum width is seen by the ring side even when it falls between two ring_clk edges. What each reset does at the ports is given in Interface (Clocks and resets).

Power
-----

The supply nets are VDD and VSS at 0.63 V (slow corner). The block's grid is an M8 and M9 mesh over the whole die, and its supply pins are the M9 straps. The block's IR-drop analysis takes the chip's feed as:

- bumps of each rail at most 50 um apart over the die,
- each bump feeding the M9 straps under it over the width of its pad (16 um assumed), not at a single point,
- the bumps as ideal sources, so the drop in the package and the bump network is the chip's.

The specification's static IR-drop limit is 2.5% of the supply (15.75 mV), shared as 0.5% inside each channel (3.15 mV) and 2.0% in the top grid (12.6 mV). The 80 SRAMs are counted at 2 mW each, 160 mW in all (estimate). Bumps further apart, or feeds at single points, are outside the analysis.

Scan
----

Scan is full, with every flop a scan flop, and shifts at 100 MHz with test_mode and scan_en high. The top has four chains and each channel eight, 68 in all. scan_in[3:0] and scan_out[3:0] are the top's chains, and chain c of channel p is scan_in[4 + 8p + c] to scan_out[4 + 8p + c]. The planned chain lengths are about 1,480 flops at the top and about 480 in a channel (estimates). The final revision keeps the chain order of the base revision.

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

The final revision gives up a 12 um strip along the full east edge. The east pins keep their order and vertical positions and move 12 um west with the edge. The west, north and south pins stay where they are, and the die height is unchanged. Inside, the channels become 164 x 63.5 um at the same area and are placed, clocked and routed again from the frozen netlists. Both revisions are signed off against the same limits.
