Runs
====

Every run below is timed at the slow corner (SS, 0.63 V, 100 C) in the functional mode, with ideal clocks and placement parasitics, 5% derates (10% on the SRAMs) and 30 ps of setup uncertainty. No run has reached clock tree synthesis or routing, so hold is before any repair and there is no routing overflow or DRC count yet. Area is that of the cells, taps and macros (the eight channels at the top).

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

Records
-------

- channel_banks.rst: cell counts at three to six banks.
- channel_outline.rst: the channel outline and the top die derived from the synthesized area.
- synthesis_hierarchy.rst: where synthesis flattens, and what it does to register names.
- channel_placement.rst: the channel's placed timing, its long paths and the reset fan-out.
- top_placement.rst: the top's placement, the strip fences and the top's placed timing.

Pictures
--------

``scb_channel_3_place.png`` shows the placed channel, with the ten macros along the south edge. ``scb_top_3_place.png`` shows the top with its eight channels, and ``scb_top_3_place_detail.png`` its north-west corner, where the port registers fill the west and north strips.
