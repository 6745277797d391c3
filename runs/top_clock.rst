Top clock trunk and tree
========================

The top's clock is built by the flow's own script (``flow/scb_top/cts.tcl``) and the tree builder only fills in below each branch. Every load is taken off the port net first.

=================== ============================================================================================
part                built as
=================== ============================================================================================
trunk               BUFx24 (SLVT) in the south strip at the clk pin (x = 197.5 um), and one 5 um above each row of channel pins, each driving the next
channel branch      a BUFx24 (SLVT) 10 um beside the tap and a repeater right above the channel's north-centre pin
feeders             a BUFx12f root on either side of every tap, and a spine of BUFx12f repeaters 50 um apart along the spacing or strip at the tap's height
drops               one BUFx12f on the spine for every clock gate, the test clock mux and each group of ungated flops, shared by those within 20 um
ungated flops       grouped by tap, side and 50 um of distance from the trunk, each group behind a BUFx12f at its centre
wide gates          a gate whose registers spread over more than 60 um drives a BUFx12f, which feeds one buffer for each band and 60 um of x
tree builder        only below the group, gate, part and mux nets, with BUFx12f
padding             BUFx4f chains in front of each branch's input (SLVT for the channel branches)
=================== ============================================================================================

The padding first balances the parts of each wide gate against each other. It then brings the middle of every register branch's spread to 545 ps, the middle of the window that the 595 ps cap and the 100 ps skew limit leave. Every channel pin is brought to the latest channel pin off the trunk, since no pin can be made earlier. A channel pin counts as its arrival plus 271.5 ps, the centre of the channel's own spread at the slow corner (flops 254.6 to 306.4 ps, SRAM pins 236.6 to 261.6 ps, from the channel's post-tree database). The ring node's branch through the test clock mux is measured with test_mode at 1, where it carries clk, and is padded in front of the mux's clk input, so the functional mode does not see it.

The padding makes three passes before legalization and two after it. The first fills 85% of each gap with an assumed 15 ps step, and the later passes use each branch's measured step. The passes before legalization stop 6 ps short, because legalizing spreads the chains and adds a few ps. The channel pads stop short of their target, and each channel pin is then trimmed by a smaller repeater, one size at a time.

Results
-------

Each figure below is from the clock stage of a top trial with the channel's post-tree views, placement parasitics and both corners loaded. Arrivals are midway between early and late. The figures for both levels add the channel's own spread at each corner to its pin's arrival, so they are composed and not from a flat run. The earlier flow gave the top's registers the tree builder's own tree, fed from the south tap through a delay, with the same trunk for the channels.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - both levels, slow
     - skew, slow
     - skew, fast
   * - 1
     - trunk, feeders and padding as above, LVT trunk, repeater halfway to the pin
     - 510.2 to 631.4 ps
     - 121.1 ps
     - 98.3 ps
   * - 2
     - SLVT trunk and channel branches, repeater above the pin, padding to the middle of each spread
     - 504.3 to 589.1 ps
     - 84.8 ps
     - 93.8 ps
   * - 3
     - wide gates split into parts, SLVT channel pads, two passes after legalization
     - 503.3 to 589.2 ps
     - 85.8 ps
     - 73.3 ps
   * - 4
     - repeater trim of the channel pins
     - stopped (EST-0104)
     -
     -
   * - 5
     - channels to the latest pin, trim with the parasitics estimated again
     - 507.4 to 590.6 ps
     - 83.2 ps
     - 74.5 ps

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - earlier flow
     - top trial 1
     - top trial 5
   * - channel pins, slow
     - 300 ps
     - 319 to 332 ps
     - 273.6 to 325.0 ps
     - 270.8 to 284.2 ps
   * - top flops, slow
     - 510 to 590 ps
     - 507 to 780 ps
     - 521.2 to 596.2 ps
     - 528.9 to 557.0 ps
   * - both levels, slow
     - at most 595 ps
     - 780 ps
     - 510.2 to 631.4 ps
     - 507.4 to 590.6 ps
   * - skew, slow
     - at most 100 ps
     - 273 ps
     - 121.1 ps
     - 83.2 ps
   * - channel pins, fast
     -
     - not reported
     - 177.6 to 230.2 ps
     - 179.4 to 208.2 ps
   * - top flops, fast
     -
     - not reported
     - 315.7 to 396.6 ps
     - 317.9 to 372.7 ps
   * - both levels, fast
     - at most 595 ps
     - not reported
     - 313.2 to 411.5 ps
     - 315.1 to 389.6 ps
   * - skew, fast
     - at most 100 ps
     - not reported
     - 98.3 ps
     - 74.5 ps
   * - ring node in test mode, slow
     - within the window
     - not balanced
     - 547.1 to 556.7 ps
     - 533.7 to 543.2 ps

The figures with test_mode at 1, which add the ring node, are the same as the functional ones at both corners in trial 5. The tool's own lines (top trial 5)::

    clock padding start: means 96.1 to 557.0 ps, target 545.0 ps
    clock padding pass 0: 884 buffers, means 504.4 to 554.2 ps, target 545.0 ps
    clock padding pass 1: 104 buffers, means 532.1 to 554.2 ps, target 545.0 ps
    clock padding pass 4: 0 buffers, means 536.9 to 555.7 ps, target 545.0 ps
    clock channel pins: 276.7 284.2 284.2 284.2 274.6 276.0 270.8 272.5 ps, target 285.4 ps
    clock clk func slow: top flops 528.9 to 557.0 ps, channel pins 270.8 to 284.2 ps, both levels 507.4 to 590.6 ps, skew 83.2 ps
    clock clk func fast: top flops 317.9 to 372.7 ps, channel pins 179.4 to 208.2 ps, both levels 315.1 to 389.6 ps, skew 74.5 ps

Every branch is reported on its own (``clock branch`` lines of the stage log). In trial 5 the middles of the 77 register branches lie within 536.9 to 555.2 ps at the slow corner.

Causes and fixes
----------------

North row too late. In trial 1 the trunk, its taps and the channel branches were all LVT, and the north row's pins arrived at 322 to 325 ps. A trunk stage of 83 um took about 55 ps, and the last repeater stood halfway to the pin, so 47 um of wire and the pin's 15 fF followed it (24 ps). The channel's flops reach 306.4 ps beyond the pin, so no pin may arrive after 288.6 ps. The trunk and the channel branches now take SLVT buffers, and the repeater stands right above the pin. The north row then came to about 281 to 285 ps, and it sets the channels' target. That leaves about 4 ps to the cap at placement parasitics, and global route takes more than that (below).

Wide gated branches. Some gates drive registers on both sides of a channel (channel 6's main trace slice over 162 x 94 um). The tree builder's buffers for such a gate most likely land over the channel, where there are no rows, and legalizing moves them by up to 34 um, so such a gate's registers spread over up to 63 ps (533.2 to 596.2 ps in trial 1). The registers of each such gate are now split by band and 60 um of x, each part behind a buffer at its centre, and the parts are padded to the latest of them. Channel 6's main trace slice spreads over 19 ps in trial 5, the expected slices of channels 2 and 3 over 12 and 14 ps (from 59 and 54 ps).

Padding convergence. With the target at the latest branch, as in the earlier flow, one late branch pulled every other one past the cap. The target is now fixed at 545 ps, the midpoint of each register branch's spread is padded rather than its mean, and the first pass cannot overshoot. The pads rose by up to 9 ps when legalized (trial 2), so the last passes follow legalization.

Fast corner. A pad chain scales with the corner more than the SLVT trunk, so the rows that take the most padding came out earliest at the fast corner. In trial 2 the channel pins spread over 35 ps at the fast corner and the skew was 93.8 ps. SLVT pads on the channel branches brought the fast skew to 74.5 ps in trial 5.

Timing after the tree
---------------------

The stages after the tree were run on top trial 5 with the flow's shift and global-route stages (signals on M2 to M7). The tool's own lines::

    4_1_cts: cells 25683 flops 5606 slvt 3.3% area 103616.7 um2 util 77.7% wns -243.3 ps tns -4344.3 ps hold 10.0 ps
    4_cts_shift: cells 25937 flops 5606 slvt 3.3% area 103641.0 um2 util 77.7% wns 362.4 ps tns 0.0 ps hold 10.0 ps
    5_1_grt: cells 26335 flops 5606 slvt 3.8% area 103693.5 um2 util 77.8% wns -256.5 ps tns -4262.5 ps hold -1.5 ps

By corner, timed again from the saved databases in the functional mode (placement parasitics for the clock stage, a fresh global route for the last):

.. list-table::
   :header-rows: 1

   * - stage of top trial 5
     - corner
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
   * - clock tree, functional repair
     - slow
     - -240.4
     - -7.76
     - +10.4
     - not routed
   * - clock tree, functional repair
     - fast
     - +14.7
     - 0
     - +4.5
     - not routed
   * - global route
     - slow
     - -256.5
     - -4.28
     - +0.2
     - 0
   * - global route
     - fast
     - +0.3
     - 0
     - -1.5
     - 0

The three stages took 778 s, 41 s and 426 s on four threads. All three routes of the global-route stage ended without overflow (the last at 15.0% of the resources, 821,600 um of wire). Its repair wrote the route's parasitics out and read them back instead of rerouting incrementally, and GRT-0183 did not occur. The shift-mode repair added 240 hold buffers, against 7,050 in the earlier flow, whose worst path ended at the ring node. The functional hold repair after the tree added 4,576 delay cells and buffers for 3,545 failing endpoints. Its worst paths ran from input ports (exp_header into channel 0's expected slice, -106.1 ps at the slow corner). Their hold is counted from the mean clock arrival, and with 5% derates on about 550 ps of insertion the capturing register's late clock stood 97 ps after the reference register's early one.

The clock stage ends with 257 failing endpoints at the slow corner:

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints
     - worst (ps)
   * - trace_ready to the enables of the trace slices' clock gates
     - 12
     - -240.4
   * - scan_in ports to the channels' scan_in pins
     - 18
     - -169.3
   * - trace_ready to the trace slices' registers
     - 12
     - -85.0
   * - expected slices
     - 6
     - -75.5
   * - scan_out ports
     - 3
     - -61.7
   * - observed port registers, behind hold delay cells
     - 195
     - -44.9
   * - trace merge output registers
     - 11
     - -31.6

The trace_ready paths cannot close by repair. trace_ready arrives 500 ps after the mean clock and reaches every slice's gate enable through the round-robin grant, while a gate's clock arrives ahead of its registers by its own subtree (about 100 ps, and 190 ps in trial 1 for a gate whose registers stand on both sides of a channel). The same path failed by 51.8 ps at placement with ideal clocks. The scan_in paths run from the south edge to the channels' pins across the die, and the channel's views time them in the functional mode as well. On the observed ports, hold repair put up to three HB4 delay cells (360 ps at the slow corner) on an input with 550 ps outside.

At global route the clock moved later (flops 539.6 to 577.2 ps, channel pins 277.6 to 296.2 ps at the slow corner). Both levels then span 514.2 to 602.6 ps (skew 88.4 ps) at the slow corner and 320.2 to 399.0 ps (skew 78.8 ps) at the fast corner, so the cap is missed by 7.6 ps at the slow corner by channels 1 and 3.

Failed or not checked
---------------------

A repeater trim that swapped masters without estimating the parasitics again (top trial 4) read the trimmed pins up to 23 ps early, and the stage stopped in timing repair with ``EST-0104 inconsistent parasitics state``. The trim now estimates again after each swap. A size step adds only 2 to 3 ps, so channels 1 and 2 reached the target with BUFx8, while channels 0 and 4 to 7 stayed 9 to 15 ps short with BUFx6f (22 to 31 ps of slew at the pin). The channel pins therefore spread over 13.4 ps at the slow corner rather than a few ps. Top trial 6 added one pad where the trim fell short by more than 3 ps and then trimmed again. Legalized beside the trunk, the pad added 20 to 30 ps, and five pins passed the target (up to 296.0 ps, beyond the 288.6 ps limit). That run was stopped during its repair and the step taken out again. A finer step near the trunk is still needed.

The clock tree meets both limits at both corners with placement parasitics, but not at global route, where channels 1 and 3 put the channel's latest flops at 602.6 ps. The north row is at the trunk's own delay, so the remaining room lies in the channel's own latency (306.4 ps against the plan's 250 ps) or in a faster trunk on upper metal. The functional setup misses by 240.4 ps after the tree and 256.5 ps at global route (slow corner), mostly on the trace_ready paths above, which need a change in the RTL or in trace_ready's budget. Hold at global route misses by 1.5 ps at the fast corner. The tree uses 2,006 cells, 1,048 of them pad buffers.

Not checked: the clock figures after detailed routing, flat timing across both levels (the composed figures above stand for it), the routed channel's views (these are the post-tree views, and the routed channel's latency will differ), the clock slew and port-skew items of the sign-off timing check, and the typical corner.
