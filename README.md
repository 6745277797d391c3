# Chalcedony-SCB

Chalcedony-SCB is an eight-channel out-of-order transaction scoreboard for an emulation-acceleration chip, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Each channel holds the transactions that the hardware reference model expects, matches every response that a bus monitor observes against the oldest expected transaction with the same key, checks its CRC-32 data signature, response and length, and logs every mismatch, unmatched response and timeout to a 128-bit trace export. The channel (`scb_channel`, four hash banks of two 128x64 SRAMs each and a two-SRAM trace log) is hardened once and placed eight times in the top level (`scb_top`), which adds the port registers, the trace merge, the register ring node and the timestamp.

![scb_top routed: eight channels in two columns of four](runs/scb_top.png)

The routed top level (403 x 335 um) with its eight channels, the trunk up the spacing between the columns and the top's own logic in the strips and spacings. The routed channel (182 x 68 um) is in `runs/scb_channel.png`, with its ten SRAMs along the south edge.

## Status

**Not signed off.** Both revisions are built from the RTL frozen at commit `f95075b` (doc/plan.rst, "RTL freeze"): every level is placed, scan-stitched, clocked, routed, repaired by a post-route ECO and four incremental ECO rounds (run records "Post-route ECO rounds" and "Port registers at their pins"), streamed to GDS and judged by a whole `signoff run`, and its hand-off views are built (`make views`, `make final-views`). Both channels end SIGNOFF PASS. Both tops are OPEN, every miss listed in `signoff/pending` with its figure and the run record that gives its cause.

| revision | level | verdict | open |
|---|---|---|---|
| base | scb_channel | PASS | \- |
| base | scb_top | OPEN | setup -23.4 ps on 95 expected and observed input endpoints (the flow times the port budgets from another reference register than sign-off), port-register skew 53.1 ps at the fast corner (172 observed registers early), gate-level simulation of the synthesized netlist from one random start state (8 runs, DR-19) |
| final | scb_channel | PASS | \- |
| final | scb_top | OPEN | setup -7.2 ps on 17 input endpoints (the same cause), port-register skew 52.2 ps at the fast corner (2 registers), the same gate-level runs of the shared synthesized netlist as the base (DR-19) |

Closed since the last recorded runs: the base channel's clock-pin slew (67.8 ps on 8 pins), both tops' setup misses on the observed ports of the east column (-85.1 and -55.5 ps), both tops' data slews (327 ps), the base top's early status registers at the typical corner, and the base top's levels check. The observed port registers now stand at their pins in the west strip, the channels' clock round takes the last leaf, and a fourth ECO round repairs slew on the extraction of every net. Closed before: the trace merge's setup, the top grid's via-stack DRC, IR drop at every level, review finding DR-11 and the SRAM clock gating.

Open across the levels, with their causes found and not yet fixed:
- The flow reads the constraints before the parasitics at every stage, so the port budgets' reference register (`at_mean_arrival`) is chosen on unloaded clock arrivals, and the flow times every port budget 15 to 30 ps more kindly than sign-off. Reading the same database with the parasitics first gives sign-off's reference and its figure exactly (run record "Port registers at their pins").
- The channel's timing views bound no input slew, so the top does not repair the wire into a channel pin. Flat timing reads setup -234.1 ps on the expected stream into channel 6, where a hold buffer inside the channel takes 644.6 ps on that wire's slew.
- The clock window: flat insertion and skew over 595 and 100 ps, because the channel's own window is 169.8 ps against its 60 ps share (base, flow figure of the slew round).
- The power-up access of review finding DR-19 behind the top's gate-level miss.

Figures below are from the sign-off runs recorded in `runs/signoff.csv`, all four on databases built from the RTL of `f95075b` with the flow of commit `cd167a9`, and from the own checks of the same databases (`build/checks`, `build/checks/final`). SRAM timing and power rest on the kit's typical-only SRAM view (10% derate) and are estimates.

Release 1.0 is not recorded: `make signoff` from a clean checkout has not been run on a release commit, and neither top is signed off.

## Targets and results

