# Chalcedony-SCB

Chalcedony-SCB is an eight-channel out-of-order transaction scoreboard for an emulation-acceleration chip, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Each channel holds the transactions that the hardware reference model expects, matches every response that a bus monitor observes against the oldest expected transaction with the same key, checks its CRC-32 data signature, response and length, and logs every mismatch, unmatched response and timeout to a 128-bit trace export. The channel (`scb_channel`, four hash banks of two 128x64 SRAMs each and a two-SRAM trace log) is hardened once and placed eight times in the top level (`scb_top`), which adds the port registers, the trace merge, the register ring node and the timestamp.

![scb_top routed: eight channels in two columns of four](runs/scb_top.png)

The routed top level (403 x 335 um) with its eight channels, the trunk up the spacing between the columns and the top's own logic in the strips and spacings. The routed channel (182 x 68 um) is in `runs/scb_channel.png`, with its ten SRAMs along the south edge.

## Status

**Release 1.0 is commit `5fe351f`, and it is not signed off as a whole.** All four configurations reach SIGNOFF PASS in the release run, and the project's own flat timing fails on the clock window alone in both revisions (below). Release 1.0 is built on the RTL of `71eef1e`. The RTL freeze now stands at `613fdac` (doc/plan.rst, "RTL freeze"), whose layouts are not complete, so release 1.0 is no longer the layout of the current RTL. Release 1.0's channels come from the flow of `e73ec20`, its base top from the flow of `d5d7716` and its final top from the flow of `a7c72e6`: placed, scan-stitched, clocked, routed, repaired by a post-route ECO and the incremental ECO rounds, streamed to GDS and judged by a whole `signoff run --record`.

| revision | level or check | verdict in the release run (`5fe351f`) | open |
|---|---|---|---|
| base | scb_channel | SIGNOFF PASS, 29 passed | \- |
| base | scb_top | SIGNOFF PASS, 30 passed | \- |
| base | own checks | fail: flat timing, functional mode, clock window; scan shift, reset and targets pass | clock window |
| final | scb_channel | SIGNOFF PASS, 30 passed | \- |
| final | scb_top | SIGNOFF PASS, 31 passed | \- |
| final | own checks | fail: flat timing, functional mode, clock window; scan shift, reset and targets pass | clock window |
| final | outline targets | 8 of 8 met | \- |

Since release 1.0 a disable no longer loses the check of a closed response whose lookup was decided (run record "Check across a disable"). The mend is in scb_check at `613fdac`, with a pairing proof of both queues and four rounds of disables in `+case=enable` that fail on the earlier RTL. The channel's clock tree is now designed in its clock tree stage (Plan, "Channel clock tree"; run record "Channel clock tree"): a tree of halves from the clk pin to 64 taps, clock gates split by location into copies at one depth with the ungated leaf drivers, a shorter SRAM tree with a gate or buffer at each macro pin, and the upper nets at minimum width with double spacing. On `613fdac` with the flow of `677e0f9`, the rebuilt base channel reads a routed window of 54.0 ps at the slow corner (228.7 to 282.7 ps, against its 60 ps share; release 1.0 read 169.6 ps) and reaches SIGNOFF PASS (28 passed: setup +11.8 ps, hold +8.5 ps, routing, drc, lvs and clocks clean, 49.19 mW). The final channel, built the same way, reads 36.2 ps routed. Its sign-off run passes every check but routing, which finds one M4 spacing fault between a wire and the trace log's low SRAM (run record "Channel clock tree"). Both tops are being laid out again and have not been signed off. The top's clock tree stage on the rebuilt base channel composes both levels to 495.9 to 583.2 ps (skew 87.4 ps) at the slow corner with the stage's placement parasitics, inside the 595 and 100 ps of the die window; the top has not been routed on it. Release 1.1 is not made.

A second build of release 1.0 on another machine of the same kind repeated the channels and not the tops, and its flat timing read -6.6 ps of setup and -3.9 ps of hold across the channel boundary (run record "Release run from an empty build folder", "Rebuild on a second machine"). The only step found whose result follows the thread count is the mirroring of placed cells, which every stage now runs on one thread; whether it is the whole cause was not checked on a second machine.

