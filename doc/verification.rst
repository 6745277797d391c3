Verification scripts
====================

The sign-off command judges function, logic, layout and timing of each level separately. Four short scripts of the project cover what it does not measure: the scan chains, the state of the control outputs after reset, timing and the clock tree across the hierarchy, and the targets of the specification that no check of the command holds. Each script prints one PASS or FAIL line per verdict and exits non-zero on any FAIL. A check that cannot run, because its input is missing or its tool stops, is a FAIL.

The scripts read the build folders of both levels and pick the latest current stage by themselves. A stage file is current when it is no older than the databases of the earlier stages, so a database left from an earlier run of the flow is never used. Their output goes to build/checks/.

============================ =========================== ====================================================
make target                  script                      measures
============================ =========================== ====================================================
scan-shift                   scripts/scan_shift.py       every scan chain, traced in the netlist and shifted in simulation
reset-xcheck                 scripts/reset_xcheck.py     control outputs after reset, four-state
flat-timing                  scripts/flat_timing.tcl     slack across the hierarchy, insertion delay and skew from the clk pin
targets                      scripts/targets.py          utilization, channel spacing, SLVT share, chains, IR split, decision bound
own-checks                   all of the above            runs every check, even after a failure
============================ =========================== ====================================================

The targets are defined in scripts/checks.mk, which the Makefile includes. Each writes its whole output to a log in build/checks/, and flat timing writes a log and a file of worst paths for each session in build/checks/flat/. Thread counts are pinned at four (THREADS) so that runs repeat.

Scan shift
----------

The script takes the netlist of each level from 6_final.v or, before that exists, writes it with OpenROAD from the latest database whose chains are stitched. It traces every chain from its scan_in bit through SI pins, buffers and inverters to a scan_out bit, and counts the flops and the inversions on the way. SDFHx1 has only a QN output, so each flop inverts, and the expected polarity at scan_out follows from the count. At the top, chain c of channel p enters at scan_in[4 + 8p + c] and takes the length and polarity of chain c in the channel netlist.

The netlist is then simulated in Icarus with scan_en and test_mode high, rst_n and ring_rst_n high, every other input low and clk at 10 ns. The cell models are generated from the kit's typical Liberty by Yosys (read_liberty). Yosys leaves the clock gate out, so ICGx1 is taken from the kit's Verilog model, and the SRAM is the testbench model tb/fakeregfile_128x64.sv. Each scan_in bit carries a separate random pattern (seed 7) for the longest chain plus 128 cycles, and each scan_out bit is sampled 1 ns before every rising edge.

A chain passes when its pattern appears at scan_out exactly as many cycles later as the chain has flops, with the polarity that its inversion count predicts, at every compared cycle. A level passes when every chain passes, it has the specification's number of chains (8 in the channel, 4 at the top), its longest chain is at most 10% longer than its shortest, and no flop is left off every chain.

The simulation has no delays, so it proves connectivity and order but not shift timing, which the shift mode of the sign-off timing covers. Capture is not simulated. The top-level run holds eight copies of the channel netlist and takes 10 to 13 minutes in Icarus.

Reset X check
-------------

An Icarus testbench instantiates scb_top with every data, valid, ready, ring and scan input at 0. clk runs at 1 ns, and ring_clk at 10 ns with its edges 0.37 ns off the core edges. rst_n and ring_rst_n are low together for the first 40 ns (four ring_clk cycles and 40 clk cycles) and the run ends at 400 ns. From the last core cycle of reset onwards, every falling edge of clk samples the 72 control outputs below and counts any bit that is X or Z.

=============== ===================================================================================================
level           signals
=============== ===================================================================================================
scb_top ports   exp_ready, trace_valid, status_enabled, status_rebuild, status_backpressure, status_log_full, status_dropped, ring_out_valid
each channel    exp_ready, trace_valid, reg_read_valid, status_enabled, status_rebuild, status_backpressure, status_log_full, status_dropped
=============== ===================================================================================================

The check runs on the RTL in the order of the design file, with the kit's ICGx1 model, and then on the gate-level netlists of both levels. These are the final netlists when both are current, and the synthesized netlists until then. It passes when no sample is unknown.

The testbench applies both resets together and sends no traffic, so a reset of one domain alone is left to the testbench cases. In RTL an X on an if condition takes the else branch, which can hide an unknown. The gate-level run does not have that optimism, but it has no delays.

Flat timing and clock tree
--------------------------

