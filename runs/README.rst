Runs
====

Every run below is timed at the slow corner (SS, 0.63 V, 100 C) in the functional mode, with 5% derates (10% on the SRAMs) and 30 ps of setup uncertainty. Up to placement the clocks are ideal and hold is before any repair. From the clock tree on the clocks are propagated, the fast corner is loaded as well, and hold is the worst of both corners. Parasitics are those of the placement up to the clock tree, of the global route at global route, and extracted after detailed routing. Area is that of the cells, taps and macros (the eight channels at the top), without fill.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - Channel outline, base 168 x 62 um
     - scb_channel
     - floorplan
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 6,421 (64.9%)
   * - Channel outline, derived 182 x 68 um
     - scb_channel
     - floorplan
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 6,402 (54.3%)
   * - Channel placement timing, first RTL
     - scb_channel
     - placement
     - -462.4
     - -446.5
     - -7.3
     - not routed
     - not run
     - 6,724
   * - Register names, flatten first
     - scb_channel
     - placement
     - -174.1
     - -93.8
     - -7.3
     - not routed
     - not run
     - 6,570
   * - Channel placement timing, before repair_timing
     - scb_channel
     - placement
     - -172.8
     - -90.4
     - -7.3
     - not routed
     - not run
     - 6,595
   * - Channel placement timing, with repair_timing
     - scb_channel
     - placement
     - +1.9
     - 0
     - -7.3
     - not routed
     - not run
     - 6,594
   * - Channel placement timing, latest RTL
     - scb_channel
     - placement
     - +3.2
     - 0
     - -7.3
     - not routed
     - not run
     - 6,547
   * - Top placement, INCLUSIVE fences
     - scb_top
     - global placement, legalization failed
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
   * - Top placement, EXCLUSIVE fences
     - scb_top
     - global placement, legalization failed
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
   * - Top placement, no fences
     - scb_top
     - placement
     - -84.0
     - -0.46
     - -5.8
     - not routed
     - not run
     - 102,703
   * - Top placement, with repair_timing
     - scb_top
     - placement
     - -5.0
     - -0.005
     - -7.3
     - not routed
     - not run
     - 102,597
   * - Top placement, latest RTL
     - scb_top
     - placement
     - +1.4
     - 0
     - -7.3
     - not routed
     - not run
     - 102,601
   * - Channel placement, chains stitched
     - scb_channel
     - placement
     - +17.1
     - 0
     - -9.5
     - not routed
     - not run
     - 6,579
   * - Channel clock tree, SRAM pins on tree nets
     - scb_channel
     - clock tree, stopped in repair
     - -187.5
     - -16.6
     - not timed
     - not routed
     - not run
     - not measured
   * - Channel clock tree, SRAM buffers
     - scb_channel
     - clock tree
     - +13.1
     - 0
     - +10.0
     - not routed
     - not run
     - 7,049
   * - Channel global route, pin channels open
     - scb_channel
     - global route, failed
     - not timed
     - not timed
     - not timed
     - 7,218
     - not run
     - 7,053
   * - Channel global route, 25% after repair
     - scb_channel
     - global route, failed
     - -61.2
     - -0.18
     - -71.6
     - 126
     - not run
     - 7,190
   * - Channel global route, 15% after repair
     - scb_channel
     - global route
     - -75.1
     - -1.12
     - -7.7
     - 0
     - not run
     - 7,190
   * - Channel detailed route, 12 iterations
     - scb_channel
     - detailed route, stopped at fill
     - not timed
     - not timed
     - not timed
     - 0
     - 408
     - 7,190
   * - Top placement, chains stitched
     - scb_top
     - placement
     - +0.1
     - 0
     - -7.3
     - not routed
     - not run
     - 102,719
   * - Top clock tree, trunk and builder's tree
     - scb_top
     - clock tree
     - -422.4
     - -4.49
     - -135.6
     - not routed
     - not run
     - 103,657
   * - Channel global route, one SPEF round
     - scb_channel
     - global route
     - -27.1
     - -0.12
     - -0.5
     - 0
     - not run
     - 7,044
   * - Channel run A, two SPEF rounds
     - scb_channel
     - detailed route
     - -33.1
     - -0.75
     - +0.6
     - 0
     - 3
     - 7,047
   * - Channel run B, pins clear of the straps
     - scb_channel
     - ECO
     - -40.8
     - -0.31
     - +1.1
     - 0
     - 13,403 at sign-off
     - 7,061
   * - Channel run C, x4 clock gates
     - scb_channel
     - sign-off
     - -19.0
     - -0.06
     - -8.6
     - 0
     - 0
     - 7,027
   * - Top route, routed channel views
     - scb_top
     - sign-off
     - -284.4
     - -2.72
     - -13.6
     - 0
     - 51,816 (grid via stacks)
     - 103,729
   * - Channel, second freeze, gates by enable
     - scb_channel
     - global route
     - -38.6
     - -0.18
     - -38.5
     - 0
     - not run
     - 7,125
   * - Channel, second freeze
     - scb_channel
     - sign-off
     - -17.0
     - -0.02
     - -1.8
     - 0
     - 0
     - 7,099
   * - Channel, leaves split with the driver
     - scb_channel
     - global route
     - -42.4
     - -0.20
     - 6.2
     - 0
     - not run
     - 7,076
   * - Top, second freeze
     - scb_top
     - sign-off
     - -83.3
     - -1.06
     - -13.1
     - 0
     - 0
     - 104,075
   * - Final channel, 176.8 x 70 um
     - scb_channel
     - sign-off
     - met
     - 0
     - met
     - 0
     - 0 (1 short in routing)
     - 7,065
   * - Final top, 391 x 335 um
     - scb_top
     - sign-off
     - -41.9
     - -0.15
     - -8.7
     - 0
     - 0
     - 104,071
   * - Base channel, ECO rounds
     - scb_channel
     - sign-off
     - 4.5
     - 0
     - 7.7
     - 0
     - 0
     - 7,106
   * - Final channel, ECO rounds
     - scb_channel
     - sign-off (PASS)
     - 6.1
     - 0
     - 2.3
     - 0
     - 0
     - 7,069
   * - Base top, ECO rounds
     - scb_top
     - sign-off
     - -85.1
     - -0.48
     - 3.2
     - 0
     - 0
     - 104,193
   * - Final top, ECO rounds
     - scb_top
     - sign-off
     - -55.5
     - -0.17
     - 6.0
     - 0
     - 0
     - 104,169
   * - Base top, registers moved after placement
     - scb_top
     - clock tree
     - -174.6
     - -0.78
     - 10.0
     - not routed
     - not run
     - 104,282
   * - Base top, registers stacked at one x
     - scb_top
     - placement (GPL-0305)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not placed
   * - Base channel, slew round
     - scb_channel
     - sign-off (PASS)
     - 3.3
     - 0
     - 8.0
     - 0
     - 0
     - 7,112
   * - Final channel, slew round
     - scb_channel
     - sign-off (PASS)
     - 2.3
     - 0
     - 2.1
     - 0
     - 0
     - 7,069
   * - Base top, port registers at the pins
     - scb_top
     - sign-off
     - -23.4
     - -1.26
     - 5.3
     - 0
     - 0
     - 104,363
   * - Final top, port registers at the pins
     - scb_top
     - sign-off
     - -7.2
     - -0.05
     - 5.7
     - 0
     - 0
     - 104,203

   * - Base channel, constraints after extraction
     - scb_channel
     - sign-off (PASS)
     - 6.8
     - 0
     - 8.0
     - 0
     - 0
     - 7,112
   * - Final channel, constraints after extraction
     - scb_channel
     - sign-off (PASS)
     - 5.0
     - 0
     - 8.1
     - 0
     - 0
     - 7,069
   * - Base top, channel inputs buffered (71eef1e)
     - scb_top
     - sign-off (OPEN, slew)
     - 7.6
     - 0
     - 6.8
     - 0
     - 0
     - 104,495
   * - Final top, channel inputs buffered (71eef1e)
     - scb_top
     - clock round (stopped)
     - 10.6
     - 0
     - 0.7
     - 0
     - not run
     - 104,112
   * - Base top, tie cells and reset margin (71eef1e)
     - scb_top
     - sign-off (OPEN, slew)
     - 6.5
     - 0
     - 8.2
     - 0
     - 0
     - 104,460
   * - Final top, tie cells and reset margin (71eef1e)
     - scb_top
     - clock round (stopped in func round)
     - 17.3
     - 0
     - -5.4
     - 0
     - not run
     - 104,119
   * - Base top, scan enable tree (71eef1e)
     - scb_top
     - sign-off (PASS)
     - 6.3
     - 0
     - 8.2
     - 0
     - 0
     - 104,457
   * - Final top, scan enable tree (71eef1e)
     - scb_top
     - sign-off (FAIL, 1 M2 spacing)
     - 17.2
     - 0
     - 6.7
     - 0
     - 1 (routing check)
     - 104,289
   * - Final top hold round (71eef1e)
     - scb_top
     - sign-off (PASS)
     - 17.1
     - 0
     - 6.9
     - 0
     - 0
     - 104,291
   * - Post-route clock balance, gate groups (trial, not in the flow)
     - scb_channel
     - ECO round on the routed trial channel
     - -20.8
     - -0.09
     - -72.5
     - 0
     - 0
     - 7,122
   * - Base channel, release run from an empty build folder (5fe351f)
     - scb_channel
     - sign-off (PASS)
     - 6.8
     - 0
     - 8.0
     - 0
     - 0
     - 7,112
   * - Final channel, release run from an empty build folder (5fe351f)
     - scb_channel
     - sign-off (PASS)
     - 5.0
     - 0
     - 8.1
     - 0
     - 0
     - 7,069
   * - Base top, release run from an empty build folder (5fe351f)
     - scb_top
     - sign-off (PASS)
     - 6.3
     - 0
     - 8.2
     - 0
     - 0
     - 104,457
   * - Final top, release run from an empty build folder (5fe351f)
     - scb_top
     - sign-off (PASS)
     - 17.1
     - 0
     - 6.9
     - 0
     - 0
     - 104,291
   * - Base channel, designed clock tree, wide upper wires (981f065)
     - scb_channel
     - sign-off (FAIL: routing, drc, lvs, parasitics, electrical)
     - 13.8
     - 0
     - 7.9
     - 0
     - 138 spacing faults
     - 6,918
   * - Final channel, designed clock tree, wide upper wires (981f065)
     - scb_channel
     - sign-off (FAIL: routing, drc, clocks, electrical)
     - 8.6
     - 0
     - 8.4
     - 0
     - 83 faults at the wide wires
     - 6,889
   * - Base channel, designed clock tree, double spacing (first build, stopped)
     - scb_channel
     - 5_3_eco (clock ECO round)
     - -1.4
     - -0.001
     - 7.8
     - 0
     - 0 router markers
     - 6,905
   * - Top clock tree stage on the wide-wire base channel
     - scb_top
     - 4_1_cts
     - 1.1
     - 0
     - 10.0
     - not routed
     - not run
     - 103,945
   * - Base channel, designed clock tree, double spacing (613fdac, flow 677e0f9)
     - scb_channel
     - sign-off (PASS)
     - 11.8
     - 0
     - 8.5
     - 0
     - 0 router markers, routing check met
     - 6,898
   * - Final channel, marker stage (613fdac, flow 22cbe7f)
     - scb_channel
     - sign-off (PASS)
     - 10.7
     - 0
     - 8.1
     - 0
     - 0 router markers, routing check met
     - 6,873
   * - Base top on the designed channel tree, setup stage (613fdac, flow 0575dcd)
     - scb_top
     - sign-off (PASS)
     - 1.8
     - 0
     - 6.0
     - 0
     - 0 router markers, routing check met
     - 104,509
   * - Final top on the designed channel tree (613fdac, flow 0575dcd)
     - scb_top
     - sign-off (PASS)
     - 15.7
     - 0
     - 9.7
     - 0
     - 0 router markers, routing check met
     - 104,347
   * - Base channel, build from an empty folder on the feeder rule (82aa27d)
     - scb_channel
     - sign-off (PASS)
     - 11.8
     - 0
     - 8.5
     - 0
     - 0 router markers, routing check met
     - 6,898
   * - Final channel, build from an empty folder on the feeder rule (82aa27d)
     - scb_channel
     - sign-off (PASS)
     - 10.7
     - 0
     - 8.1
     - 0
     - 0 router markers, routing check met
     - 6,873
   * - Base top, build from an empty folder on the feeder rule (82aa27d)
     - scb_top
     - sign-off (PASS)
     - 5.3
     - 0
     - 3.6
     - 0
     - 0 router markers, routing check met
     - 104,475

