Channel clock tree
==================

The channel's clock tree stage (flow/scb_channel/cts.tcl) now builds the tree itself, level by level, by query on the placed netlist (Plan, "Channel clock tree"). The tree builder is no longer called at the channel. The RTL is that of 71eef1e, and the runs below start from the placement of flow e73ec20. Both revisions run the same script.

Cause
-----

The tree builder treats a clock gate as a register. It feeds each gate from a leaf of the main tree and builds the gate's own tree behind it, so a gate whose registers spread wide adds its tree's depth to the leaf's arrival (bank 3's forward registers at 418 ps after the pin, bank 2's at 286 ps, run record "Final top hold round"). The SRAM clocks were joined to the tree afterwards, 40 ps ahead of the flops on the read clock, and the write clocks came through their gates about 80 ps later. The trials and ECO rounds of the earlier records patched that output, and none reached the channel's 60 ps share.

Structure
---------

The leaf drivers (clock gates and buffers) come first. The ungated registers and the registers of each clock gate are cut into groups of at most 24 registers within 30 um (width plus height), by halving at the median of the wider side with the first part a multiple of 24. Each group gets a driver at its centre: a buffer, or for a gate the gate itself (first group) or a copy of it with the same enable and test enable. A tree of halves over the leaf drivers then gives 64 taps of four or five drivers each, with a buffer at each branch point at the centre of the two below. The SRAM pins have a tree of their own: one tap a macro, four levels of halves over the ten macros, and at each pin an ICGx8DC gate or, at the ungated bank read clocks, a BUFx12f.

Clock tree stage trials
-----------------------

The stage was written and judged on the base channel's placed database, four threads, with the placement's parasitics at the slow corner. Figures are midway arrivals after the channel's clk pin; the SRAM figure counts the read clocks, as the stage's report does, and the leaf report gives the write clocks.

===== ================================================================= ================ ================ ===========
trial change                                                            registers (ps)   SRAM read (ps)   window (ps)
===== ================================================================= ================ ================ ===========
flow  the tree builder (flow e73ec20)                                   240.7 to 326.8   214.1 to 291.4   112.7
a     leaves of at most 24 registers within 16 um, gates ICGx3 RVT,     239.1 to 286.4   281.3 to 305.4   66.2
      SRAM gates ICGx4 on the taps, 32 taps
b     leaves within 30 um, gates LVT, SRAM gates ICGx8DC, leaves        226.3 to 260.6   237.3 to 261.7   35.4
      sized to the median arrival, 64 taps
c     a tree of their own for the SRAMs, leaves sized to one delay,     243.7 to 277.9   218.9 to 231.1   59.0
      taps sized and padded
d     leaf groups filled to 24, a leaf pad only 12 ps early or more,    241.7 to 264.7   233.6 to 240.7   31.1
      leaves sized again to the median arrival, SRAM pins 15 ps ahead
===== ================================================================= ================ ================ ===========

In trial a the small groups (one to four registers) were 20 ps early and the SRAM gates, ICGx4 driving 25 fF, 70 ps slow. Sizing leaves to an arrival in trial b turned back and forth, since each step changes the load on its tap, and the taps themselves spread over 25 ps. In trial c the leaf pads of one BUFx2 (about 20 ps) overshot leaves that were 8 ps early. Trial d is the flow's.

Routing the tree
----------------

The nets above the taps first carried a rule of double width and double spacing. The kit allows M4 and M5 wires of 24 or 120 nm only, and the detailed router left 165 markers after eleven iterations, all on those nets (Rect Only on M2 and M4, short and spacing on M4). With double spacing alone the route was clean, but at global route the registers came 15 to 20 ps later than at the clock tree stage and the window read 57.1 ps, since the upper nets then carry the full resistance of a minimum-width wire (about 20 ohm/um on M4 and M5) over up to 107 um. The kit's wide wire, 120 nm with its 72 nm spacing, kept the window at 31.8 ps at global route and 42.1 ps routed, and both channels routed with no marker. Sign-off's routing check of the routed base channel then found 138 spacing faults next to the wide nets (108 Metal Spacing on M4, 22 on M5 and 8 Corner Spacing), for example::

    Metal Spacing/M4: _00337_ and clock_tree_1_0_1_1_net at 171.683 31.188 um
    Corner Spacing/M4: clock_tree_net and net2276 at 155.214 38.532 um

The wide wire of clock_tree_1_0_1_1_net at y = 31.116 um covers 31.056 to 31.176 um, and _00337_ runs 12 nm from it where the kit asks 72 nm of any wire beside one wider than 25 nm. The router's own check passed these, so its markers are no measure of wide wires here. The flow therefore carries double spacing on minimum-width wires. The table's double-spacing column is the first such build, stopped after its clock ECO round (5_3_eco); the complete builds on the RTL of 613fdac, with their sign-off runs, are in "Rebuild on the RTL of 613fdac" below.

