Channel cell count against NUM_BANKS
====================================

The channel was synthesized at its default of four banks and then at three, five and six, with the same script and RTL (``make banks``, which passes ``read_slang -G NUM_BANKS=N`` and writes to ``build/scb_channel/banks_N``). The count is the synthesized netlist of ``flow/synth.tcl`` before the scan swap, macros included. Each bank adds two macros, 128 valid flops and its compare and select logic, about 1,800 cells.

.. list-table::
   :header-rows: 1

   * - NUM_BANKS
     - cells
     - macros
     - flops
     - cell area (um2)
     - against 23,000
   * - 3
     - 19,052
     - 8
     - 4,321
     - 2,894
     - -3,948
   * - 4
     - 20,716
     - 10
     - 4,725
     - 3,146
     - -2,284
   * - 5
     - 22,613
     - 12
     - 5,128
     - 3,426
     - -387
   * - 6
     - 24,357
     - 14
     - 5,529
     - 3,689
     - +1,357

Five banks come nearest to the planned 23,000 cells. All four counts lie well inside the specification's 46,000.

Yosys reported, for the four-bank run::

       20716  5.9E+03 cells
        4725  1377.81   DFFHQNx1_ASAP7_75t_L
          31    8.136   ICGx1_ASAP7_75t_R
          10  2751.88   fakeregfile_128x64

The RTL was still changing while these runs were made (the four-bank count moved from 21,843 to 20,716 cells), so the table comes from one pass over all four values on the same RTL.

Five or six banks change the floorplan. At 54% and a top die of about 1.2 to 1, five banks give an outline of about 192 x 73 um, whose core holds the twelve macros and their pin channels in one row (184.3 um). Six banks give about 203 x 77 um, where fourteen macros need 215 um and take two rows. The macro placement loop fills rows from the south-west corner for any count. Run on the five-bank netlist inside the four-bank outline (182 x 68 um), it placed eleven macros and stopped at the twelfth with MPL-0034 (outside of the core), as it should.

Not run: placement and timing at three, five and six banks.

Decision
--------

NUM_BANKS stays at 4. The specification's size figures are placed counts: 198,000 placed cells are eight channels of about 23,000 and a top of about 14,000, with 80 macros, which is ten macros a channel. At four banks the channel places at 22,153 cells (run "Channel placement timing, latest RTL"), 3.7% under 23,000, and the die holds exactly 80 macros. Five banks are nearer by synthesized count (22,613 against 20,716), but placement adds about 7% at four banks, which would put five banks near 24,200 placed cells (an estimate from the four-bank ratio, not a run) and 96 macros. Five banks would also lengthen the scanner's revisit bound to 3 x 128 x 6 = 2,304 cycles, which no longer fits the TIMEOUT limit of 30,720 below 2^15. The synthesized channel is 2,284 cells (10%) short of the planned 23,000 and the top's own logic 339 cells short of 14,000; no function was added or cut to change either figure.
