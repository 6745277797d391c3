Channel outline from the synthesized area
=========================================

The first floorplan of the four-bank channel (21,843 cells then) used the base outline of 168 x 62 um. After the scan swap and the taps it reported::

    [INFO IFP-0102] Core area:                         9895.315 um^2
    2_floorplan: cells 21833 flops 4556 slvt 0.0% area 6421.1 um2 util 64.9%

At 64.9% the outline was too small for the 54% target, so it was derived again from the measured area.

Derivation
----------

On the RTL current at the end of this work (20,716 cells) the instance area after the scan swap is 6,402 um2: 3,146 um2 of logic, 344 um2 added by the SDFHx1 swap (4,725 flops at 0.073 um2 each), 2,809 um2 of macros and 103 um2 of taps and end caps. At 54% this needs a core of 11,856 um2.

The top die is two channels and 39 um of strips and spacing wide (12 + 15 + 12), and four channels and 63 um tall (8 + 3 x 15 + 10). A die of 1.2 to 1 therefore needs a channel width W = 2.4 H + 18.3 um. The core is inset by 1.08 um (four rows) on every side, so (W - 2.16)(H - 2.16) = 11,856 um2 gives H = 68.1 um and W = 181.9 um, rounded to 182 x 68 um.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - derived
   * - channel outline
     - 168 x 62 um
     - 182 x 68 um
   * - core (rows)
     - 9,895 um2
     - 11,798 um2
   * - utilization after the scan swap
     - 64.9%
     - 54.3%
   * - top die
     - 375 x 311 um (1.206)
     - 403 x 335 um (1.203)
   * - macro row, 10 x (8.36 + 7.0) um
     - 153.6 of 165.8 um
     - 153.6 of 179.8 um
   * - logic band above the macros
     - 25.0 um
     - 31.0 um

The macro row leaves 26 um of core east of the trace-log macros, and the band above the macros is 31 um tall (macros from y = 1.10 to 34.70 um, 1 um halo, core top at 66.69 um).

On the latest RTL (20,981 cells) the floorplan reads 54.5% and the placed channel, repair buffers included, 55.5%. Both lie within the floorplan check's tolerance of three points.

The final revision's outline of the same area is not derived here.