=============================== ================== ================== ==================
base channel, slow corner       double spacing     wide wires         change
                                (the flow)
=============================== ================== ================== ==================
window at the clock tree stage  31.1 ps            31.1 ps            -
window at global route          57.1 ps            31.8 ps            -25.3 ps
registers at global route       266.3 to 299.6 ps  242.4 to 265.0 ps
WNS at global route             -11.1 ps           +3.3 ps
window routed, extracted        48.8 ps (5_3_eco)  42.1 ps (6_final)
router markers                  0 after 12 iter.   0 after 12 iter.
sign-off routing check          not run            138 spacing faults
=============================== ================== ================== ==================

Structure of the routed base channel
------------------------------------

scripts/clock_structure.tcl on the base channel's 6_final database with its extraction, slow corner, by depth from the clk pin (output arrival after the pin; span is width plus height of each cell's loads)::

    depth role        cells masters                                         fanout    span(um) output arrival (ps)
    1     root            1 BUFx12f_L 1                                     2-2     40.8-40.8      27.7-27.7
    2     SRAM tree       1 BUFx12f_L 1                                     2-2     76.7-76.7      59.0-59.0
    2     tree            1 BUFx12f_L 1                                     2-2    107.1-107.1     53.6-53.6
    3     SRAM tree       2 BUFx12f_L 2                                     2-2     39.6-40.2      95.1-95.3
    3     tree            2 BUFx12f_L 2                                     2-2     40.0-59.7      72.9-73.9
    4     SRAM tree       4 BUFx12f_L 4                                     2-2     15.4-25.6     117.0-119.0
    4     tree            4 BUFx12f_L 4                                     2-2     23.2-34.2      96.0-103.8
    5     SRAM tree       8 BUFx8_L 8                                       1-2      0.0-15.9     140.2-145.5
    5     tree            8 BUFx12f_L 8                                     2-2     13.9-32.1     117.5-126.0
    6     pad            10 BUFx2_L 10                                      1-1      0.0-0.0      158.4-165.6
    6     tree           16 BUFx12f_L 16                                    2-2     10.3-21.1     138.0-149.8
    7     pad            10 BUFx2_L 10                                      1-1      0.0-0.0      176.7-184.0
    7     tree           32 BUFx12f_L 32                                    2-2      4.4-15.4     155.3-174.8
    8     SRAM tap       10 BUFx8_L 10                                      2-2      0.9-1.8      203.9-211.1
    8     tree           64 BUFx8_L 34, BUFx10_L 14, BUFx5_L 11, BUFx...    4-5      2.5-38.1     179.9-208.5
    9     buffer          2 BUFx12f_L 2                                     1-1      0.0-0.0      224.1-224.2
    9     SRAM gate      10 ICGx8DC_L 10                                    1-1      0.0-0.0      236.5-244.2
    9     SRAM leaf       8 BUFx12f_L 8                                     1-1      0.0-0.0      233.4-240.0
    9     gate          200 ICGx4_L 56, ICGx3_L 51, ICGx2_L 37, ICGx6...    2-24     4.4-30.0     216.6-254.6
    9     leaf           62 BUFx4f_L 44, BUFx4_L 11, BUFx6f_L 3, BUFx...    5-24     7.7-29.3     223.1-239.9
    9     pad            18 BUFx2_L 18                                      1-1      0.0-0.0      211.3-239.2
    10    SRAM gate       2 ICGx8DC_L 2                                     1-1      0.0-0.0      254.7-254.8
    10    gate           14 ICGx4_L 7, ICGx2_L 4, ICGx1_L 3                 1-3      0.0-6.1      230.1-258.8
    10    leaf            4 BUFx2_L 3, BUFx3_L 1                            1-3      0.0-3.3      228.6-234.0

The two buffers at depth 9 are the late clocks that the clock ECO round gives the trace log's read-clock gates, and the gates at depth 10 are those behind a leaf pad. At the clock tree stage the tree holds 446 cells where the tree builder's held 790 on the same placement (493 buffers, 260 dummy loads, 25 delay buffers and 12 SRAM buffers and pads), and 183 of the 446 are copies of the 31 register gates.

Before and after
----------------

Figures at the slow corner after the channel's clk pin. The flow column is the build of e73ec20 (run records "Final top hold round" and "Port registers at their pins") and, for the clock tree stage, the stage of e73ec20 run again on this placement. The channel window runs from the earliest SRAM pin (read or write) to the latest register.

=================================== ========================= ========================= =========================
figure                              flow e73ec20, base        designed tree, wide       designed tree, wide
                                                              wires, base               wires, final
=================================== ========================= ========================= =========================
window, clock tree stage            124.4 ps (112.7 ps on     31.1 ps                   34.5 ps
                                    read clocks)