One OpenSTA session is run for each mode (func, shift) and corner (slow with the SS Liberty, fast with the FF Liberty). The session reads the kit's Liberty of all three flavours and the SRAM's single view, the channel's and the top's netlists, and links scb_top with the eight channels as hierarchical instances. OpenSTA keeps one parasitic network for each flat net, under its highest net, so a net that crosses a channel pin must come as one network that holds the wire of both levels. scripts/flat_spef.py therefore writes one SPEF for the die: the channel's nets under each instance path, and each top net that reaches a channel pin joined at that pin to the channel's net behind it, with the channel's coupling capacitors on joined nets taken to ground. The session reads that SPEF, then the top's SDC of the mode, and then the SPEF again, because the SDC sets the port loads after it. It fails if any driver with a load has no parasitics or reaches only part of its loads. The SRAM is derated by 10%, as in the channel SDC, because it has only a typical view. The kit has one set of extraction rules, so one SPEF per level serves both corners.

The session reports WNS and TNS for setup and hold, and the worst setup and hold paths through an input pin of a channel and through an output pin of a channel. A session fails on negative slack. Until both levels have a current 6_final.v and 6_final.spef, it runs on the latest databases without parasitics, prints which stages it read, and fails. Clocks are ideal until both levels have a clock tree.

The same session measures the clock tree from the clk pin to the CLK pin of every flop and to both clock pins (rclk, wclk) of every SRAM, at the top and in all eight channels. The arrival at each pin is taken midway between its early and late arrival. In the func mode the latest arrival and the spread of arrivals must meet the insertion cap and skew limit of the Plan ("Timing budget") at both corners. The shift mode is reported only. The session also prints the latency of the port registers at the top: those reached from the observed, expected and trace_ready inputs, and those that drive exp_ready, trace and status. The core ports are timed against the neighbours' clock latency (Integration notes, "Neighbour clock latency"), so these registers are expected close below it.

The top's SDC takes the mean clock arrival over every register of the session for its port budgets. In the flat session that mean includes the channels' flops and SRAMs, so port paths can differ from the top-level sign-off timing by the difference of the two means. Both means are printed.

Targets
-------

scripts/targets.py reads the databases, the traced netlists and the sign-off reports and prints one line for each target. A target that has nothing to be read from is NOT RUN, which counts as a failure.

======================== ================================ ==============================================================================
target                   limit                            read from
======================== ================================ ==============================================================================
channel utilization      Plan, "Floorplan", within 3      cells and macros over the core, in the channel's floorplan database (scan flops in)
                         points
channel spacing (base)   at most 15 um                    gap from each channel to its nearest neighbour east and north, top database
SLVT share               Plan, "Timing budget", per level latest database of each level, without taps, fill and macros
scan chains              8 per channel, 4 at the top,     the trace of scan-shift on the latest stitched netlist
                         longest within 10% of shortest
IR drop                  the level's share (Plan,         ir figures in build/signoff/NAME/report.json of each level
                         "Power grid"), read from
                         signoff/LEVEL.limits.toml
match decision           at most 7 cycles                 the testbench's decision_bound assertion, from the bench logs of the top's sign-off run
======================== ================================ ==============================================================================

The decision bound passes only with a passing bench run that judged at least one decision time and is newer than the RTL and the testbench.

Testbench export, reset and disable cases
-----------------------------------------

Four runs of the top-level testbench carry rules of their own besides its record, register and latency checks. Their stimulus is listed in the plan (Verification).

In +case=trace_stall, two phases have every channel log one record a cycle for a burst and then one record every few cycles, all eight channels on the same edges. trace_ready toggles every cycle in the first phase and is held high in the second. tests/gen_cases.py writes the case only if, behind an ideal round-robin export with 20 edges of latency, every channel keeps a record waiting and no log holds more than 128 records. In each phase the testbench checks that:

- every record reaches trace_data exactly once, in the order of its channel's queue, with its channel's number in bits [8:6]
- trace_valid and trace_data hold while trace_ready is low, so a record is taken only at an edge at which both are high
- no channel is passed over by more than seven records of other channels, from the edge at which every channel has had a record taken until the first channel has no record left
- trace_valid is high at every edge with trace_ready high after that first round, until the last record of the phase

Interface ("Trace log and output") has every channel leave one record in every eight while all eight have records waiting, so a waiting channel sees at most seven records of others between two of its own. The last rule is the statement of that section that a record is taken at every edge with trace_ready high while records wait.

In +case=resets, the ring master starts a run of core resets from a SCRATCH write and places the run so that word 3 of the write is sampled at a chosen time against the pulses. Each response to a request sent during the run is judged by where its word 3 arrived, with edges j and k as in Interface ("Clocks and resets"):

=============================================================== ==========================================================
word 3 arrives                                                  allowed response
=============================================================== ==========================================================
from edge j to edge k + 2 of a pulse                            error flag and data 0
before edge j of a pulse that starts before the response        either, and a normal one leaves no effect after the reset
within 50 ns (five ring_clk cycles) after edge k + 2            either
at any other time                                               normal response
=============================================================== ==========================================================

