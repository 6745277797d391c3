Top placement and the strip fences
==================================

The top places its own 13,661 cells around eight placed channels (the abstract and slow timing view of the channel's placed database). The first floorplan held each unit's registers in its strip by a fence: observed port registers west, trace merge and status east, expected slices, ring node, register master and timestamp north, core reset south.

Fences
------

With INCLUSIVE regions the global placer left non-member cells inside the strips and over the channels, and repair_design added buffers along the long nets across the channels. Detailed placement then could not find rows for them::

    [INFO DPL-0034] Detailed placement failed on the following 710 instances:
    [ERROR DPL-0036] Detailed placement failed.

Most were ``wire*`` buffers (571) and logic cells (83). Raising the legalizer's reach to 100 x 60 um (a buffer in the middle of a channel is 34 um from the nearest row) left 357 failures, now mostly logic cells in the north strip, which the legalizer kept for the fence members. EXCLUSIVE regions, which the global placer honours, still left 127 (77 ``wire*`` buffers), after repair_design had added 7,434 buffers. Each of these runs took 6 to 13 minutes.

Without fences the same netlist placed legally in about a minute.

.. list-table::
   :header-rows: 1

   * - run
     - regions
     - stage reached
     - cells that failed legalization
     - WNS (ps)
   * - 1
     - INCLUSIVE
     - global placement
     - 710
     - not timed
   * - 2
     - INCLUSIVE, reach 100 x 60 um
     - global placement
     - 357
     - not timed
   * - 3
     - EXCLUSIVE, reach 100 x 60 um
     - global placement
     - 127
     - not timed
   * - 4
     - none
     - detailed placement
     - 0
     - -84.0
   * - 5
     - none, with repair_timing
     - detailed placement
     - 0
     - -5.0

Fix
---

The fences were dropped from ``flow/scb_top/floorplan.tcl``. The placer now puts each register next to what it connects to. Registers of the west-column channels stay in their strips, while those of the east column sit in the 15 um gap beside their channel's pins:

.. list-table::
   :header-rows: 1

   * - unit
     - in its strip
     - in the gaps
   * - u_obs_ports
     - 748 (west)
     - 748
   * - u_exp_ports
     - 829 (north)
     - 729
   * - u_trace_merge
     - 810 (east)
     - 1,363
   * - u_ring_node, u_reg_master, u_timestamp
     - 0 (north)
     - 377

No cell lies over a channel or within 1 um of one, and nothing fixed lies in the east 12 um (the floorplan check).

This departs from the floorplan's assignment of units to strips. The port budgets still hold at placement (WNS -5.0 ps), so the strips are not needed for timing. They may matter for the final revision, which moves only the east strip.

Channel corners and the clock pin
---------------------------------

``place_macro`` rounds a corner up onto the channel's pin tracks (M5 across, M4 up), which widened some gaps to 15.04 um. The floorplan now puts every corner on those tracks itself. The south-west corner is rounded up, and each next corner to the east or north is rounded down from the last corner plus the pitch, so a gap can only shrink. The south clk pin stands 3.5 um east of the west column, inside the spacing of both revisions.

Measured from the placed database of the top trial (``3_place.odb``):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - top trial
   * - gap between the columns, every row
     - 14.99 to 15.04 um
     - 14.992 um
   * - gap between rows, both columns
     - 14.99 to 15.04 um
     - 14.992 um
   * - west column x, east column x
     - 12.0, 209.04 um
     - 12.000, 208.992 um
   * - row y from the north
     - 257.04, 174.0, 91.01, 8.02 um
     - 256.992, 174.000, 91.008, 8.016 um
   * - clk pin x
     - 201.5 um (die centre)
     - 197.484 um (197.5 asked, on the pin grid)

The floorplan check passes on that database (15 of 15 items, channel grid "two columns of four rows, 15.0 um apart").

Timing
------

Run 4 missed by 84 ps from trace_ready into the trace merge's slices. With ``repair_timing -setup`` added to the place stage, run 5 reads::

    3_place: cells 18197 flops 5606 slvt 0.1% area 102597.1 um2 util 77.0% wns -5.0 ps tns -5.0 ps hold -7.3 ps

The worst path runs from the east pin trace_ready (500 ps outside) through the round-robin grant to the clock gate of channel 0's slice, whose registers sit at the far corner of the die::

    500.0  500.0 ^ input external delay
    116.8  767.9 v place7175/Y (BUFx6f_ASAP7_75t_SL)
     12.2  906.5 ^ _18345_/Y (AOI21x1_ASAP7_75t_SL)
    906.5 ^ u_trace_merge.g_slice[0].u_main_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
    -68.5  901.5   library setup time
             -5.0   slack (VIOLATED)

On the latest RTL and channel views the top places at +1.4 ps with no failing endpoint. The worst path again starts at trace_ready, now into the ready register of channel 2's slice.

The top trial places the same netlist against the channel's post-tree views (abstract and timing views written from the channel's clock-tree database)::

    3_place: cells 18643 flops 5606 slvt 1.0% area 102715.5 um2 util 77.0% wns -51.8 ps tns -139.4 ps hold -7.3 ps

Its worst path again starts at trace_ready, now into the skid gate of channel 6's slice. The stage took 190 s on four threads.

Not checked: the top against routed channel views (these are from the placed channel, with ideal clocks), hold, the shift mode, the fast corner and flat timing across the levels. The channels' scan outputs have no arcs in the views until the chains are stitched, so the place stage's own check_setup leaves scan_out out.