| target | specification | base | final | source |
|---|---|---|---|---|
| clock, slow corner | 1.0 GHz, setup uncertainty 30 ps, hold 8 ps, 5% OCV | channel setup +3.3 ps, hold +8.0 ps; top setup -23.4 ps, hold +5.3 ps; flat setup -234.1 ps, hold -4.1 ps | channel setup +2.3 ps, hold +2.1 ps; top setup -7.2 ps, hold +5.7 ps; flat setup +6.1 ps, hold +6.2 ps | `signoff run`, `make flat-timing` |
| insertion delay, skew | at most 595 ps, 100 ps, SRAM pins included | flat 456.9 to 680.6 ps, skew 223.7 ps (slow); channel window 169.8 ps against its 60 ps share | flat 486.6 to 641.0 ps, skew 154.4 ps (slow) | `make flat-timing` |
| port registers | under the neighbours' 595 ps (plan 560 to 590 ps) | flat 516.5 to 580.9 ps; sign-off port skew met at slow and typical, 53.1 ps (fast) against 50 | flat 520.7 to 576.7 ps; sign-off port skew met at slow and typical, 52.2 ps (fast) | `make flat-timing`, `signoff run` |
| partition utilization | 54% | channel 53.5% at the floorplan, 59.4% after routing | channel 53.3% at the floorplan, 58.9% after routing | `scripts/targets.py` |
| channel spacing | at most 15 um (base), 11 um (final) | 14.99 um | 10.98 um | `scripts/targets.py`, `scripts/final_targets.py` |
| final outline | 391 um wide, east pins 12 um west, others unchanged, channel area equal | \- | 391.0 x 335.0 um; 170 east pins at x - 12 um with the same y, layer and order; 2,568 other pins unchanged; 176.8 x 70.0 um = 12,376 um2; chains in the base's order | `scripts/final_targets.py` |
| SLVT share | at most 32% of cells | channel 0.7%, top 1.2% | channel 0.8%, top 1.1% | `scripts/targets.py` |
| layers | partitions M1-M5, top to M7, power M8-M9 | held | held | `signoff run` |
| static IR drop | 1.0% channel, 1.5% top | channel 0.56% (VDD), 0.58% (VSS); top 0.64%, 0.86% | channel 0.34%, 0.31%; top 0.75%, 0.96% | `signoff run` |
| power | (estimate) | channel 48.97 mW, top 397.5 mW | channel 48.83 mW, top 396.2 mW | `signoff run` |
| scan | 8 chains per channel, 4 at the top, within 10% | 8 x 591-592, 4 x 1,500; shift simulation of all 68 chains passes | 8 x 591-592, 4 x 1,500, in the base's order; shift simulation of all 68 chains passes | `scripts/scan_shift.py` |
| reset | no control output unknown after reset | 72 outputs, none unknown, RTL and final netlist | 72 outputs, none unknown, RTL and final netlist | `scripts/reset_xcheck.py` |
| throughput per channel | 1,000 inserts, 500 lookups, 1,000 beats per 1,000 cycles | 1,000, 501, 1,000 | same RTL | bench run `+case=workload` |
| channel size | about 23,000 cells, 10 SRAMs | 20,704 synthesized, 26,323 after routing and repair | 25,983 after routing and repair | `signoff run` |
| top size | about 14,000 cells of its own | 14,393 synthesized, 32,231 after routing and repair | 30,969 after routing and repair | `signoff run` |
| die | 198,000 placed cells, 80 macros | 242,815 placed cells (8 x 26,323 + 32,231), 80 SRAMs, 403 x 335 um | 238,833 placed cells (8 x 25,983 + 30,969), 80 SRAMs, 391 x 335 um | `signoff run` |
| testbench | passes, coverage 90%, mutants 85% and 70% | every run passes; top lines 99.7%, branches 99.6%, mutants 96.7% and 85%; channel 100%, 100%, 96.7% and 95% | same RTL | `signoff run` |
| DRC, LVS, antenna | clean | channel and top DRC and LVS clean; the kit has no antenna rules | channel clean; top DRC and LVS clean | `signoff run` |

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
| `make signoff` | both revisions of every level from a clean checkout to GDS and views, then `signoff run` on the four configurations and the own checks of each revision |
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