A request answered with the error flag must have no effect once the run is over. SCRATCH and ACCESSES are read after each run, and each read must fit the accesses that were answered normally since the last reset, each performed once. A request with no response in 400 ring_clk cycles, or a second response, fails. Every transition of rst_n lies 0.3 ns after a rising clk edge, so each pulse spans at least one edge, and the testbench takes every pulse as reaching the core logic. Interface lets the reset synchronizer ignore a pulse shorter than three cycles, which a two-stage synchronizer does not do in simulation.

Outside the trains, a request that a core reset overlaps may be answered either way, and a normal answer to a read of IDENTITY must still carry its value, since no reset changes it. The case places two such reads so that the ring side sees the reset while it sends the answer, between the error flag and the data, in the ring cycle that ends a second request to the node, which the node drops.

The case also resets the core while every channel is disabled and holds three inserts: one at the head of its ingest stage, one in its skid buffer and one in the top's expected-stream slice. status_backpressure must rise on every channel before the reset, which shows that the skid buffer is full. The reset drops all three inserts. Once the channels are enabled again, each held key is answered once and must give an unmatched record, and INSERTS, MATCHES and UNMATCHED of every channel are read against the reference model. An insert that outlived the reset would be written and would match its key, which shows at trace_data and in the counts.

In +case=powerup every register starts at a random value, from Verilator's random reset with the seed given in the run's plusargs. ring_rst_n is high at power-up and falls as rst_n is released, which is the latest that Interface ("Clocks and resets") allows. The bench ignores ring_out until ring_rst_n has first been released, and the first ACCESSES read must return 0. Both resets then fall together three times in operation, released core first, ring first and together, and each time SCRATCH and ACCESSES must fit the accesses answered since the reset. Last, ring_rst_n falls 3 ns after word 3 of a SCRATCH write is sampled. A request that the ring node raises two clk periods or more after ring_rst_n falls must not be performed, which the bench applies to every request cut off by a ring reset, so the SCRATCH read that follows must return the value written before.

+case=enable begins with four rounds in which a disable falls inside a stream of matched responses on each channel. Every response of a stream has its own entry and one shape: one, two or four beats with the right or a wrong signature, or two beats of a four-beat entry cut short by the first beat of a one-beat response. The testbench takes the edge E at which the effective enable falls from status_enabled (three edges before it is seen there), and judges each response by its first beat, sampled at the pins at edge t, and by its closing beat (the last beat, or the first beat that cuts it), sampled at edge c. A beat is taken only if it reaches the channel's ports before E, that is if c + 1 < E.

=================================== ================================================================================
disable against the response        outcome
=================================== ================================================================================
E < t + 4                           lookup discarded, the entry stays live, no record and no count
E >= t + 4 and c + 1 < E            checked: one check-mismatch record and MISMATCHES + 1, or MATCHES + 1
E >= t + 4 and c + 1 >= E           open response discarded, the entry is retired with no record and no count
=================================== ================================================================================

A check-mismatch record must carry the observed signature, count, response code and direction and the entry's insert time, and enter the event queue two edges after the later of the decision and the final signature. After the channel is enabled again every key is answered once more with its entry's own beats. The answer must match a live entry and count in MATCHES, and otherwise give one unmatched record with the time of its decision. MATCHES and MISMATCHES of each channel are read after every round of disables, and UNMATCHED at the end, against the counts that the judged responses account for.

One- and two-beat streams start a response every two edges, the others every five. Both periods divide the ten clk cycles of a ring_clk cycle, so every disable of a round falls at the same phase of its stream, and the phases of one shape are spread over the channels of a round. For each shape the testbench lists the edges of E that it reached, and fails unless E fell at every edge from t to three edges past the check (t + 9, t + 10 for a cut response, t + 11 for four beats). The rounds have 1,100 responses in 23,761 cycles, and a write then clears MATCHES, MISMATCHES and UNMATCHED. Every channel is then disabled twice in a row with a matched response open, so that no response closes between the two disables, and a one-beat response with a wrong signature and a two-beat response with the right one follow. Their records and counts are judged against the reference model like the rest of the run, so a context that a disable failed to discard shows as a record that leaves late.

Each of these checks was seen to fail once on a copy of the RTL or of the stimulus changed on purpose:

