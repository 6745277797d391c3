# Chalcedony-SCB

Chalcedony-SCB is an eight-channel out-of-order transaction scoreboard for an emulation-acceleration chip, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Each channel holds the transactions that the hardware reference model expects, matches every response that a bus monitor observes against the oldest expected transaction with the same key, checks its CRC-32 data signature, response and length, and logs every mismatch, unmatched response and timeout to a 128-bit trace export. The channel (`scb_channel`, four hash banks of two 128x64 SRAMs each and a two-SRAM trace log) is hardened once and placed eight times in the top level (`scb_top`), which adds the port registers, the trace merge, the register ring node and the timestamp.

![scb_top routed: eight channels in two columns of four](runs/scb_top.png)

The routed top level (403 x 335 um) with its eight channels, the trunk up the spacing between the columns and the top's own logic in the strips and spacings. The routed channel (182 x 68 um) is in `runs/scb_channel.png`, with its ten SRAMs along the south edge.

## Status

**The base revision of the RTL freeze at `613fdac` (Plan, "RTL freeze") is signed off; the final revision is not.** The figures below are from the build of both revisions from an empty build folder with `make -j 4 signoff` (run record "Build from an empty folder on the feeder rule"). In it both base levels and the final channel reach SIGNOFF PASS and the base revision's own checks pass. The final top was not laid out to the end in that build, so its sign-off run and the final revision's own checks have no result on the current flow.

| revision | level or check | verdict | open |
|---|---|---|---|
| base | scb_channel | SIGNOFF PASS, 29 passed | \- |
| base | scb_top | SIGNOFF PASS, 30 passed | \- |
| base | own checks | pass: scan shift, reset, flat timing in all four sessions, targets (9 of 9) | \- |
| final | scb_channel | SIGNOFF PASS, 30 passed | \- |
| final | scb_top | not laid out on the current flow | layout, sign-off |
| final | own checks | not run on the current flow | flat timing, clock window, port registers |
| final | outline targets | not run on the current flow | \- |

Open across the levels (signoff/pending):
- The final revision: its top's layout and sign-off run, and its own checks (flat timing, the clock window and the port registers) on the current flow.
- The channels' timing views carry no check at their scan_en pins (they are written in the functional mode), so only flat timing times scan_en into the channels (Integration notes, "Scan").

The sign-off runs of that build ran an earlier +case=resets, without the core reset that holds every channel's expected stream (run record "Skid buffer reset"). The current case passes in both configurations in the checks that need no layout (bench, coverage, mutants, and at the top the planted fault) and in the channel's gate-level run of its synthesized netlist. The other gate-level runs have not run it.