Open across the levels (signoff/pending):
- The clock window: flat insertion 450.4 to 662.9 ps and skew 212.5 ps (base) and 479.8 to 636.3 ps, 156.5 ps (final) at the slow corner in release 1.0, against 595 and 100 ps, since the tree builder's channel window was wider than its share. The designed channel trees meet the share; flat timing has not been run on them.
- The port registers at 514.6 to 569.9 ps (base) and 528.5 to 576.7 ps (final) in release 1.0, against the 560 to 590 ps planned below the neighbours' 595 ps (DR-15). The top's clock stage now pads them to 575 ps.
- The channels' timing views carry no check at their scan_en pins (they are written in the functional mode), so only flat timing times scan_en into the channels (Integration notes, "Scan").

Figures below are those of release 1.0, from its sign-off runs (`runs/signoff.csv` now holds the rebuilt channels' figures in place of release 1.0's channels) and from the own checks (`build/checks`, `build/checks/final`). Channel figures are from flow `e73ec20`, base top figures from flow `d5d7716`, final top figures from flow `a7c72e6`, all on RTL `71eef1e`. SRAM timing and power rest on the kit's typical-only SRAM view (10% derate) and are estimates.

Release 1.0: `make -j 4 signoff` from an empty build folder on commit `5fe351f` (run record "Release run from an empty build folder"). It ran in two parts with the same command in the same checkout, since the working session ended while the tops were in their ECO rounds; make built the two interrupted rounds again and went on. It gives SIGNOFF PASS on all four configurations, each with its record check met (the figures of `runs/signoff.csv`), the final outline targets met, and the own checks of both revisions failing on flat timing's clock window alone. On this machine every rebuilt database, view and extraction equals the recorded build (GDS and SPEF but for their dates, and a few flipped edge cells in the tops' placed databases that the clock tree stage places again); the second machine did not repeat the tops. In one piece the run takes about eight and a half hours on this machine's 15 cores, 6 h 46 min of it to the final top's GDS; each sign-off run starts as soon as its level is built.

## Targets and results

| target | specification | base | final | source |
|---|---|---|---|---|
| clock, slow corner | 1.0 GHz, setup uncertainty 30 ps, hold 8 ps, 5% OCV | channel setup +6.8 ps, hold +8.0 ps; top setup +6.3 ps, hold +8.2 ps; flat setup +10.6 ps, hold +0.3 ps (func, slow), +328.6 ps (shift, slow) | channel setup +5.0 ps, hold +8.1 ps; top setup +17.1 ps, hold +6.9 ps; flat setup +8.7 ps, hold +4.9 ps (func, slow), +197.0 ps (shift, slow) | `signoff run`, `make flat-timing` |
| insertion delay, skew | at most 595 ps, 100 ps, SRAM pins included | flat 450.4 to 662.9 ps, skew 212.5 ps (slow) | flat 479.8 to 636.3 ps, skew 156.5 ps (slow) | `make flat-timing` |
| port registers | under the neighbours' 595 ps (plan 560 to 590 ps) | flat 514.6 to 569.9 ps; sign-off port skew 40.7 ps at most against 50 | flat 528.5 to 576.7 ps; sign-off port skew 37.1 ps at most | `make flat-timing`, `signoff run` |
| partition utilization | 54% | channel 53.5% at the floorplan, 59.4% after routing | channel 53.3% at the floorplan, 58.9% after routing | `scripts/targets.py` |
| channel spacing | at most 15 um (base), 11 um (final) | 14.99 um | 10.98 um | `scripts/targets.py`, `scripts/final_targets.py` |
| final outline | 391 um wide, east pins 12 um west, others unchanged, channel area equal | \- | 391.0 x 335.0 um; 170 east pins at x - 12 um with the same y, layer and order; 2,568 other pins unchanged; 176.8 x 70.0 um = 12,376 um2; chains in the base's order | `scripts/final_targets.py` |
| SLVT share | at most 32% of cells | channel 0.7%, top 1.1% | channel 0.8%, top 1.2% | `scripts/targets.py` |
| layers | partitions M1-M5, top to M7, power M8-M9 | held | held | `signoff run` |
| static IR drop | 1.0% channel, 1.5% top | channel 0.56% (VDD), 0.58% (VSS); top 0.86% (worst rail) | channel 0.34%, 0.31%; top 0.85% (worst rail) | `signoff run` |
| power | (estimate) | channel 48.97 mW, top 397.9 mW | channel 48.83 mW, top 396.4 mW | `signoff run` |
| scan | 8 chains per channel, 4 at the top, within 10% | 8 x 591-592, 4 x 1,500; shift simulation of all 68 chains passes | 8 x 591-592, 4 x 1,500, in the base's order; shift simulation of all 68 chains passes | `scripts/scan_shift.py` |
| reset | no control output unknown after reset | 72 outputs, none unknown, RTL and final netlist | 72 outputs, none unknown, RTL and final netlist | `scripts/reset_xcheck.py` |
| throughput per channel | 1,000 inserts, 500 lookups, 1,000 beats per 1,000 cycles | 1,000, 501, 1,000 | same RTL | bench run `+case=workload` |
| channel size | about 23,000 cells, 10 SRAMs | 20,704 synthesized, 26,323 after routing and repair | 25,983 after routing and repair | `signoff run` |
| top size | about 14,000 cells of its own | 14,398 synthesized, 33,339 after routing and repair | 32,493 after routing and repair | `signoff run` |
| die | 198,000 placed cells, 80 macros | 243,923 placed cells (8 x 26,323 + 33,339), 80 SRAMs, 403 x 335 um | 240,357 placed cells (8 x 25,983 + 32,493), 80 SRAMs, 391 x 335 um | `signoff run` |
| testbench | passes, coverage 90%, mutants 85% and 70% | on the RTL of `613fdac`: every run passes; top lines 99.7%, branches 99.7%, mutants 100% and 90%; channel lines 100%, branches 99.3% (the arm left is unreachable, run record "Check across a disable"), mutants 100% and 95% | same RTL | `signoff run` |
| DRC, LVS, antenna | clean | channel and top DRC and LVS clean; the kit has no antenna rules | channel and top DRC (272 of 1,360 windows) and LVS clean, routing check met | `signoff run` |