Records
-------

- channel_banks.rst: cell counts at three to six banks.
- channel_outline.rst: the channel outline and the top die derived from the synthesized area.
- synthesis_hierarchy.rst: where synthesis flattens, and what it does to register names.
- channel_placement.rst: the channel's placed timing, its long paths and the reset fan-out.
- top_placement.rst: the top's placement, the strip fences and the top's placed timing.
- channel_clock_scan.rst: the channel's scan chains, scan_en buffering and the SRAM clock pins.
- channel_routing.rst: the channel's pin channels, repair against the global route's parasitics, the detailed route and the post-route ECO.
- top_clock.rst: the top's clock trunk and the trials of its register tree.
- top_route.rst: the top's route, its first whole sign-off run and flat timing across both levels.
- power_grid.rst: the top grid's stacks and mesh, the bump feed and the IR figures of each candidate grid.
- channel_closure.rst: the channel at the second freeze, the SRAM clock gates' placement and the clock leaves.
- top_closure.rst: the top at the second freeze, the scan inputs in the functional mode, the ECO and the flat session's annotation.
- final_revision.rst: the final revision's outline, chain order and runs.
- eco_rounds.rst: the incremental post-route ECO rounds, the channels' sign-off after them and both tops laid out again.
- port_strip.rst: the observed port registers held at their pins, the synchronizers, the early port registers, the slew round, and the port budgets' reference register.
- channel_inputs.rst: the constraints read after the extraction, the channel inputs buffered at their pins, the fast corner's early port registers and the top's repair round, with all four configurations built from an empty build folder.
- mutants.rst: the survivors of both levels' mutant checks, the tests and the proof that answer them, and those left.
- tie_cells.rst: a tie cell at each tied pin, the top's reset margin at the channels, and the three configurations built again from an empty build folder with their sign-off and own checks.
- scan_enable.rst: the scan enable rebuilt as a tree, repair of the test_mode net with the case analysis lifted, the scan output margin, and both tops laid out with them, with their sign-off and own checks.
- hold_round.rst: the final top's hold round against the channels' late single-delay arcs, its sign-off and own checks, and trials of the channel's clock tree stage against its clock window.
- clock_balance.rst: trials of an ECO round that balances the routed channel's clock taps by its extraction, by gate group and by leaf.
- channel_clock_tree.rst: the channel's designed clock tree, its trials at the clock tree stage, its routing with wide and double-spaced upper wires, the sign-off runs of both channels built with it, the final channel's routing fault beside an SRAM and its marker stage, the top's clock tree stage on it, both tops routed on it with their setup stage, sign-off runs, flat timing and cells by origin, the tops' clock feeders on a spacing rule and the padding on the routed extraction, and the placement's repeatability across thread counts.
- disable_check.rst: the check kept across a disable, its proof, the testbench's disable rounds and their failure on the earlier RTL.
- empty_folder_build.rst: both revisions laid out from an empty build folder on the clock feeder rule with make -j 4 signoff: how it ran, the markers that the hold round left and the setup stage's route of them, what each ECO stage changed, the verdicts, flat timing of the base revision with the clock window met, the times and the comparison with the working builds.
- skid_reset.rst: the skid buffer's valid bit kept through a core reset, which no case reached, the core reset with the expected stream held that now catches it, and the planted fault that keeps it caught.
- release.rst: release 1.0, make -j 4 signoff from an empty build folder on commit 5fe351f: the verdict of every configuration and own check, the run's times and the comparison of every rebuilt file with the recorded builds.

Pictures
--------

``scb_channel_3_place.png`` shows the placed channel, with the ten macros along the south edge. ``scb_top_3_place.png`` shows the top with its eight channels, and ``scb_top_3_place_detail.png`` its north-west corner, where the port registers fill the west and north strips. ``scb_channel.png`` and ``scb_channel_final.png`` show both routed channels on the RTL of 613fdac with the designed clock tree, the final one through its marker stage (run record "Channel clock tree"). ``scb_top.png`` shows the routed base top of the build from an empty folder on the flow of 82aa27d (run record "Build from an empty folder on the feeder rule"). ``scb_top_final.png`` shows the routed final top of the flow of 0575dcd, through the setup stage (run record "Channel clock tree", "Routed tops"), and ``scb_top_base_final.png`` the two tops of that flow side by side, base on the left; ``scb_top_clock.png`` shows the clock nets alone of that flow's routed base top. ``scb_channel_clock.png`` shows the clock nets alone of the routed base channel with the designed clock tree and double-spaced upper wires, built on the RTL of 613fdac with the flow of 677e0f9 (run record "Channel clock tree"), drawn by flow/common/images.tcl with CLOCK_IMAGE set. Each is drawn by flow/common/images.tcl as ``make images`` does.
