Channel inputs and the timing read after extraction
===================================================

This record covers four changes to the ECO rounds and the layouts of all four configurations built with them from an empty build folder (flow commit b306b8c). Both channels are built from the channel RTL of f95075b, which the change of 71eef1e leaves as it was, and both tops from the top RTL of 71eef1e (review finding DR-19).

=================================== ===================================================================================================
change                              where
=================================== ===================================================================================================
constraints read after the SPEF     flow/stages/eco_round.tcl: every round reads the extraction first
channel inputs buffered at the pin  flow/stages/eco_round.tcl: func and slew rounds, every scb_channel input over 60 ps
early port registers, fast corner   flow/scb_top/eco.tcl: the clock round's early rule also at the fast corner
top repair round                    Makefile and flow/final.mk: the func round once more on the slew round's extraction (5_7_eco)
=================================== ===================================================================================================

Constraints after the extraction
--------------------------------

The port budgets count from the register nearest the mean clock arrival (at_mean_arrival), which the constraints pick when they are read. Each round read them before the SPEF, so it picked the reference from arrivals without wires and timed every budget more kindly than sign-off (run record "Port registers at their pins"). Read after the SPEF on the previous base top's 6_final database, the flow's session reads -23.32 ps, sign-off's -23.4 ps. Every round now reads the SPEF first.

The channels' reference moves as well. In the base channel the func round now starts from hold -25.5 ps (it read +7.2 ps before with the other reference), and repairs it with 62 hold buffers::

    5_4_eco_start: cells 26194 flops 4730 slvt 0.6% area 7099.1 um2 util 60.2% wns -4.4 ps tns -4.4 ps hold -25.5 ps
    5_4_eco: cells 26317 flops 4730 slvt 0.7% area 7111.1 um2 util 60.3% wns 5.3 ps tns 0.0 ps hold 7.2 ps

Channel inputs
--------------

The channel's timing views hold its setup and hold at a sharp input edge and bound no input slew, so the top's repair never saw a slow edge at a channel pin, and flat timing found a hold buffer inside channel 6 at 644.6 ps behind such an edge (run record "Port registers at their pins"). The func and slew rounds now give every channel input whose edge is over 60 ps the BUFx4 that the channel's own constraints assume at its pins (set_driving_cell in the channel's SDC), placed at the pin. The channels have no scb_channel instance, and their rounds report 0.

Early port registers at the fast corner
---------------------------------------

The clock round buffered a port register's clock pin when it arrived more than 40 ps before the mean at the slow corner. Balanced there, the west strip's observed registers were 53.1 ps early at the fast corner. The rule now also buffers a register more than 38 ps before the fast corner's mean.

Channels
--------

Both channels were built again from synthesis. Their stages repeat the previous figures up to the first ECO, since only the rounds changed.

============================== ================== ================== ==============================
stage                          base WNS / hold    final WNS / hold   note
============================== ================== ================== ==============================
global route                   -5.5 / -16.1       -14.8 / +5.0
first ECO, rerouted            -15.2 / -1.8       -28.4 / +5.6
clock round                    -2.9 / -25.5       +3.3 / +1.3        12 and 2 leaf buffers moved
func round                     +5.3 / +7.2        +5.0 / +8.0        275 and 70 nets routed again
shift round                    no change          no change
slew round                     +5.4 / +8.0        +5.0 / +8.0        12 and 6 nets routed again
============================== ================== ================== ==============================

Each clock round's figure after the round is read with the constraints picked on its own extraction; the next round's start reads the new reference on the new extraction.

Tops
----

Both tops were laid out from the synthesized netlist of 71eef1e, eight threads at every stage, side by side. The final top was stopped in its func round to leave the cores to the base top's sign-off and checks, and its stages up to the clock round are given for comparison. Its recorded sign-off is still that of the layout of f95075b (run record "Port registers at their pins").

============================== ================== ================== ==============================
stage                          base WNS / hold    final WNS / hold   note
============================== ================== ================== ==============================
placement                      +2.4 / +16.8       +2.0 / +16.8       ideal clocks
clock tree                     -17.7 / +10.0      0.0 / +10.0
global route                   -7.1 / +2.4        +7.7 / +6.8        no overflow
detailed route (extracted)     -19.3 / -12.0      -20.6 / -16.5
first ECO, rerouted            -11.6 / -8.9       -1.8 / +0.7
clock round                    -6.0 / -8.2        +10.6 / +0.7       589 and 78 port registers
                                                                     delayed by one buffer
