Port registers at their pins
============================

This record covers four changes to the flow and the layouts of all four configurations built with them (flow commit cd167a9, RTL f95075b).

=================================== ===================================================================================================
change                              where
=================================== ===================================================================================================
observed port registers at the pins flow/scb_top/place.tcl: before global placement
synchronizer stages side by side    flow/scb_top/place.tcl: after global placement
early port registers delayed        flow/scb_top/eco.tcl, in the clock round
dummy clock loads ignored           flow/stages/eco_round.tcl, clock round
slew round                          flow/stages/eco_round.tcl and ECO_STEPS in the Makefile: a fourth round after the shift round
=================================== ===================================================================================================

Observed port registers
-----------------------

In the previous tops the placer put the slices of the east column's observed ports beside their channel's west pins, 200 um from the die's west edge. Every observed input then crossed the west channel before its register, hold repair put buffers on that wire, and the worst setup (-85.1 and -55.5 ps) and the one slew over the limit (327 ps) of both tops were on those inputs (run record "Post-route ECO rounds"). The place stage now puts each observed register on a legal site in the west strip, in the row nearest its pin, and each slice's clock gate and valid register at the middle of the slice's registers. It holds the 1,496 cells (FIRM) through global placement and releases them for legalization and repair.

Two trials failed first, on the base top with the previous channel views:

- Moved after global placement, the registers reached the strip, but the buffers that timing-driven global placement keeps stayed at the channel. The input went out 190 um to them and back, and the clock tree stage read setup -174.6 ps on obs_valid[5] into its gate's enable and -88.5 ps on obs_beat[659] (-144.0 ps in the stage's own summary).
- Held at one x per slice before global placement, the cells overlapped, and global placement diverged (GPL-0305) with its overflow held at 0.145.

With legal sites the base top placed at +2.8 ps, with every observed register at x = 1.2 to 4.9 um (lower left corners) in the 12 um strip, each slice beside its pins.

Synchronizers
-------------

With the registers held, global placement put the second stage of the core reset synchronizer at the middle of its fan-out, 240 um from the first stage, behind three of its buffers. The place stage stopped there, because the scan order pairs the two stages (FLW-0010). Placement now removes the buffers between the stages of each of the eight synchronizers and puts the second stage on the first; legalization puts them side by side::

    place: 1496 observed port registers and gates held in the west strip
    place: 8 synchronizers joined, 3 buffers between their stages removed

Early port registers
--------------------

In the clock round, a port register whose clock arrives more than 40 ps before the mean of the port registers at the slow corner gets one BUFx2 ahead of its clock pin, and the late rule now starts at 40 ps after the mean (it was 45). In the base top the status registers were the early ones::

    eco: 3205 port registers, mean clock arrival 556.2 ps
    eco: u_status.status_rebuild[4]_reg/CLK at 507.5 ps, one buffer ahead of its clock pin

Channel rounds
--------------

The clock round now ignores a load that drives no net, the tree builder's dummy load, when it judges whether a clock net is a leaf. It then moved the buffer of clknet_3_6__leaf_u_match.l3_clk, the base channel's last open leaf::

    5_3_eco: clock leaf clknet_3_6__leaf_u_match.l3_clk at 71.0 ps, buffer moved 18.2 um to its 8 registers

A quick sign-off of the three rounds then passed the clocks of the base channel, but read data slews of 345.4 and 323.1 ps on the base channel and 322.5 ps on the final one, where the previous rounds had none. The flow's own timing of the routed database read the same 345.4 ps: the func round had added wire6828, a BUFx2 that drove 99 um of wire to u_match.l3_entry[68]_reg/D, and timed it by the placement estimate, since its net was not yet routed. The slew round repeats repair_design (slew margin 20 ps) and a small hold repair on the shift round's extraction, in which every net is routed:

============================== ============================== ==============================
figure (flow)                  base channel                   final channel
============================== ============================== ==============================
slew misses found              9                              3
buffers inserted               4 (and 2 hold buffers)         3
nets routed again              12                             6
WNS, hold after                +5.8 ps, +8.0 ps               -9.1 ps, +8.1 ps
============================== ============================== ==============================

Sign-off of both channels (signoff run --record):

=============================== ============================== ==============================
figure                          base                           final
=============================== ============================== ==============================
verdict                         SIGNOFF PASS                   SIGNOFF PASS
setup, slow corner              +3.3 ps (was +4.5)             +2.3 ps (was +6.1)
hold                            +8.0 ps (was +7.7)             +2.1 ps (was +2.3)
clock-pin slew, typical         51.4 ps (was 67.8 ps on 8      39.3 ps
                                pins)
data slew                       met (300 ps worst)             met
IR drop VDD, VSS                0.56%, 0.58%                   0.34%, 0.31%
power, typical                  48.97 mW                       48.83 mW
=============================== ============================== ==============================

The channel's clock window is unchanged, 255.1 to 388.7 ps for the flops and 218.9 to 355.0 ps for the SRAM pins in the base.

Tops
----

Both tops were laid out again from the floorplan on these channel views. A first base run had started on the views of the three rounds before the slew round; it was stopped in detailed routing when the slew round changed the views, and is not recorded. Eight threads at every stage, both tops side by side:

============================== ================== ================== ==============================
stage                          base WNS / hold    final WNS / hold   note
============================== ================== ================== ==============================
placement                      +2.8 / +15.2       +1.4 / +13.2       ideal clocks
clock tree                     -33.9 / +10.0      +2.9 / +10.0
global route                   +0.8 / +6.1        -71.5 / +3.6       no overflow
detailed route (extracted)     -61.6 / -17.5      -46.0 / -10.0
first ECO, rerouted            -9.8 / -2.7        -5.4 / -14.3       port, repair and hold buffers
clock round                    -9.8 / -2.7        -5.4 / -14.3       base: 18 early port registers
                                                                     delayed; final: no change
func round                     +5.6 / +6.3        +8.3 / +7.8        829 and 236 nets routed again
shift round                    +5.6 / +5.3        +8.3 / +5.7        84 and 42 nets routed again
slew round                     +5.5 / +8.0        +8.3 / +8.0        39 and 4 nets routed again
============================== ================== ================== ==============================

The base's func round met DRT-1231 at u_exp_ports.g_slice[0].skid_entry[28]_reg/D, destroyed that net's wires and routed again, as the round provides. The top has 32,231 cells after the base's rounds, 3,064 more than before: the registers' outputs now take the wire across the west channel, and repair buffers it in the strips and spacings.

Sign-off of both tops (signoff run --record). DRC, LVS, routing, equivalence, crossings, IR drop, power, the electrical limits and the bench, coverage and mutants pass at both; the base's levels check passes on the channel's PASS.

=============================== ============================== ==============================
figure                          base                           final
=============================== ============================== ==============================
verdict                         SIGNOFF OPEN                   SIGNOFF OPEN
setup, slow corner              -23.4 ps, 95 endpoints (was    -7.2 ps, 17 endpoints (was
                                -85.1 ps, 15)                  -55.5 ps, 8)
hold                            +5.3 ps                        +5.7 ps
port-register skew              53.1 ps fast (172 registers),  52.2 ps fast (2 registers),
                                met at slow and typical        met at slow and typical
data slew                       met (was 327.2 ps)             met (was 326.8 ps)
IR drop VDD, VSS                0.64%, 0.86%                   0.75%, 0.96%
power, typical                  397.5 mW                       396.2 mW
levels                          pass                           pass
gatesim                         8 runs from seed2 (DR-19)      the same
=============================== ============================== ==============================

A first whole run of each top had no pending row for the port skew and ended SIGNOFF FAIL on it; the final's was stopped once its clocks check had failed, and both were run again with the rows.

Port budgets. The flow read +5.5 ps (base) and +8.3 ps (final) where sign-off reads -23.4 and -7.2 ps. The inputs' budgets are set by at_mean_arrival, which takes the register nearest the mean clock arrival of all registers as the reference of every port delay, and the flow reads the constraints before the parasitics at every stage. Reading the base's routed database in one session each way:

=============================== ============================================= =========
order                           reference register                            WNS
=============================== ============================================= =========
constraints, then SPEF (flow)   u_obs_ports.channel_obs_valid[3]_reg          +5.5 ps
SPEF, then constraints          u_trace_merge.g_column[1].record[58]_reg      -23.4 ps
=============================== ============================================= =========

The second equals sign-off's figure and its worst path (exp_signature[15] into u_exp_ports.g_slice[0].main_entry[78]_reg), and the final top reads +8.3 and -7.2 ps the same way. Each stage should read the constraints once its parasitics are loaded; that changes every stage of both levels, and was not run.

Port skew. Balanced at the slow corner, the observed registers of the west strip come out early at the fast corner: u_obs_ports.g_port[7].beat[2]_reg at 307.0 ps against a mean of 360.1 ps in the base. The clock round judges the port registers at the slow corner only. The cause of the spread at the fast corner was not traced.

Flat timing on one merged SPEF (scripts/flat_spef.py), functional mode at the slow corner:

=============================== ============================== ==============================
figure                          base                           final
=============================== ============================== ==============================
setup, hold                     -234.1 ps, -4.1 ps             +6.1 ps, +6.2 ps
insertion, skew                 456.9 to 680.6 ps, 223.7 ps    486.6 to 641.0 ps, 154.4 ps
port registers                  516.5 to 580.9 ps              520.7 to 576.7 ps
partially annotated drivers     0                              0
=============================== ============================== ==============================

The base's worst flat setup is u_exp_ports.g_slice[6].main_entry[10]_reg into channel 6, the south-west channel, 250 um from the north strip::

     98.2  860.6 v _11636_/Y (INVx3_ASAP7_75t_R)
    644.6 1505.3 v u_channel_6/hold5684/Y (HB4xp67_ASAP7_75t_R)
    133.6 1638.9 v u_channel_6/hold3510/Y (HB4xp67_ASAP7_75t_R)

The top's inverter drives the wire to the channel pin, and the hold buffer behind the pin takes 644.6 ps on its slew. The channel's timing views bound no input slew, so neither the top's repair nor its sign-off, which times the channel by those views, sees that wire; only the flat session does. A max transition on the channel's input pins, in the views or in the top's constraints, would let the top's repair buffer it; it was not run. The shift mode shows the same at scan_en, which reads setup -387.3 ps (base) and -627.0 ps (final) into the SE pins of channel 5 in the flat session. The final revision's functional mode meets setup and hold flat (+6.1 and +6.2 ps), and its expected path into channel 6 has 45.7 ps to spare.