window, global route                                          31.8 ps                   40.4 ps
window, routed (6_final)            169.6 ps                  42.1 ps                   39.3 ps
registers, routed                   255.1 to 388.5 ps         216.7 to 258.8 ps         241.2 to 273.1 ps
SRAM pins, routed                   218.9 to 354.9 ps         236.2 to 256.6 ps         233.7 to 258.1 ps
window, fast corner, routed                                   29.3 ps                   22.3 ps
setup, hold at sign-off             +6.8 ps, +8.0 ps          +13.8 ps, +7.9 ps         slack check passed
sign-off verdict                    PASS, 29 passed           FAIL: routing, drc, lvs,  FAIL: routing, drc, clocks,
                                                              parasitics, electrical    electrical
clock cells, clock tree stage       790                       446                       428
clock power, clock tree stage       4.09 mW                   3.22 mW
hold buffers, clock tree stage      2,249                     1,657
cells, clock tree stage             25,054                    24,132                    23,947
=================================== ========================= ========================= =========================

Clock power is OpenSTA's clock group at the typical corner with its default activity and the placement's parasitics, so the two are compared on equal terms, and it is no sign-off figure. The gate copies put the clock gates one leaf driver ahead of their registers, about 40 ps, where the tree builder had them about 80 ps ahead. The worst paths after routing are the enables of the ingest stage's gate copies and the trace log's read gates (trace_ready), which the ECO rounds close: the base channel's routed database read -38.9 ps before its first repair and +13.8 ps after the rounds.

The routed window moves between the ECO rounds although no clock cell changes: on the base channel the arrival at clock_tree_0 read 99.4 ps on the routed database, 106.6 ps after the first ECO round and 73.8 ps after the fourth, so that the registers' mean went from 254.1 to 230.9 ps, while the SRAM pins stayed at 236 to 257 ps. The rounds route again the nets of cells that legalization moves, and the upper tree's buffers are not held in place. The SRAM pins, set 15 ps ahead of the registers' mean at the clock tree stage, therefore end about 12 ps after it. Holding the tree's buffers in place through the ECO rounds, and balancing at the clock tree stage on the global route's parasitics of the wide wires, are the next changes; neither was run.

Sign-off of the wide-wire builds
--------------------------------