func round                     -29.6 / -3.5       stopped            1,478 and 1,421 channel inputs
                                                                     buffered; 2,940 nets routed
                                                                     again in the base
shift round                    -29.6 / +5.8                          8 nets routed again
slew round                     -1.6 / +7.7                           119 more channel inputs
                                                                     buffered, 571 nets routed again
repair round                   +10.2 / +8.0                          3 more channel inputs, 65 nets
                                                                     routed again
============================== ================== ================== ==============================

The func round times its channel-input buffers by the placement estimate, since their nets are not yet routed, and read -29.6 ps on its own extraction afterwards. The slew round buffered 119 more inputs, which the extraction now showed over 60 ps, and the repair round ran the func round once more on the slew round's extraction. The base top has 33,383 cells, 1,152 more than the previous layout, nearly all of them buffers at the channel pins.

The clock round's count of delayed port registers grew from 18 to 589 with the rule at the fast corner: the observed registers of the west strip, the registers that were early there.

Sign-off
--------

Both channels and the base top, signoff run --record:

=============================== ================== ================== ==================================
figure                          base channel       final channel      base top
=============================== ================== ================== ==================================
verdict                         SIGNOFF PASS       SIGNOFF PASS       SIGNOFF OPEN (below)
setup, slow corner              +6.8 ps (was +3.3) +5.0 ps (was +2.3) +7.6 ps (was -23.4)
hold                            +8.0 ps            +8.1 ps (was +2.1) +6.8 ps (was +5.3)
port-register skew, fast        31.5 ps            27.7 ps            45.6 ps (was 53.1)
clock-pin slew, typical         51.3 ps            39.3 ps            24.1 ps
data slew                       met                met                132 pins over (below)
IR drop VDD, VSS                0.56%, 0.58%       0.34%, 0.31%       0.64%, 0.86%
power, typical                  48.97 mW           48.83 mW           398.1 mW
gatesim                         pass               pass               24 of 24 runs (was 8 failing)
=============================== ================== ================== ==================================

The base top's worst setup is now exp_header[516] into u_exp_ports.g_slice[7].skid_entry[12]_reg/D. Its run failed five checks. Three were pending rows that no longer failed (slack, clocks, gatesim); they are removed. The other two:

- crossings: ``1 crossings with no [[crossing]] entry: u_ring_reset.u_sync.q_reg (ring_clk) to u_reg_master.u_ring_reset_sync.first_stage_reg (clk)``. The change of 71eef1e takes the ring side's synchronized reset into the core side's ring reset synchronizer, and the configurations listed it only as a gate of the ring reset flag. Both now list it as a reset into that synchronizer, and ``signoff run signoff/scb_top.toml --only crossings`` passes on the same netlist.
- electrical: ``slew/func/SS : 132 pins over; worst channel_input_u_channel_0_obs_header_59_23330/A 2.158 ns (at most 0.32)``. The synthesized top ties the reserved header inputs of all eight channels low with one TIELOx1 (_19263_), whose net spans the die. Its slew was never judged at the channel pins, which bound none, but the channel-input buffering put a BUFx4 at each of those pins, and the slew round buffered some of them once more. A tie cell at each reserved pin, or constant nets left out of the buffering, would close it; neither was run, and the miss is in signoff/pending.

A second whole run with the new crossing entry and the pending row (signoff run --record) ended ``SIGNOFF OPEN scb_top (not signed off): 28 passed; open: electrical``, with the same figures.

Own checks of the base (make scan-shift reset-xcheck flat-timing): scan shift passes on all 68 chains, reset passes on the RTL and the final netlist. The flat session, functional mode at the slow corner, on one merged SPEF::

    setup wns -8.9 ps tns -8.9 ps, hold wns -0.0 ps tns -0.0 ps
    into the channels: setup -8.9 ps (u_core_reset.u_sync.q_reg/QN to u_channel_1/reset_n_reg/D) hold 126.0 ps
    clock clk: 43805 sinks (160 SRAM clock pins), insertion 449.7 to 671.8 ps, skew 222.0 ps

The expected stream into channel 6, -234.1 ps before, is met, and so is the hold into the trace slices (-4.1 ps before). The miss left is the core reset synchronizer's output into channel 1's reset register. The port registers sit at 524.5 to 578.6 ps. The other three flat sessions were stopped unread at the end of the session.
