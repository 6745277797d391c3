Channel global and detailed routing
===================================

The channel routes on M2 to M5 (M1 carries the rails only), with the clock on M4 and M5. The global route stage routes once, repairs slew, setup and hold against that route, legalizes, and routes again from scratch.

Pin channels
------------

The first global route, on the placement without blockages, ended with 7,218 overflows::

    M2              238892        149663           62.65%             5 /  2 / 4115
    M3              322160        200088           62.11%             1 /  6 / 1266
    M4              253493         90606           35.74%             3 /  1 / 1372
    M5              235720         52709           22.36%             0 /  5 / 465
    [ERROR GRT-0116] Global routing finished with congestion.

All 7,216 that the congestion report lists lay below y = 36 um, in the macro row, where the placer had filled the 7 um pin channels with logic (``build/scb_channel/reports/5_1_congestion.rpt``, sorted by place). The floorplan now puts a soft blockage over each pin channel, from 1 um below to 1 um above the macro. Global placement keeps out of them, and repair and legalization can still use them for hold buffers at the SRAM inputs. The next route had no overflow, and the band above the macros rose to the same density as the rest.

Repair after the first route
----------------------------

The first route leaves hold at -71.6 ps, nearly all on SI pins, which the functional mode times as well: the clock nets' routed parasitics spread the flops from 246 to 302 ps to 267 to 369 ps. Hold repair then adds about 1,800 buffers and moves cells by up to 31 um. Two problems followed, each stopped and fixed:

- ``global_route -end_incremental`` after the repair ran on one thread for over 20 minutes and was stopped. A full route takes 3 minutes, so the stage routes again from scratch.
- The second route at the platform's 25% layer adjustment overflowed by 126, 120 of them at the west pin field, where the observed inputs' hold buffers sit. No layer was above 62% used, so the second route holds back 15%. With 15% on the first route as well, the repair's rerouting stopped on ``GRT-0183`` (heap underflow), so the first route keeps 25%.

.. list-table::
   :header-rows: 1

   * - run
     - overflow, first route
     - overflow, after repair
     - WNS (ps)
     - hold (ps)
   * - pin channels open
     - 7,218
     - not reached
     - not timed
     - not timed
   * - soft blockages, 25% on both routes
     - 0
     - 126
     - -61.2 (first route)
     - -71.6 (first route)
   * - soft blockages, 25% then 15%
     - 0
     - 0
     - -75.1
     - -7.7

The remaining setup miss at global route is on observed inputs behind chains of up to seven hold buffers, for example obs_header[50] into u_check.l0_header[50]_reg (-75 ps). Hold repair stops with RSZ-0064 at -7.7 ps on scan inputs.

Detailed route
--------------

Detailed routing on the last global route converged slowly, and nearly all of what stayed was in the west pin field::

    [INFO DRT-0199]   Number of violations = 15324.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 1118.      (iteration 5)
    [INFO DRT-0199]   Number of violations = 408.       (iteration 11)

Of the last 408 markers, 382 lie within 20 um of the west edge, between the 193 observed input pins on M4 and their input registers, where the hold repair put chains of up to seven BUFx2 on each input. An unbounded route removed about an eighth of the markers an iteration and was stopped at iteration 11 with 488. The route stage is now bounded at 12 iterations.

The bounded run then stopped at fill (``DPL-0050 No fillers found for RVTN``), because each flavour's rows take that flavour's fillers. Its routed database was not written. The stage now writes ``5_route_unfilled.odb`` before fill, and places FILLER and FILLERxp5 of all three flavours. That version has not been run.

Not reached: the filled routed database, ``6_final`` (ODB, DEF, netlist, SPEF), the GDS, the routed views and any timing on extracted parasitics. check_antennas found no violation on the bounded route, as expected with the kit's rules.

The fix to try next is in the west pin field. The hold need at the observed inputs comes from the specification's minimum input delay of 0 against the flops' later clocks. Freeing the kit's HB delay cells for hold repair (the platform's *xp* pattern bars them) would cut the number of cells per input by about two thirds, and a soft blockage along the west edge would spread the input registers.
