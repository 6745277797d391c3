Build from an empty folder on the feeder rule
=============================================

Both revisions of both levels laid out once with ``make signoff`` from an empty build folder, on the tops' flow with the clock feeders on their spacing rule and the padding on the routed extraction (run record "Channel clock tree", "Feeder spacing"), RTL of 613fdac. The run is in a clone of main whose build folder was an empty folder at the start, on this machine's 15 cores, with every stage at its committed thread count.

How it ran
----------

=========================== ========== =====================================================================
part                        commit     what ran
=========================== ========== =====================================================================
1, 13:52 to 17:25           90a6661    ``make -j 2 channel final-channel``: both channels to GDS and views
2, from 16:11               90a6661    ``make top``: the base top through its clock round (5_3_eco), stopped
                                       in its func round (5_4_eco)
3, from 17:25               90a6661    ``make final-top``: the final top through its route (5_route),
                                       stopped in its first ECO round (5_2_eco)
4, from 19:34               5f8efde    ``make -j 4 signoff``, stopped at 23:02 (below) while the base top's
                                       setup stage (5_9_eco) and the final top's slew round (5_6_eco) ran
5, from 23:05               82aa27d    ``make -j 4 signoff``
=========================== ========== =====================================================================

The commits after 90a6661 up to 5f8efde change only documents and signoff/pending. Make reruns a stage when the content of its inputs changed, so each part started with the interrupted stages from their start, and the channels' sign-off runs, which are forced, ran again in part 5. Nothing was built by hand.

Markers left by the hold round
------------------------------

The base top's hold round (5_8_eco) ended its route with 75 markers, 73 of them M2 spacing between a clock feeder on its spacing rule and a rail or a signal wire at the feeder's pins (clock_spine_*, clock_root_*), one M3 spacing and one short; the router's passes 3 to 11 left the count at 75. Earlier rounds of this build had left such markers as well (base 5_3_eco 81, 5_5_eco 112; final 5_4_eco 2,138), and each next round cleared them by routing the marker nets again. The setup stage (5_9_eco), the tops' last routed stage, did not, so the markers would have gone into 6_final. It now routes the marker nets of the hold round again with the nets of its resized delay cells, and repeats the route on the nets of any marker left, up to three routes (flow/stages/eco_setup.tcl, commit 82aa27d). Part 4 was stopped for it, and part 5 ran the setup stage of both tops with it.

ECO stages
----------

Every ECO stage of the base top changed its layout in this build, so none of them is left out of the flow:

=========== ============= ======================================================= ========== ===========
stage       round         what it changed                                         markers    time
                                                                                  at the end
