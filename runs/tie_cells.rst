Tie cells at the reserved inputs and the channels' reset margin
===============================================================

This record covers two changes to the top's flow and the layouts of all four configurations built with them from an empty build folder (flow commit e73ec20). The RTL is that of 71eef1e, and the testbench that of the mutant record (run record "Mutant survivors").

================================ =============================================================================
change                           where
================================ =============================================================================
a tie cell at each tied pin      flow/scb_top/place.tcl: repair_tie_fanout after the synchronizers are joined
reset margin at the channels     flow/stages/eco_round.tcl: set_max_delay 980 to u_channel_*/rst_n in the func
                                 round of the top
================================ =============================================================================

Tie cells
---------

The synthesized top ties the reserved header inputs of all eight channels low through one TIELOx1 (_19263_), whose net spans the die. The channels' pins bound no slew, so the net was never judged until the ECO rounds' channel-input buffering put a BUFx4 at each of those pins, and sign-off then read::

    slew/func/SS : 132 pins over; worst channel_input_u_channel_0_obs_header_59_23330/A 2.158 ns (at most 0.32)

The place stage now runs repair_tie_fanout for TIELOx1 and TIEHIx1 before the scan stitch, with a separation of 1 um, so each tied pin gets a tie cell of its own beside it. The stage reports the largest fan-out of any tie cell::

    place: largest tie fan-out 1

On the channel views of the previous build, the change placed 132 TIELOx1, each within 2.052 um of its pin (worst u_channel_7/obs_header[63]).

Reset margin at the channels
----------------------------

Flat timing of the previous layout read -8.9 ps from u_core_reset.u_sync.q_reg into u_channel_1/reset_n_reg, a path that the top's own timing met. Inside the channel, rst_n reaches reset_n_reg through two hold buffers (HB4xp67, 215 ps together), and reset_n_reg is clocked 262 ps after the channel's clock pin. The channel's timing view holds both in one setup arc at rst_n (-67.6 ps rising, -27.5 ps falling at the slow corner), written without derates. The top derates only cell delays, not check arcs, so flat timing, with the 1.05 late derate on the data and 0.95 early on the clock, is about 0.05 x (205 + 262) = 23 ps harsher on this path than the top.

The launch is late as well. At the clock tree the reset synchronizer's register is clocked at 591.7 ps, in the west group with the port registers, while the channels' clock pins sit near 264 ps::

    591.69 ^ u_core_reset.u_sync.q_reg/CLK (SDFHx1_ASAP7_75t_L)
   1246.38 v u_channel_1/rst_n (scb_channel)
   1264.34 ^ u_channel_1/clk (scb_channel)
     20.44   slack (MET)

The top's func round now holds the channels' reset inputs to 980 ps with set_max_delay. With propagated clocks OpenSTA times a max delay from the launch clock's arrival to the capture clock's, so the same path read the same required time, 1266.82 ps, with the clock and with set_max_delay 1000 on the clock tree database. The round's repair therefore keeps 20 ps more on these eight pins than elsewhere. On the ideal clocks of the placement the same command drops the channel's clock tree delay from the check and times more kindly, so it is used only on the routed database.

Channels
--------

Both channels were built again from synthesis on eight and four threads and repeat the figures of the previous build at every stage (run record "Channel inputs and the timing read after extraction"): the base channel ends its slew round at +5.4 / +8.0 ps and the final channel at +5.0 / +8.1 ps, with 26,323 and 25,983 cells.

Tops
----

Both tops were laid out from the synthesized netlist of 71eef1e, eight threads at every stage, side by side up to the base top's func round. The final top was stopped in its func round to leave the cores to the base top's last rounds and sign-off, and its recorded sign-off is still that of the layout of f95075b. Stopping it also ended the base top's slew round, which was run again from the shift round's database.

============================== ================== ================== ==============================
stage                          base WNS / hold    final WNS / hold   note
============================== ================== ================== ==============================
placement                      +2.4 / +16.8       +2.0 / +16.8       ideal clocks; largest tie
                                                                     fan-out 1 in both
clock tree                     -17.7 / +10.0      0.0 / +10.0
global route                   -7.3 / +7.2        +7.5 / +6.0        no overflow
detailed route (extracted)     -22.1 / -10.2      -15.1 / -11.6
first ECO, rerouted            +0.9 / +1.1        +6.0 / +1.3
clock round                    +2.2 / +1.1        +17.3 / -5.4       10 port registers delayed by
                                                                     one buffer in the base
