# Chalcedony-SCB

Chalcedony-SCB is an eight-channel out-of-order transaction scoreboard for an emulation-acceleration chip, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Each channel holds the transactions that the hardware reference model expects, matches every response that a bus monitor observes against the oldest expected transaction with the same key, checks its CRC-32 data signature, response and length, and logs every mismatch, unmatched response and timeout to a 128-bit trace export. The channel (`scb_channel`, four hash banks of two 128x64 SRAMs each and a two-SRAM trace log) is hardened once and placed eight times in the top level (`scb_top`), which adds the port registers, the trace merge, the register ring node and the timestamp.

![scb_top routed: eight channels in two columns of four](runs/scb_top.png)

The routed top level (403 x 335 um) with its eight channels, the trunk up the spacing between the columns and the top's own logic in the strips and spacings. The routed channel (182 x 68 um) is in `runs/scb_channel.png`, with its ten SRAMs along the south edge.

## Status

**Not signed off.** The RTL is frozen at commit `71eef1e` (doc/plan.rst, "RTL freeze"). Both channels and the base top were built from an empty build folder with the flow of commit `e73ec20` and the testbench of `65a2d5d`: placed, scan-stitched, clocked, routed, repaired by a post-route ECO and the incremental ECO rounds (run record "Tie cells at the reserved inputs and the channels' reset margin"), streamed to GDS and judged by a whole `signoff run --record`. The final top was laid out again only up to its func round and keeps its recorded sign-off of the layout of `f95075b`.

| revision | level | verdict | open |
|---|---|---|---|
| base | scb_channel | PASS | \- |
| base | scb_top | OPEN | slew over 320 ps on 4 pins, the channel-input buffers of test_mode in the east column, which hang on one net (signoff/pending) |
| final | scb_channel | PASS | \- |
| final | scb_top | OPEN (layout of `f95075b`, flow `cd167a9`) | setup -7.2 ps on 17 input endpoints, port-register skew 52.2 ps at the fast corner, gate-level runs from one random start state (DR-19); not laid out again from `71eef1e` |

Closed since the last recorded runs, on the base top: the slew at the tied reserved header inputs (132 pins over, worst 2.158 ns, now a tie cell beside each tied pin), and the flat setup miss into the channels' reset register (-8.9 ps, now +41.5 ps or more into every channel with a 20 ps reset margin in the top's func round). The mutant survivors of both levels were answered with tests or a proof (run record "Mutant survivors"), and the channels' sign-off passes with the new SRAM model check.

Open across the levels:
- The test_mode net of the east column's channel-input buffers (scb_top:electrical above).
- Flat setup -9.4 ps at the slow corner from the end of one of channel 0's scan chains to scan_out[8] in the functional mode, and -557.1 ps from scan_en into channel 1's scan enables in the shift mode (flat_timing in signoff/pending).
- The clock window: flat insertion 449.5 to 661.7 ps and skew 212.2 ps against 595 and 100 ps, since the channel's own window is wider than its share (Plan, "Clock tree").
- The final top is to be laid out again from `71eef1e` with this flow.

Figures below are from the sign-off runs recorded in `runs/signoff.csv` and from the own checks (`build/checks`). Base figures and the final channel's are from flow `e73ec20`, RTL `71eef1e` (channel RTL unchanged since `f95075b`); the final top's are from flow `cd167a9`, RTL `f95075b`. SRAM timing and power rest on the kit's typical-only SRAM view (10% derate) and are estimates.

Release 1.0 is not recorded: `make signoff` from a clean checkout has not been run on a release commit, and neither top is signed off.

## Targets and results

| target | specification | base | final | source |
|---|---|---|---|---|
| clock, slow corner | 1.0 GHz, setup uncertainty 30 ps, hold 8 ps, 5% OCV | channel setup +6.8 ps, hold +8.0 ps; top setup +6.5 ps, hold +8.2 ps; flat setup -9.4 ps, hold +1.7 ps (func, slow), -557.1 ps (shift, slow) | channel setup +5.0 ps, hold +8.1 ps; top setup -7.2 ps, hold +5.7 ps; flat setup +6.1 ps, hold +6.2 ps | `signoff run`, `make flat-timing` |
| insertion delay, skew | at most 595 ps, 100 ps, SRAM pins included | flat 449.5 to 661.7 ps, skew 212.2 ps (slow) | flat 486.6 to 641.0 ps, skew 154.4 ps (slow) | `make flat-timing` |
| port registers | under the neighbours' 595 ps (plan 560 to 590 ps) | flat 512.4 to 567.0 ps; sign-off port skew 33.8, 34.8 and 37.2 ps (slow, typical, fast) against 50 | flat 520.7 to 576.7 ps; sign-off port skew met at slow and typical, 52.2 ps (fast) | `make flat-timing`, `signoff run` |
| partition utilization | 54% | channel 53.5% at the floorplan, 59.4% after routing | channel 53.3% at the floorplan, 58.9% after routing | `scripts/targets.py` |
| channel spacing | at most 15 um (base), 11 um (final) | 14.99 um | 10.98 um | `scripts/targets.py`, `scripts/final_targets.py` |
| final outline | 391 um wide, east pins 12 um west, others unchanged, channel area equal | \- | 391.0 x 335.0 um; 170 east pins at x - 12 um with the same y, layer and order; 2,568 other pins unchanged; 176.8 x 70.0 um = 12,376 um2; chains in the base's order | `scripts/final_targets.py` |
| SLVT share | at most 32% of cells | channel 0.7%, top 1.1% | channel 0.8%, top 1.1% | `scripts/targets.py` |
| layers | partitions M1-M5, top to M7, power M8-M9 | held | held | `signoff run` |
| static IR drop | 1.0% channel, 1.5% top | channel 0.56% (VDD), 0.58% (VSS); top 0.64%, 0.86% | channel 0.34%, 0.31%; top 0.75%, 0.96% | `signoff run` |
| power | (estimate) | channel 48.97 mW, top 397.9 mW | channel 48.83 mW, top 396.2 mW | `signoff run` |
| scan | 8 chains per channel, 4 at the top, within 10% | 8 x 591-592, 4 x 1,500; shift simulation of all 68 chains passes | 8 x 591-592, 4 x 1,500, in the base's order; shift simulation of all 68 chains passes | `scripts/scan_shift.py` |
| reset | no control output unknown after reset | 72 outputs, none unknown, RTL and final netlist | 72 outputs, none unknown, RTL and final netlist | `scripts/reset_xcheck.py` |
| throughput per channel | 1,000 inserts, 500 lookups, 1,000 beats per 1,000 cycles | 1,000, 501, 1,000 | same RTL | bench run `+case=workload` |
| channel size | about 23,000 cells, 10 SRAMs | 20,704 synthesized, 26,323 after routing and repair | 25,983 after routing and repair | `signoff run` |
| top size | about 14,000 cells of its own | 14,398 synthesized, 33,010 after routing and repair | 30,969 after routing and repair | `signoff run` |
| die | 198,000 placed cells, 80 macros | 243,594 placed cells (8 x 26,323 + 33,010), 80 SRAMs, 403 x 335 um | 238,833 placed cells (8 x 25,983 + 30,969), 80 SRAMs, 391 x 335 um | `signoff run` |
| testbench | passes, coverage 90%, mutants 85% and 70% | every run passes; top lines 99.7%, branches 99.6%, mutants 100% and 90%; channel 100%, 100%, 100% and 95% | same RTL | `signoff run` |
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