Both channels built with the designed tree and wide upper wires (the cts.tcl of 981f065, with the slew round's hold repair of 9267863) were judged by whole sign-off runs on four cores. The verdicts::

    SIGNOFF FAIL scb_channel (not signed off): 23 passed; failed: routing, drc, lvs, parasitics, electrical
    SIGNOFF FAIL scb_channel_final (not signed off): 25 passed; failed: routing, drc, clocks, electrical, record

The final channel's record check compares its figures with runs/signoff.csv, which holds release 1.0's; the base channel's run wrote its figures there, and they were not kept, since the flow has changed since.

=============== ================================================== ==============================================
check           base channel                                       final channel
=============== ================================================== ==============================================
equiv, rtl      PASS: the 183 gate copies are proved as enables    equiv PASS
frozen          not applicable                                     PASS
slack           PASS: setup +13.8 ps, hold +7.9 ps                 PASS
routing         FAIL: 130 spacing faults beside the wide wires     FAIL: 79 spacing faults beside the wide wires,
                and 8 corner-spacing faults; clock_tree_net open   one corner-spacing fault and 3 Rect Only on
                (clock_tree/Y on M1 does not reach clock_tree_0/A) clock_tree_1_0_1_net
lvs, parasitics FAIL: the same open on clock_tree_net              PASS
drc             FAIL: one V1.S.2 (via corner spacing) at           FAIL: M4.AUX.3 and M4.W.3 at
                (176.58, 23.39) um                                 (167.26, 32.02) um, the Rect Only faults' place
electrical      FAIL: 19 SE pins of gate copies over the 320 ps    FAIL: 16 SE pins of gate copies, up to 436 ps
                slew limit, up to 345 ps
clocks          PASS                                               FAIL: 22 register clock pins over the 60 ps
                                                                   slew limit at the typical corner, up to 83.1 ps
power           49.29 mW                                           PASS
=============== ================================================== ==============================================

The SE pins of the gate copies hang on the scan enable tree that the place stage buffered before the copies existed, and the functional mode's case analysis hides that net from the repair in the clock tree stage. The stage now buffers it with the case analysis lifted, as the place stage does. Among the final channel's 22 clock pins over the slew limit are the ten registers of u_trace_log.g_queue[1].u_gate.u_icg_5, an ICGx1 over registers spread across 15.6 by 3.8 um, which the balancing had sized down because its leaf was early; the other twelve pins were not traced. The stage now sizes up, after balancing, every leaf whose registers see more than 70 ps of slew at the slow corner. The spacing faults and the open belong to the wide wires, which the flow no longer uses. The via fault at (176.58, 23.39) um lies in the trace log's corner and was not traced.

Rebuild on the RTL of 613fdac
-----------------------------

Both channels were built from an empty build folder on the RTL of 613fdac (the check kept across a disable, run record "Check across a disable") with the flow of 73b6091, the base on eight threads and the final on four, and the base was judged by a whole sign-off run. The upper clock nets carry double spacing at minimum width. Figures at the slow corner after the channel's clk pin, from each stage's own report (clock tree stage and global route on their estimates, 6_final on its extraction):

=================================== ========================= =========================
figure                              base                      final
=================================== ========================= =========================
window, clock tree stage            28.8 ps                   30.5 ps
window, global route                49.9 ps                   42.8 ps
WNS at global route                 -6.5 ps                   +3.9 ps
window, routed (6_final)            43.5 ps: registers 239.4  36.2 ps (flow of 677e0f9):
                                    to 272.1, SRAM pins 228.6 registers 232.0 to 263.8,
                                    to 250.0 ps               SRAM pins 227.6 to 248.6 ps
window, fast corner, routed         33.6 ps                   24.7 ps (flow of 677e0f9)
=================================== ========================= =========================

The clock tree stage and global route are the same in both flows, which differ only in the ECO rounds, so the final channel's first two rows hold for its build with the flow of 677e0f9, the only one of the final channel that was routed to the end.

The base channel's sign-off run passed 26 checks, among them routing, drc, lvs, parasitics and clocks, so double spacing at minimum width routes clean where the wide wires did not. It failed two::

    fail setup/func/SS: -0.003923 ns (at least 0), trace_ready to u_trace_log.log_count[7]_reg/D; 1 of 10401 endpoints miss, by 0.003923 ns in all
    fail slew/func/SS: 2 pins over; worst u_match.u_l2_gate.u_icg/SE 0.3263 ns (at most 0.32), u_match.u_l2_gate.u_icg_1/SE 0.3219 ns (at most 0.32)

The setup miss is a port path. Its budget counts from the register at the mean clock arrival, which sign-off took as u_check.record[67]_reg at 283.9 ps and the flow's final report as u_check.u_crc.state[0]_reg at 275.6 ps, so the flow read the same path at +4.4 ps. The log count's leaf, clock_leaf_60, is among the earliest (220.3 ps with the early derate). The clock ECO round now gives every register that captures a channel input with under 10 ps of setup, and has 40 ps to spare on its own paths, a clock one buffer later. In the base channel that took the four upper log count registers, whose own paths have about 400 ps, and the rebuilt channel's slack check passed. The late clock came out at 282.7 ps, 45 ps after the leaf rather than the buffer's own 15 to 20 ps, and it sets the routed window's top (54.0 ps, registers 242.9 to 282.7 ps, SRAM pins 228.7 to 249.6 ps). The two SE pins hang on one net of 28 loads behind a BUFx16f that the rounds' repair had already added. The flow's own timing of the extraction read the same 326 ps with the case analysis lifted, so repair_design, which reads its own estimate of a net it has not touched, is no judge of that net. The slew round now gives scan enable pins over 288 ps a repeater of their own half way from their driver. On the base channel it took one net with four pins (enable_repeater_0).

The base channel built with both changes (flow of 677e0f9) reaches SIGNOFF PASS::

    SIGNOFF PASS scb_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================= ===================================
figure (sign-off run)             base channel, flow of 677e0f9
================================= ===================================
setup, hold                       +11.8 ps, +8.5 ps
clock latency, skew (sign-off)    261.5 ps, 39.8 ps
clock slew                        50.4 ps
power, of it the clock            49.19 mW, 2.35 mW
IR drop                           0.55%
placed cells                      24,375
window, routed (6_final, slow)    54.0 ps: registers 242.9 to 282.7
                                  ps, SRAM pins 228.7 to 249.6 ps
window, routed (fast)             34.6 ps
================================= ===================================

The window's top is the four late log count registers, whose buffer came 40 ps after their leaf. scripts/clock_structure.tcl on this database::

    depth role        cells masters                                         fanout    span(um) output arrival (ps)
    1     root            1 BUFx12f_L 1                                     2-2     41.5-41.5      27.7-27.7    
    2     SRAM tree       1 BUFx12f_L 1                                     2-2     76.7-76.7      58.2-58.2    
    2     tree            1 BUFx12f_L 1                                     2-2    106.8-106.8     56.3-56.3    
    3     SRAM tree       2 BUFx12f_L 2                                     2-2     39.6-40.2      87.9-88.8    
    3     tree            2 BUFx12f_L 2                                     2-2     37.4-59.8     101.1-103.1   
    4     SRAM tree       4 BUFx12f_L 4                                     2-2     15.3-25.6     109.7-111.4   
    4     tree            4 BUFx12f_L 4                                     2-2     27.4-35.5     124.4-137.2   
    5     SRAM tree       8 BUFx8_L 8                                       1-2      0.0-15.9     133.2-137.5   
    5     tree            8 BUFx12f_L 8                                     2-2     14.9-33.4     145.1-159.4   
    6     pad            10 BUFx2_L 10                                      1-1      0.0-0.0      151.3-157.1   
    6     tree           16 BUFx12f_L 16                                    2-2     11.7-18.7     164.7-182.7   
    7     pad            10 BUFx2_L 10                                      1-1      0.0-0.0      169.6-175.6   
    7     tree           32 BUFx12f_L 32                                    2-2      3.8-17.9     182.2-200.7   
    8     SRAM tap       10 BUFx8_L 10                                      2-2      0.9-1.8      196.7-202.8   
    8     tree           64 BUFx8_L 28, BUFx10_L 14, BUFx4f_L 11, BUF...    4-5      2.9-25.5     206.6-232.7   
    9     buffer          2 BUFx12f_L 2                                     1-1      0.0-0.0      216.9-217.1   
    9     SRAM gate      10 ICGx8DC_L 10                                    1-1      0.0-0.0      229.8-235.9   
    9     SRAM leaf       8 BUFx12f_L 8                                     1-1      0.0-0.0      225.9-231.9   
    9     gate          204 ICGx4_L 56, ICGx2_L 48, ICGx3_L 38, ICGx6...    3-24     4.3-29.4     246.9-271.1   
    9     leaf           65 BUFx4f_L 36, BUFx4_L 14, BUFx2_L 8, BUFx6...    3-24     4.8-29.1     242.7-269.0   
    9     pad            10 BUFx2_L 10                                      1-1      0.0-0.0      231.8-250.3   
    10    SRAM gate       2 ICGx8DC_L 2                                     1-1      0.0-0.0      247.1-247.7   
    10    buffer          4 BUFx12f_L 4                                     1-1      0.0-0.0      282.1-282.6   
    10    gate            8 ICGx1_L 5, ICGx2_L 2, ICGx4_L 1                 1-2      0.0-5.4      254.7-272.1   
    10    leaf            2 BUFx2_L 2                                       1-2      0.0-5.3      249.5-271.1   

The clock nets of this channel are in runs/scb_channel_clock.png.

The final channel built with the same flow (four threads) reads a routed window of 36.2 ps (slow) and 24.7 ps (fast). Its slew round found no scan enable pin over 288 ps, and its clock round gave one register a late clock. Its sign-off run fails on one routing fault::

    SIGNOFF FAIL scb_channel_final (not signed off): 28 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults, record
    fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:u_trace_log.u_ram_low.u_macro and net3873 at 154.613 14.412 um

Everything else passes: slack (setup +10.7 ps, hold +8.1 ps), electrical, clocks, frozen, equiv, lvs and drc. The power is 49.09 mW.

Routing fault beside the trace log's SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router did report this fault: the marker reports of the func, shift and slew rounds (5_4_eco to 5_6_eco) each hold the same Metal Spacing marker between net3873 and u_trace_log.u_ram_low.u_macro, 65 nm wide at (154.580, 14.400) um. The rounds route a net with a marker again, and it came back the same each time. net3873 is the wire from hold3873, a BUFx2 that hold repair set at (155.898, 13.500) um, 1.2 um east of the SRAM, to the SRAM's wdata_in[41] pin on its west side. The wire went up the first M5 track outside the SRAM (x = 154.668 um) and dropped to M4 beside it, where the via's M4 lies 65 nm from the SRAM's M4 obstruction, which ends 0.1 um inside the SRAM's outline. Three ECO trials on the routed database of the slew round (four threads, about 16 min each, nearly all of it the router's pass over the whole channel):