================================================================= =========================================================================
bad input                                                         result
================================================================= =========================================================================
channel 4's slice drops a record that moves from its skid          FAIL, 22 of the 100 records of channel 4 never reached trace_data
channel 6's slice keeps one record after it is taken               FAIL, unexpected record, a record of channel 6 with this key taken before
channel 3's slice swaps its two records                            FAIL, unexpected record, taken ahead of 1 record of channel 3
some records of channel 5 carry channel 7 in bits [8:6]            FAIL, channel field 7, but the record belongs to channel 5
output register reloads while trace_ready is low                   FAIL, trace record withdrawn before it was taken
the east column starts its search at channel 1 after serving it   FAIL, channel 7 passed over by 44 records while it had 99 to come
an empty cycle after some records                                  FAIL, 178 edges without a record with trace_ready high
stall phases of 2 and 12 cycles between first beats                gen_cases.py stops: a log overflows, a channel runs dry
the register master never raises its reset event                   FAIL, write answered without the error flag though it arrived during
                                                                   the reset, SCRATCH read 5c000000 fits no history
the register master takes a request before the echo matches        FAIL, SCRATCH read 5c000000 fits no history of performed accesses
the ring node keeps an access open across a core reset             FAIL, ring request with no response in 400 ring cycles
the ring node's failure term taken in every state                  FAIL, ring read of IDENTITY answered normally across a core reset
                                                                   gave 00000000, expected 5cb00008
the skid buffer's valid bit kept through a core reset              FAIL on every channel, unexpected trace record, INSERTS 1, MATCHES 1 and
                                                                   UNMATCHED 2 against 0, 0 and 3
ring reset seen by the core only through the ring node             FAIL, ACCESSES read 00000001 fits no history of performed accesses
                                                                   (first candidate 00000000), and SCRATCH read 770000ff, the write
                                                                   cut off by the ring reset, in +case=powerup
scb_check dropping a decided check at a disable                    FAIL in +case=enable, 24 failures: no check-mismatch record and
                                                                   MISMATCHES one short for wrong signatures with E at t + 4 (one and
                                                                   two beats), t + 4 and t + 5 (cut), t + 5 and t + 6 (four beats), and
                                                                   MATCHES 75 against 76 on a channel of four-beat responses with the
                                                                   right signature
================================================================= =========================================================================

The skid buffer's fault is kept as tests/faults/skid_valid_reset.patch and declared as a fault of the top configuration, so the sign-off's faults check plants it in a copy of the project and passes only if +case=resets then fails. ``make ci`` runs that check, and the four-state reset check of the RTL, which also fails on this fault.

Failure on a bad input
----------------------

Each script was run once on an input broken on purpose, in build/checks/bad/, and failed. The scripts can be pointed at such inputs: scan_shift.py takes ``--netlist LEVEL=FILE``, reset_xcheck.py ``--rtl DIR``, targets.py ``--build DIR``, and flat_timing.tcl the variables SDC and CHECK_BUILD.

=============== ================================================================== ====================================================================
script          bad input                                                          result
=============== ================================================================== ====================================================================
scan_shift      copy of the channel's 4_cts netlist with the SI pin of one flop    FAIL on chain 5: ``after 34 flops, net _02538_ reaches no scan
                (g_bank[2].u_bank.forward_entry[52]_reg) left open                 connection``, 557 flops off every chain, pattern not seen at scan_out
reset_xcheck    copy of the RTL without the reset of skid_valid in scb_ingest      FAIL, 9 unknown samples: status_backpressure of every channel at
                                                                                   44 ns and of the top at 45 ns
flat_timing     copy of the shift SDC with a clk period of 1.5 ns instead of       FAIL on negative slack, setup WNS -7,156.9 ps
                10 ns, on the same netlists (slow corner)
targets         a copy of the top's 3_place database with u_channel_1 moved 5 um   FAIL, channel spacing 14.99 to 20.04 um, widest east of u_channel_0
                east, read through ``--build`` with copies of the channel's files
=============== ================================================================== ====================================================================

Latest results
--------------

The base revision's checks ran with the commands of ``make own-checks`` on the routed databases of the build from an empty folder on the current flow (run record "Build from an empty folder on the feeder rule"). Their figures are in that run record and in the README ("Targets and results"). The final revision's top is not finished on that flow, so its checks have not run on it.

.. list-table::
   :header-rows: 1
   :widths: 14 56 15 15

   * - check
     - result
     - base
     - final
   * - scan_shift
     - every chain of both levels shifted on 6_final.v, every pattern seen after exactly the chain's length with the predicted polarity, no flop off a chain
     - PASS
     - not run
   * - reset_xcheck
     - RTL and final netlist: no unknown sample
     - PASS
     - not run
   * - flat_timing
     - setup and hold met in all four sessions, clock window and port registers within their limits, no partially annotated driver
     - PASS
     - not run
   * - targets
     - every target met, read after the base top's sign-off run of that build
     - PASS
     - not run

scripts/final_targets.py has not run on the final revision of the current flow.