Figures below are from the sign-off runs of that build (`build/signoff`; each run's record check finds its figures within 2% of `runs/signoff.csv`) and from the base revision's own checks on it. SRAM timing and power rest on the kit's typical-only SRAM view (10% derate) and are estimates.

## Targets and results

| target | specification | base | final | source |
|---|---|---|---|---|
| clock, slow corner | 1.0 GHz, setup uncertainty 30 ps, hold 8 ps, 5% OCV | channel setup +11.8 ps, hold +8.5 ps; top setup +5.3 ps, hold +3.6 ps; flat setup +1.5 ps, hold +3.4 ps (func, slow), +319.2 / +3.4 ps (shift, slow) | channel setup +10.7 ps, hold +8.1 ps; top not finished | `signoff run`, `make flat-timing` |
| insertion delay, skew | at most 595 ps, 100 ps, SRAM pins included | flat 503.8 to 583.2 ps, skew 79.4 ps (slow); 311.3 to 382.4 ps, skew 71.1 ps (fast) | not measured on the current flow | `make flat-timing` |
| channel clock window | 60 ps share of the skew | 54.0 ps routed (228.7 to 282.7 ps after the pin) | 36.2 ps routed | `build/*/clock_tree.txt` |
| port registers | under the neighbours' 595 ps (plan 560 to 590 ps) | flat 563.8 to 583.2 ps; sign-off port skew 30.6 ps at most against 50 | not measured on the current flow | `make flat-timing`, `signoff run` |
| partition utilization | 54% | channel 53.5% at the floorplan, 57.6% after routing | channel 53.3% at the floorplan, 57.2% after routing | `scripts/targets.py` |
| channel spacing | at most 15 um (base), 11 um (final) | 14.99 um | not measured on the current flow | `scripts/targets.py`, `scripts/final_targets.py` |
| final outline | 391 um wide, east pins 12 um west, others unchanged, channel area equal | \- | not measured on the current flow | `scripts/final_targets.py` |
| SLVT share | at most 32% of cells | channel 0.2%, top 2.6% | channel 0.2%, top not finished | `scripts/targets.py`, stage reports |
| layers | partitions M1-M5, top to M7, power M8-M9 | held | channel held | `signoff run` |
| static IR drop | 1.0% channel, 1.5% top | channel 0.55%; top 0.79% | channel 0.55%; top not finished | `signoff run` |
| power | (estimate) | channel 49.19 mW, top 398.8 mW | channel 49.09 mW, top not finished | `signoff run` |
| scan | 8 chains per channel, 4 at the top, within 10% | 8 x 591-592, 4 x 1,500; shift simulation of all 68 chains passes | channel 8 x 591-592 in the base's order; top not finished | `scripts/scan_shift.py` |
| reset | no control output unknown after reset | 72 outputs, none unknown, RTL and final netlist | not run on the current flow | `scripts/reset_xcheck.py` |
| throughput per channel | 1,000 inserts, 500 lookups, 1,000 beats per 1,000 cycles | 1,000, 501, 1,000 | same RTL | bench run `+case=workload` |
| channel size | about 23,000 cells, 10 SRAMs | 20,653 synthesized, 24,375 after routing and repair | 24,221 after routing and repair | `signoff run` |
| top size | about 14,000 cells of its own | 14,398 synthesized, 33,535 after routing and repair | not finished | `signoff run` |
| die | 198,000 placed cells, 80 macros | 228,535 placed cells (8 x 24,375 + 33,535), 80 SRAMs, 403 x 335 um | not finished | `signoff run` |
| testbench | passes, coverage 90%, mutants 85% and 70% | every run passes; top lines 99.7%, branches 99.7%, mutants 100% and 90%; channel lines 100%, branches 99.3% (the arm left is unreachable, run record "Check across a disable"), mutants 100% and 95% | same RTL | `signoff run` |
| DRC, LVS, antenna | clean | channel DRC and LVS clean, routing check met; top DRC and LVS clean, routing check met; the kit has no antenna rules | channel DRC and LVS clean, routing check met; top not finished | `signoff run` |

## Use

| command | what it does |
|---|---|
| `make ci` | the continuous-integration checks (`.ci/run` runs its three parts, ci-function, ci-flow and ci-top, in turn): function checks of both levels with the top's planted fault and the four-state reset check of the RTL, the channel through placement with the floorplan check and `signoff run --early`, and the top's early check |
| `make channel`, `make top` | one level of the base revision to GDS (`make scb_channel-cts` and so on stop at a stage) |
| `make final-channel`, `make final-top` | the final revision's levels, laid out again from the base's synthesized netlists and chain order (`make scb_top_final-place` and so on) |
| `make views`, `make final-views` | each revision's hand-off views in `build/handoff/base` and `build/handoff/final` |
| `make ir-sources`, `make final-ir-sources` | the IR feed points of each revision (generated, committed): the channel's at the top's via stacks, the top's at the bump map |
| `make own-checks`, `make final-targets` | the project's own checks of the base revision (scan shift, reset, flat timing, targets) and the final revision's outline targets |
| `make model` | the two Murphi ordering models (needs the Debian package rumur; not run in CI) |
| `make -j 4 signoff` | both revisions of every level from a clean checkout to GDS and views, `signoff run` on each configuration once its level is built (a top's after its channel's), and the own checks of each revision after its top's run; the verdict lists every item that did not pass (exit status of each in `build/signoff/status`); with `SIGNOFF_ARGS=--record` each run writes its figures into `runs/signoff.csv` |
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