=========================================== ==========================================
trial                                       router's markers after it
=========================================== ==========================================
net3873 routed again                        the same marker
M4 kept out over the marker, 0.2 um around  the same fault at y = 14.784 um, just
                                            above the keep-out
M4 kept out along the SRAM's east side,     4: net3873 shorted into the SRAM and VSS
between the obstruction and the outline     at y = 20.304 um, and a spacing marker
                                            of net4032 at the keep-out
hold3873 moved beside the pin it drives     none
=========================================== ==========================================

The flow's stage flow/stages/eco_markers.tcl (5_7_eco, on the final channel only, since the base channel's rounds end without a marker) does the last: a buffer whose net alone carries a marker against an SRAM moves 1.5 um outside the SRAM's side that holds the pin, level with the pin, and is legalized with every other cell held; both its nets are routed again. hold3873 went to (144.558, 16.470) um, and the stage's timing at the slow corner is unchanged (setup +11.3 ps, hold +8.1 ps on the routed extraction). The final channel built through this stage reaches SIGNOFF PASS::

    SIGNOFF PASS scb_channel_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +10.7 ps, hold +8.1 ps and 49.09 mW (runs/signoff.csv). Its timing views differ from those of the slew round's layout in about 1,840 values per corner, by at most 0.004 ps at the slow corner and 0.02 at the fast and typical, and its clock tree figures in the third decimal of a picosecond. The final top in "Routed tops" below was built on the earlier views and signed off against these.

