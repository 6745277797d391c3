Channel global and detailed routing
===================================

The channel routes on M2 to M5 (M1 carries the rails only), with the clock on M4 and M5. The global route stage routes, repairs against that route and routes again from scratch, twice. Detailed routing follows, then a post-route ECO stage that repairs against extracted parasitics and routes the repaired layout once more. All figures are at the slow corner in the functional mode unless a corner is named.

Pin channels
------------

The first global route of the earlier pass, on the placement without blockages, ended with 7,218 overflows, all below y = 36 um, where the placer had filled the 7 um pin channels between the SRAMs with logic. The floorplan puts a soft blockage over each pin channel, from 1 um below to 1 um above the macro. Every route since has had no overflow (``build/scb_channel/logs/5_1_grt.log``)::

    M2              271168        113010           41.68%             0 /  0 /  0
    M3              352112        156346           44.40%             0 /  0 /  0
    M4              282563        113728           40.25%             0 /  0 /  0
    M5              263195         35481           13.48%             0 /  0 /  0

Repair at global route
----------------------

Repair after the first route stopped the stage::

    [ERROR GRT-0183] Net net2820: heap underflow during 3D maze routing.

The repair reroutes the nets it changes incrementally, and the 3D maze router runs out of candidates in the small region it is given around an SRAM's wdata pins. This is a known fault of the router in this version. The stage now writes the route's parasitics as SPEF (``estimate_parasitics -global_routing -spef_file``), reads them back over the placement estimate, and repairs against that. The repair then reroutes nothing, the changed nets take the placement estimate, and the next full route brings them in. Two such rounds are run.

The first route's worst path was a HB4xp67 hold cell driving 34 fF to an SRAM's wdata pin at 835 ps of slew. The hold repair of the earlier pass used BUFx2 chains of up to seven cells on the observed inputs, which filled the west pin field and kept the detailed route from converging (408 markers after 11 iterations). It now frees the kit's HB delay cells for hold (``repair_hold`` in ``flow/common/kit.tcl``), then repairs slew and the rest of the hold with buffers. Hold buffers at global route fell from about 1,800 to between 300 and 530.

.. list-table::
   :header-rows: 1

   * - run
     - after route 1: WNS / TNS / hold
     - end of stage: WNS / TNS / hold
     - overflow
   * - incremental repair (earlier pass)
     - -75.6 ps / -0.31 ns / -83.4 ps
     - stopped, GRT-0183
     - 0 before the stop
   * - one SPEF round, 25% then 15% adjustment
     - -75.6 ps / -0.31 ns / -83.4 ps
     - -27.1 ps / -0.12 ns / -0.5 ps
     - 0
   * - two SPEF rounds (run A, 4 threads)
     - -75.6 ps / -0.31 ns / -83.4 ps
     - -18.6 ps / -0.04 ns / +1.9 ps
     - 0
   * - two SPEF rounds (run B, pins moved, 8 threads)
     - -131.1 ps / -4.10 ns / -64.2 ps
     - -23.9 ps / -0.25 ns / -2.0 ps
     - 0
   * - two SPEF rounds, x4 clock gates (run C)
     - -162.6 ps / -2.48 ns / -24.8 ps
     - -5.6 ps / -0.01 ns / +2.6 ps
     - 0

A 30% adjustment on the first route made the detours longer and the first route's WNS -207 ps, so the first route keeps 25%.

Detailed route
--------------

Run A converged to three markers by the seventh iteration and kept them::

    [INFO DRT-0199]   Number of violations = 12832.
    [INFO DRT-0199]   Number of violations = 2799.
    ...
    [INFO DRT-0199]   Number of violations = 3.

All three were M5 spacing between a north pin and a supply strap (0.048 um against 0.072 um, the spacing to a strap wider than 0.025 um). The pins are fixed, so the router could not mend them. The north pins now keep 0.09 um from each strap pair (``strap_intervals`` in ``flow/common/pins.tcl``). Runs B and C ended with no marker, in 1,017 s and 917 s on 8 threads.

Post-route ECO
--------------

Extracted, run B's route missed setup by 44.4 ps (TNS -0.98 ns) and hold by 1.0 ps. The worst paths run from the L3 stage of the match pipeline into the trace log's event queue, past a HB4xp67 hold cell on the endpoint's D pin. The ECO stage (``flow/stages/eco.tcl``) repairs against the extracted parasitics and routes again. Three faults were met on the way:

- The repair stopped on ``EST-0104 inconsistent parasitics state`` when the fill was removed after the parasitics were read. The fill now comes out first.
- A detailed route that kept the untouched wires stopped on connectivity breaks (``checkConnectivity break``) against the new guides. The stage now removes every signal wire and routes from scratch.
- The database was written after extraction. ``extract_parasitics`` re-encodes the wires and dropped the router's patches, so sign-off found 13,403 router markers (8,834 of them M2 minimum area) and 10,873 deck violations on a route the router had left clean. The database is now written before extraction.

Sign-off's first run on run B also showed 8 clock pins over the 60 ps slew limit at the typical corner, the context flops 100 ps later than the clock tree stage had estimated, slews over 320 ps at 7 data pins and 6 ports without a buffer. The context flops hang on an x1 clock gate that drove the routed wire to its tree's root at 212 ps of slew. Clock gates are now sized to x4 before the tree (``size_clock_gates``). Repair runs with a slew margin of 20% at global route and after routing, and the ECO puts a buffer on every port that meets logic.

.. list-table::
   :header-rows: 1

   * - run C stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - flops, slow corner (ps)
   * - clock tree, placement parasitics
     - +1.7
     - 0
     - +10.0
     - 226.7 to 298.2
   * - global route
     - -5.6
     - -0.01
     - +2.6
     - 239.4 to 311.8
   * - detailed route, extracted
     - -40.2
     - -0.55
     - +3.9
     - not measured
   * - ECO, extracted
     - -19.0
     - -0.06
     - -8.6
     - 238.3 to 315.2

The route again from scratch moves the paths. The ECO repaired setup with a 10 ps margin and hold with 8 ps, and the new route left -19.0 ps and -8.6 ps. A second round was not run. The figures of the sign-off run on run C are in ``runs/signoff.csv`` and the README.
