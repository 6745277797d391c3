Top clock trunk and tree
========================

The channel clock pins hang on a trunk of the flow's own (``flow/scb_top/cts.tcl``). It runs from the south clk pin up the spacing between the two columns, with a BUFx24 in the south strip and one 5 um above each row of channel pins. Each tap feeds a branch buffer for either channel of its row, and the branch has a repeater halfway to the channel's north-centre pin. The channel pins are kept off the tree builder, which would put them on a macro tree of their own. Buffers in front of each branch then bring every channel pin to the top's target less the channel's own mean latency, taken from ``build/scb_channel/clock_tree.txt``.

The top's own registers were tried in four ways. All four were timed with the channel's post-tree views, at the slow corner, with placement parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - top registers
     - top flops (ps)
     - channel pins (ps)
   * - 1
     - tree builder's tree from the pin
     - 453 to 726, mean 541
     - not balanced
   * - 2
     - trunk taps, a group buffer for each tap and side, tree builder unrestricted
     - 694 to 806, mean 744
     - not balanced
   * - 3
     - as 2, trees only below the listed group and gate nets, then padding to a target
     - 224 to 739, mean 609
     - 348 to 358
   * - 4
     - tree builder's tree, obstruction-aware, fed from the south tap through a delay
     - 507 to 780, mean 595
     - 319 to 332

Run 2 shows the closing note's hazard: given the whole clock, the tree builder takes the trunk's own nets for clock nets, buffers them again and then balances every branch to the slowest, 349 delay buffers in all. Run 3 lists its nets and keeps the trunk, but its group trees reach the gates over up to 200 um with slews of 164 ps, and the padding did not converge (latest leaves from 88 to 584 ps before it).

Run 4 is the flow's. The top's flops lie within 526 to 657 ps for 90% of them. The tree builder inserts 14 delay buffers (about 220 ps) in front of the ungated flops to match the 44 gated branches, whose gates are spread over the die. The latest flops are outliers: the core reset synchronizer (780 ps) and a few port registers in the west and north strips. Larger buffers (BUFx24 and BUFx16f in the list) and other clustering settings left the tree unchanged (mean 605 ps, 515 to 785 ps).

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - plan
     - run 4
   * - channel clock pin
     - 300 ps
     - 319 to 332 ps
   * - top flops
     - 510 to 590 ps
     - 507 to 780 ps
   * - every flop and SRAM pin, both levels
     - at most 595 ps
     - 780 ps
   * - skew, both levels
     - at most 100 ps
     - 273 ps

Both levels are composed here from the channel's own figures added to its pin's arrival, not from a flat run.

The top's tree misses both of the plan's clock limits. Two timing faults follow from it. The gates' clock arrives about 200 ps ahead of the flops' mean, so the paths from trace_ready to the trace merge's gate enables miss setup by up to 425 ps. Hold repair then finds 4,139 endpoints and stops at its buffer limit (RSZ-0060) after 8,507 buffers. A tree that meets the limits needs the gates placed near the trunk taps, or a tree per strip whose gated branches are balanced by the tree builder.

Stages reached
--------------

Run 4 was taken on through the shift-mode hold repair and a first global route, against the channel's post-tree views (``VIEW_SOURCE=4_cts``), because the routed channel was not ready. The global route was stopped during its hold repair so that the channel's detailed route had the machine.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
   * - clock tree, functional repair
     - 28,615
     - -422.4
     - -4.49
     - -135.6
     - not routed
   * - shift-mode hold repair
     - 35,665
     - +289.1 (shift)
     - 0 (shift)
     - +10.0 (shift)
     - not routed
   * - global route, before repair
     - 35,665
     - -421.9
     - -11.0
     - -48.7
     - 0

The shift-mode repair added 7,050 hold buffers. Its worst path ended at the ring node (u_ring_node.in_data[12]_reg, -575 ps before repair), whose flops take clk through the clock mux in test mode and are not balanced against the rest of the tree. The four top chains are stitched (1,401 and 1,402 flops), and every synchronizer's first stage is followed on its chain by its second stage.

Not done: repair after global route, detailed routing, the top's GDS and views, and any timing against the routed channel's views.