Top clock stage on this channel
-------------------------------

Trial on the wide-wire channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~


The top's clock tree stage was run in a separate build folder on three threads, from the top's placement on views of this base channel taken after its fourth ECO round (window 216.8 to 259.0 ps, 42.2 ps), once with the stage of 2b4d004 and once with the shared delay chains and the port-register target of this flow. Figures from the stage's own report at the slow corner, with the placement's parasitics:

=================================== ========================= =========================
figure                              stage of 2b4d004          this flow
=================================== ========================= =========================
clock padding buffers               930 in branches, and      449 in branches, 107
                                    those of the wide gates   shared, 23 in wide gates
channel pins                        284.9 to 307.1 ps         288.5 to 295.3 ps
top registers                       535.3 to 559.2 ps         534.3 to 586.7 ps
both levels, composed               501.7 to 566.1 ps, skew   505.2 to 586.7 ps, skew
                                    64.5 ps                   81.5 ps
both levels, fast corner            319.0 to 380.2 ps         317.4 to 382.3 ps
top clock power (own cells)         7.12 mW                   6.07 mW
WNS after the stage's repair        -57.7 ps                  -8.8 ps
=================================== ========================= =========================

The port registers (3,229 clock pins at the ends of paths from and to the die's data ports, in 45 branches) are padded to 575 ps, which widens the composed window to 81.5 ps, inside the 100 ps limit. The channel pins end about 15 ps below their target of 307.1 ps, because the padding passes stop short by design and the repeater trim only shortens. These are figures of the clock tree stage on a trial channel; the tops have not been built through routing on the designed channel trees.

On the rebuilt base channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's clock tree stage of 24c2a40 then ran in the real flow (eight threads) on the first rebuilt base channel above (routed window 43.5 ps). Both levels composed to 503.1 to 596.9 ps (skew 93.8 ps), over the 595 ps cap: the trace output registers, a port branch, stood at 585.5 to 596.9 ps, and most port branches ended 8 to 16 ps past their 575 ps target. The padding chains are placed at one point and read short until legalization spreads them, and the passes after legalization only add pads. The stage now trims after legalization: a branch more than 6 ps past its target loses pads, at least one and as many as its unit delay covers. Two trials on three threads from the same placement and channel views, with the stage's own figures at the slow corner and the placement's parasitics:

=================================== ========================= ========================= =========================
figure                              stage of 24c2a40          trim, branches by their   trim, port branches by
                                                              middle (the flow)         their latest register
=================================== ========================= ========================= =========================
top registers                       533.7 to 596.9 ps         530.4 to 583.3 ps         532.3 to 593.1 ps
channel pins                        274.5 to 281.3 ps         274.5 to 281.3 ps         274.5 to 281.3 ps
both levels                         503.1 to 596.9 ps, skew   503.1 to 583.3 ps, skew   503.1 to 593.1 ps, skew
                                    93.8 ps                   80.2 ps                   90.0 ps
both levels, fast corner            317.2 to 385.7 ps         317.2 to 378.4 ps         317.2 to 384.2 ps
pads removed by the trim                                      22 and 1                  12
WNS after the stage's repair        -55.5 ps                  -73.3 ps                  -73.3 ps
=================================== ========================= ========================= =========================

The worst path in all three is channel 1's scan_out[6] to the die's scan_out[18] in the functional mode (-55.5 to -73.3 ps), which crosses the die through four buffers. The top's ECO rounds time scan_out with 30 ps in hand and closed these paths in release 1.0; the top has not been routed on this channel. Measured by their latest register, port branches came later at their high end, and observed-port inputs then missed setup by up to 13.4 ps at the stage, so that variant was dropped.

In the flow, on the base channel that reaches SIGNOFF PASS (window 54.0 ps), the stage on eight threads trimmed 17 pads and composed both levels to 495.9 to 583.2 ps (skew 87.4 ps) at the slow corner and 317.0 to 382.0 ps (65.0 ps) at the fast, with 448 pads in branches, 107 shared and 26 between the parts of wide gates. The channel pins spread over 267.2 to 290.2 ps, against 274.5 to 281.3 ps on the earlier channel, and the stage's WNS after repair is -58.4 ps on the same scan_out paths. The routed tops on this channel are in "Routed tops" below.

The top's cells by origin (scripts/cell_classes.tcl) on the placement and on the trial with the trim, the start of the account of its growth from 14,406 synthesized cells (14,394 of them in the placed database) to release 1.0's 33,339 after routing; the routed account is in "Routed tops" below:

=================== ============ ==================
class               placement    clock tree stage
=================== ============ ==================
synthesized         14,394       14,394
tap and end cap     8,236        8,236
hold buffer                      6,497
repair: place       3,625        3,622
port buffer         2,360        2,360
clock tree                       974
repair: wire        795          799
clock padding                    582
repair: clkload                  443
repair: load_slew   212          211
tie                 132          132
other               10           16
total               29,764       38,266
=================== ============ ==================

Hold repair at the clock tree stage is the largest addition, 6,497 buffers for the ports' minimum budgets counted from the mean clock arrival.

Routed tops
-----------

Both tops were built on the RTL of 613fdac through routing, the ECO rounds and GDS, on eight threads: the base top on the base channel above (flow of 0d9e6cd for the clock stage, the same files since), the final top on the final channel. The final top started from the final channel's views of its slew round (5_6_eco), before the marker stage existed. The marker stage then changed those views by at most 0.02 ps (above), which make counts as a change of the final top's floorplan, place and clock stage inputs. The final top's last stages were therefore run with ``make -o`` on those three digests. A build from an empty folder lays the final top out again from its floorplan on the new views; that build has not been run.

Clock after routing
~~~~~~~~~~~~~~~~~~~

The stages' own reports at the slow corner (the top's registers and the eight channel clock pins, midway arrivals; the flat figures include the channels' registers and SRAM pins):

=========================== ============================== ==============================
stage                       base top                       final top
=========================== ============================== ==============================
clock stage (4_1_cts),      both levels 495.9 to 583.2 ps, both levels 504.7 to 584.4 ps,
composed                    skew 87.4 ps                   skew 79.7 ps
global route (5_1_grt)      top registers 549.3 to 603.7   545.6 to 605.2 ps
                            ps
first routed extraction     528.9 to 627.5 ps              535.5 to 605.6 ps
(5_3_eco)
routed (6_final)            529.7 to 631.3 ps; channel     541.5 to 612.1 ps; channel
                            pins 275.7 to 326.6 ps         pins 288.2 to 341.5 ps
=========================== ============================== ==============================

The clock stage balances on the placement's parasitics, and the routed tree of the base top ends 48 ps later at its top: 21 ps by global route and the rest with the detailed wires. The latest registers are the port registers that the stage pads to 575 ps. 2,255 of the base top's registers are past 595 ps after routing (1,543 in u_exp_ports, 560 in u_obs_ports, 145 in the trace merge), with u_obs_ports.channel_obs_valid[0]_reg at 631.3 ps. The padding chains of the port branches are placed at one point and cost more once routed than the placement estimate gives them. The clock stage does not yet aim below its target by the routed growth, and no post-route trim of the pads was written, so the clock window stays open (signoff/pending). The clock nets of the routed base top are in runs/scb_top_clock.png.

Setup stage
~~~~~~~~~~~

The base top's first sign-off run, on its hold round (5_8_eco), failed slack on one endpoint::

    fail setup/func/SS: -0.003289 ns (at least 0), obs_valid[2] to u_obs_ports.channel_obs_valid[2]_reg/D; 1 of 14831 endpoints miss

The rounds read +3.2 ps on the same path. The input delay counts from the register nearest the mean clock arrival, and sign-off launched from u_trace_merge.g_slice[3].main_record[22]_reg at 630.2 ps where the rounds' register stood at 623.7 ps (late derate included). The path holds two HB4xp67 delay cells of 113 and 114 ps that the hold repair set for the port's minimum budget, and its hold slack at the fast corner is 50.4 ps. The rounds' setup repair cannot resize them, since the delay cells are kept out of it. The new stage flow/stages/eco_setup.tcl (5_9_eco, both tops) steps a delay cell on a path with less than 10 ps of setup down one size at a time, while every path through it keeps 10 ps of hold at both corners. A smaller delay cell fits its site, so only its nets are routed again. That run was stopped when the stage was written, with 24 checks passed, routing, lvs and gatesim among them, and drc and mutants not yet reported.

================================== ============================= =============================
5_9_eco                            base top                      final top
================================== ============================= =============================
endpoints under 10 ps of setup     8, all in u_obs_ports         none
delay cells resized                5 HB4xp67 to HB3xp67          none
WNS of the stage, slow corner      +3.2 to +8.3 ps               +13.0 ps
obs_valid[2]                       +3.2 to +32.7 ps
================================== ============================= =============================

The final stage's own report reads its constraints before the extraction and picks another reference register: +10.3 ps on the base top and -4.4 ps on the final top, where the rounds read +8.3 and +13.0 ps.

Sign-off and flat timing
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off runs of the routed tops (``signoff run --record -j 5``, figures in runs/signoff.csv)::

    SIGNOFF PASS scb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS scb_top_final: 30 passed; not applicable: antenna, rebuilt, faults, record

================================ ============================== ==============================
figure (sign-off run)            base top                       final top
================================ ============================== ==============================
setup, hold                      +1.8 ps, +6.0 ps               +15.7 ps, +9.7 ps
power, of it the clock           398.97 mW, 3.93 mW             397.60 mW, 3.43 mW
IR drop                          0.79%                          0.85%
port skew, functional            49.3 ps at most (50 ps)        42.0 ps at most
placed cells                     34,058                         33,057
DRC                              279 of 1,394 windows, clean    272 of 1,360 windows, clean
mutants                          100% and 90%                   100% and 90%
================================ ============================== ==============================

The project's flat timing (``make own-checks``, build/checks and build/checks/final) times both levels in one netlist with one merged SPEF:

================================ ============================== ==============================
session                          base                           final
================================ ============================== ==============================
functional, slow: setup, hold    -2.2 ps, +16.1 ps              -14.0 ps, +11.9 ps
functional, fast                 +177.8 ps, +8.5 ps             +150.4 ps, +6.5 ps
shift, slow                      +305.3 ps, +16.1 ps            +190.5 ps, +11.9 ps
shift, fast                      +546.0 ps, +6.0 ps             +464.9 ps, +6.4 ps
insertion, slow                  497.7 to 631.3 ps, skew 133.6  509.0 to 612.1 ps, skew 103.0
                                 ps                             ps
insertion, fast                  317.7 to 427.0 ps, skew 109.3  327.1 to 413.9 ps, skew 86.8
                                 ps                             ps
port registers, slow             563.1 to 631.3 ps              560.3 to 612.1 ps
================================ ============================== ==============================

The base's setup miss runs from u_exp_ports.g_slice[7].main_entry[7]_reg into u_channel_7/u_ingest.head[7]_reg. The final's runs from u_channel_0/u_match.l3_entry[55]_reg to scan_out[10] in the functional mode. The tops meet both with the channels' views, and neither path was traced further. Scan shift of all 68 chains and the reset check pass in both revisions. The targets pass 9 of 9 in both revisions, and the final outline targets 8 of 8.

Cells by origin
~~~~~~~~~~~~~~~

scripts/cell_classes.tcl on the routed databases (6_final), beside the base top's placement and clock stage above:

============================ ============ ================ ============= ==============
class                        placement    clock tree stage routed, base  routed, final
============================ ============ ================ ============= ==============
synthesized                  14,394       14,394           14,394        14,395
tap and end cap              8,236        8,236            8,236         8,033
hold buffer                                6,497           7,419         7,134
repair: place                3,625        3,622            3,620         3,501
port buffer                  2,360        2,360            2,360         2,546
repair: wire                 795          799              1,617         1,281
channel input buffer                                       1,308         1,351
clock tree                                 974             986           971
port register clock buffer                                 594           187
scan enable tree                                           585           585
clock padding                              582             581           516
repair: clkload                            443             442           443
tie                          132          132              132           128
repair: load_slew            212          211              15            19
other                        10           16               5             0
total                        29,764       38,266           42,294        41,090
============================ ============ ================ ============= ==============

The routed totals count every cell but fill and the eight channels. Hold buffers remain the largest addition: 7,419 on the routed base top against 6,497 after the clock stage. The rounds add the channel input buffers, the scan enable tree, the early clock buffers of the port registers and about 800 cells of wire repair.

Placement repeatability
-----------------------

The release run found a few cells placed flipped at the tops' west edge between two builds on this machine, and a second machine did not repeat the tops. The top's floorplan, power and place stages were run twice side by side in separate build folders on eight threads each, from the same files, and once on three threads:

=================================== ==================================================
comparison of the databases, as DEF result
=================================== ==================================================
two runs on 8 threads               2_floorplan, 2_power and 3_place equal
8 threads against 3 threads         3_place: wire15316 and wire15317 (BUFx6f at x =
                                    207.306 um) mirrored the other way (S against FS);
                                    all else equal
both with optimize_mirroring on     3_place equal
one thread
=================================== ==================================================

The only placement step whose result followed the thread count is optimize_mirroring, which chose differently between two buffers that face each other on one wire. Every stage that mirrors cells (the place and clock tree stages of both levels and the shift stage) now runs it on one thread. The repeat of the changed stages on two thread counts was run for the top's place stage alone. Whether the second machine's top differed first at this step could not be checked, since its databases were not available here.

What failed on the way
----------------------

- Sizing leaves to an arrival turned back and forth (trial b), since each step changes the tap's load.
- Leaf pads of one BUFx2 overshot leaves that were only a little early (trial c).
- Double-width wires on the upper nets: 165 markers left after eleven iterations of the detailed router; double spacing alone: a 57.1 ps window at global route.
- The final channel's slew round stopped on RSZ-0074 in the repair_design that the kit-level hold repair runs after its delay cells. The round now repairs hold alone, as the shift and hold rounds do.
- The routed SRAM pins end after the registers' mean rather than 15 ps ahead of it (above).
- Leaves sized down to ICGx1 over ten registers broke the clock slew limit on the final channel (above).