## Use

| command | what it does |
|---|---|
| `make ci` | the continuous-integration checks (`.ci/run` runs its three parts, ci-function, ci-flow and ci-top, in turn): function checks of both levels, the channel through placement with the floorplan check and `signoff run --early`, and the top's early check |
| `make channel`, `make top` | one level of the base revision to GDS (`make scb_channel-cts` and so on stop at a stage) |
| `make final-channel`, `make final-top` | the final revision's levels, laid out again from the base's synthesized netlists and chain order (`make scb_top_final-place` and so on) |
| `make views`, `make final-views` | each revision's hand-off views in `build/handoff/base` and `build/handoff/final` |
| `make ir-sources`, `make final-ir-sources` | the IR feed points of each revision (generated, committed): the channel's at the top's via stacks, the top's at the bump map |
| `make own-checks`, `make final-targets` | the project's own checks of the base revision (scan shift, reset, flat timing, targets) and the final revision's outline targets |
| `make model` | the two Murphi ordering models (needs the Debian package rumur; not run in CI) |
| `make -j 4 signoff` | both revisions of every level from a clean checkout to GDS and views, `signoff run` on each configuration once its level is built (a top's after its channel's), and the own checks of each revision after its top's run; the verdict lists every item that did not pass (exit status of each in `build/signoff/status`) |
| `python3 model/test_scb_model.py` | the reference model's unit tests |

Tools: the installed `signoff` command is the project's sign-off and is required. `make images` uses ImageMagick's convert for the side-by-side picture. The flow uses Yosys (with read_slang), OpenROAD, OpenSTA, KLayout, Verilator and Icarus Verilog as installed, and the ASAP7 platform of OpenROAD-flow-scripts read in place from `$FLOW_HOME/platforms/asap7`. Build output goes to `build/`. Stages run on 8 threads (`THREADS` in the Makefile) and the final channel's on 4 (`flow/final.mk`); detailed routing depends on the thread count, so the recorded figures repeat at those settings.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and the SRAM simulation model |
| `model/` | the Python reference model and the Murphi ordering models |
| `tests/` | the case generator and the generated stimulus and expected records (`tests/cases/`) |
| `constraints/` | SDC of both levels, by mode (func, shift) |
| `flow/` | synthesis and the OpenROAD flow, by level and stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | design descriptions of both levels |
| `doc/` | the specification: plan, interface, integration notes, design review, verification |
| `runs/` | run table, run records and layout pictures |