=========== ============= ======================================================= ========== ===========
5_2_eco     first ECO     96 repair buffers, 14 cells resized, 60 hold buffers    0          43 min
5_3_eco     clock         34 pads added and 411 pad flavours changed in 84        81         73 min
                          branches (run record "Channel clock tree", "Padding
                          on the routed extraction")
5_4_eco     func          scan_en tree rebuilt, 1,276 channel inputs buffered     0          50 min
                          at the pin, setup and hold repair (1,886 cells more)
5_5_eco     shift         128 hold buffers                                        112        35 min
5_6_eco     slew          22 channel inputs buffered, 23 hold buffers, 291        0          30 min
                          cells new, resized or moved
5_7_eco     repair        145 cells resized (143 to a faster threshold            0          30 min
                          voltage), 42 slew buffers: setup -86.3 to +5.1 ps
5_8_eco     hold          69 hold buffers                                         75         57 min
5_9_eco     setup         1 delay cell stepped down, 75 nets routed again         0          45 min
=========== ============= ======================================================= ========== ===========

Each round routes again the nets that the round before it left with a marker, so the markers of 5_3_eco and 5_5_eco were gone after the next round. The times are wall-clock on eight threads beside the final top's stages and the sign-off runs.

Verdict
-------

The sign-off runs that make started in part 5 (build/signoff/status holds each item's exit status):

================== ======================================== ==============================================
item               result                                   figures
================== ======================================== ==============================================
scb_channel        SIGNOFF PASS, 29 passed, record 18/18    setup +11.8 ps, hold +8.5 ps, 49.19 mW
scb_channel_final  SIGNOFF PASS, 30 passed, record 18/18    setup +10.7 ps, hold +8.1 ps, 49.09 mW
scb_top            SIGNOFF PASS, 30 passed, record 20/20    setup +5.3 ps, hold +3.6 ps, 398.84 mW
scb_top_final      not run: the top was in its hold round   the repair round (5_7_eco) ended at -10.6 ps
                   (5_8_eco) when this record was written   of setup, +8.5 ps of hold
================== ======================================== ==============================================

The base revision's own checks were run with the commands of ``make own-checks`` on this build's databases, by hand beside the runs, so that their figures were in before the run's own checks item; make runs that item again after the base top's sign-off. Scan shift passes (68 chains shifted on 6_final.v, 4 top chains of 1,500 flops and 64 channel chains of 591 to 592), the reset check passes (72 control outputs over 361 core cycles, no unknown sample, in the RTL and the final netlist), flat timing passes in all four sessions (below), and the targets are met, 9 of 9, read after the base top's sign-off run (IR drop 0.55% channel, 0.79% top; SLVT 0.2% and 2.6% of cells).

Flat timing
-----------

The project's flat timing check (scripts/flat_timing.tcl) on the base revision of this build, both levels at 6_final with their extractions merged, each session run on its own with three threads while the base top's sign-off ran:

=================== ============ =========== ==================== =========== ====================================
session             setup        hold        insertion            skew        port registers
=================== ============ =========== ==================== =========== ====================================
func, slow          +1.5 ps      +3.4 ps     503.8 to 583.2 ps    79.4 ps     563.8 to 583.2 ps, none past 590 ps
func, fast          +180.2 ps    +3.9 ps     311.3 to 382.4 ps    71.1 ps     336.2 to 382.4 ps
shift, slow         +319.2 ps    +3.4 ps     503.8 to 583.2 ps    79.4 ps     as func
shift, fast         +572.1 ps    +4.2 ps     311.3 to 382.4 ps    71.1 ps     as func
=================== ============ =========== ==================== =========== ====================================

All four sessions print PASS. The clock window is met with the SRAM pins included (595 ps and 100 ps), and so is DR-15's upper end for the port registers: at the slow corner obs 571.0 to 583.2 ps, exp 568.9 to 582.5 ps, trace_ready 572.9 to 573.7 ps, exp_ready 573.2 to 578.8 ps, trace 563.8 to 574.9 ps and status 567.9 to 578.6 ps. The worst paths in the functional mode at the slow corner:

- setup +1.5 ps, out of channel 7: u_channel_7/u_regs.reg_read_valid_reg into u_reg_master.accesses[28]_reg;
- hold +3.4 ps, out of channel 0: u_channel_0/u_trace_log.trace_data[127]_reg into u_trace_merge.g_slice[0].skid_record[127]_reg;
- into the channels: setup +41.3 ps (the core reset synchronizer into u_channel_7/reset_n_reg), hold +77.4 ps.

The path that failed on the layout of 0575dcd, from u_exp_ports' main entries into the channels' ingest heads, reads +444.5 ps of setup at the fast corner and is no longer among the worst at the slow one. Each session found 1,118 drivers without parasitics, none with a load, and no partially annotated driver.

On the way, the check read the base top's databases of the clock round and the repair round in the same way, each with its own extraction (not a release figure, since the later rounds change them):

=================== ================================================ ======================================
database            func, slow                                       clock
=================== ================================================ ======================================
5_3_eco             setup -153.9 ps (u_exp_ports.g_slice[6] into     505.0 to 582.3 ps, skew 77.3 ps
                    u_channel_6/u_ingest.head[18]_reg, behind an
                    unrepaired slow input), hold +1.0 ps
5_7_eco             setup +1.3 ps, hold +0.3 ps: PASS                503.4 to 584.0 ps, skew 80.5 ps
=================== ================================================ ======================================

So the clock window holds from the clock round on: the later rounds move the window by 2 ps at most, and the hold round (5_8_eco) and the setup stage take flat hold from +0.3 ps to +3.4 ps.

Times
-----

================== ========================== ==================================================
configuration      build (stage times added)  sign-off run
================== ========================== ==================================================
scb_channel        134 min                    about 40 min in part 4 (lock not compared: the
                                              clone had no lock folder beside it), 41 min in part 5
scb_channel_final  209 min                    41 min in part 5
scb_top            425 min                    106 min in part 5, beside the final top and the hand-run checks
scb_top_final      not finished               not run
================== ========================== ==================================================

The build times count only the stage runs that finished; the runs stopped at the end of a part ran again from their start. Up to two tops, two sign-off runs and the hand-run checks shared the cores, so stages ran up to twice as long as alone (the base top's clock round took 73 minutes here).

Repeatability
-------------

Every database, extraction and view of the two channels was compared with the working build of the same stage, the one behind their recorded sign-off runs:

=============================================== ===========================================================
files                                           against the working build
=============================================== ===========================================================
every stage's database of both channels,        byte for byte equal
1_synth.v and 6_final.v
the four views of each channel (LEF, slow,      byte for byte equal
fast, typical Liberty) and the pin files
every extraction of both channels, from         equal but for the ``*DATE`` line
global route to 6_final
the channels' GDS                               equal but for the dates of the library and its
                                                structures (5,262,002 and 5,234,720 records,
                                                compared without dates)
both tops' 2_floorplan and 2_power              byte for byte equal
both tops from 3_place on                       differ
=============================================== ===========================================================

The tops' working builds of the same flow were made earlier on this machine, and the base top's 3_place of this build differs from that one in the mirroring of 10 cells at the die's edges, as the release run found (run record "Release run from an empty build folder"). So the tops' figures above are this build's alone.
