Channel scan chains and clock tree
==================================

Scan chains
-----------

The place stage stitches the chains after global placement, so that repair_design sees their wires. ``stitch_scan_chains`` in ``flow/common/scan.tcl`` splits the flops into eight parts of equal count by recursive bisection across the longer side, gives chain c the part nearest its scan_in[c] pin, and orders each part from that pin by nearest neighbour, ties going to the lower name. The same netlist and placement therefore give the same chains. The order is written to ``build/scb_channel/scan_chains.txt`` and can be read back through ``SCAN_ORDER`` for a new outline.

Each SDFHx1 drives only QN, so every flop inverts. The chain file gives each chain's parity: scan_out[c] is the scan_in[c] bit inverted when the length is odd. The RTL ties scan_out low through a buffer, which is rewired to the last flop rather than removed, because the placer's timing mode still refers to it.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - lengths
     - scan_out inverted
   * - 8
     - 4,730
     - 591 to 592
     - chains 0, 1, 2, 4, 5, 6

The floorplan check now follows every chain from its pin and passes without ``--before-stitch`` (15 of 15 items on ``4_cts.odb``).

scan_en and test_mode
---------------------

The first shift-mode report after the tree showed scan_en driving its 4,761 loads unbuffered::

    4761 5835.7 23760.6 14818.6 15718.8 ^ scan_en (in)
                                 -8725.9   slack (VIOLATED)

The functional SDC holds scan_en and test_mode by case analysis, and repair_design leaves constant nets alone. The place stage now lifts the case analysis around repair_design, which then inserts 206 buffers in three nets, and sets it again for repair_timing.

SRAM clock pins
---------------

The tree is built with the SRAM clock pins disconnected, because the tree builder otherwise gives macros a tree of their own. Each SRAM's rclk and wclk then join the tree 40 ps ahead of the flops' mean.

The first attempt put both pins of an SRAM straight on the nearest tree net. The fakeregfile's clock pins are 25 fF each, so a pair loads a net like a hundred flops, and the flops on those nets moved by up to 240 ps::

    clock clk slow: flops 4729 min 254.6 mean 289.3 max 547.2 ps, macros 10 min 365.1 mean 450.3 max 564.3 ps

Each SRAM now gets a BUFx12f of its own, fed from the latest ungated tree net within 40 um that is at least 35 ps early, with buffers in front of it to make up the rest (two passes, measured).

.. list-table::
   :header-rows: 1

   * - run, slow corner
     - flops (ps)
     - SRAM pins (ps)
     - SRAM ahead of the flops' mean
   * - pins on the tree net
     - 255 to 547, mean 289
     - 365 to 564
     - -161 ps
   * - own buffer, nearest net
     - 245 to 324, mean 280
     - 237 to 256
     - 34 ps
   * - own buffer, padded
     - 246 to 302, mean 272
     - 227 to 242
     - 37 ps

Insertion inside the channel is 272 ps on average at the slow corner (157 ps fast), 22 ps over the plan's 250 ps. About 115 ps of it is the tree builder's delay chain that balances the 31 clock gates' branches against the free flops. The flops spread over 55 ps (slow) and 41 ps (fast).

Not checked here: the chains by simulation (the shift test is a separate script), and the tree against routed parasitics.