func round                     -28.4 / +3.4       stopped            1,352 channel inputs buffered;
                                                                     2,638 nets routed again
shift round                    no change / +5.1                      8 nets routed again
slew round                     -8.6 / +6.8                           22 more channel inputs
                                                                     buffered, 393 nets routed again
repair round                   +5.7 / +8.2                           47 cells new, resized or moved,
                                                                     159 nets routed again
============================== ================== ================== ==============================

The func and repair rounds report their figures with the reset margin in place, so a path into a channel's rst_n counts 20 ps short there. The clock round delayed 10 port registers by one buffer, where the previous layout's delayed 589. The placement differs from the previous one, and the cause of the smaller count was not traced.

The slew round's route stopped twice on DRT-1231, a pin without an access point (u_trace_merge.g_slice[2].skid_record[76]_reg/SI), and the clock round's once (u_trace_merge.g_column[1].valid_reg/SE). Each time the round routed that net again and ran the detailed route once more, as the stage provides.

Sign-off
--------

Both channels and the base top, signoff run --record:

=============================== ================== ================== ==================================
figure                          base channel       final channel      base top
=============================== ================== ================== ==================================
verdict                         SIGNOFF PASS       SIGNOFF PASS       SIGNOFF OPEN (below)
setup, slow corner              +6.8 ps            +5.0 ps            +6.5 ps (was +7.6)
hold                            +8.0 ps            +8.1 ps            +8.2 ps (was +6.8)
port-register skew, SS/TT/FF    as before          as before          33.8 / 34.8 / 37.2 ps
                                                                      (was 34.2 / 39.2 / 45.6)
data slew                       met                met                4 pins over (was 132)
IR drop VDD, VSS                0.56%, 0.58%       0.34%, 0.31%       0.64%, 0.86%
power, typical                  48.97 mW           48.83 mW           397.9 mW (was 398.1)
gatesim                         22 of 22 runs      22 of 22 runs      24 of 24 runs
mutants, all and control        100%, 95%          100%, 95%          100%, 90%
=============================== ================== ================== ==================================

The channels repeat their previous figures; their gate-level runs now include the SRAM model's clock check. The base top's run ended ``SIGNOFF OPEN scb_top (not signed off): 28 passed; open: electrical``. A run of the electrical check alone on the same database, before the whole run, read::

    fail slew/func/SS: 4 pins over; worst channel_input_u_channel_1_test_mode23467/A 1.131 ns (at most 0.32), channel_input_u_channel_3_test_mode23715/A 1.119 ns (at most 0.32)

The 4 pins are the channel-input BUFx4 of test_mode in channels 1, 3, 5 and 7, which hang on one net (net15349) behind a BUFx24 (wire15350). The constraints hold test_mode at 0, and the ECO rounds left the net as it was. Why they did was not traced, and the row stays in signoff/pending. The tied reserved inputs are met.

Own checks
----------

make flat-timing scan-shift reset-xcheck targets on the base. Scan shift passes on all 68 chains with +sram_free_clocks, reset passes on the RTL and the final netlist, and targets pass 9 of 9. Flat timing, one merged SPEF, no partially annotated driver:

=========== ============ ========== ====================================================================
session     setup        hold       worst setup path
=========== ============ ========== ====================================================================
func slow   -9.4 ps      +1.7 ps    u_channel_0/u_match.compare_index[7]_reg/QN to scan_out[8]
func fast   +191.8 ps    +3.2 ps    the same path
shift slow  -557.1 ps    +1.7 ps    scan_en to u_channel_1/u_check.l0_beat[110]_reg/SE
shift fast  +566.7 ps    +3.2 ps
=========== ============ ========== ====================================================================

Into the channels the worst functional setup is now +41.5 ps at the slow corner (u_exp_ports into u_channel_6's ingest), so the reset paths, -8.9 ps before, lie above that. The functional miss left is out of a channel, from the last flop of one of its scan chains to a scan_out port, and is taken to be of the same kind as the reset path, since the view also holds the channel's clock and its path to that pin without derates. This was not traced. The shift mode's miss at the slow corner was not read in the previous layout and matches the final revision's (run record "Port registers at their pins"). The clock reads insertion 449.5 to 661.7 ps and skew 212.2 ps at the slow corner, against 595 and 100 ps, and the port registers 512.4 to 567.0 ps.

Not run
-------

The final top was stopped at the start of its func round, and its own checks and sign-off were not run. runs/scb_top_base_final.png still shows the previous layouts.
