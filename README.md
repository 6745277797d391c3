# Chalcedony-SCB

Chalcedony-SCB is an eight-channel out-of-order transaction scoreboard for an emulation-acceleration chip, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Each channel holds the transactions that the hardware reference model expects, matches every response that a bus monitor observes against the oldest expected transaction with the same key, checks its CRC-32 data signature, response and length, and logs every mismatch, unmatched response and timeout to a 128-bit trace export. The channel (`scb_channel`, four hash banks of two 128x64 SRAMs each and a two-SRAM trace log) is hardened once and placed eight times in the top level (`scb_top`), which adds the port registers, the trace merge, the register ring node and the timestamp.

![scb_top routed: eight channels in two columns of four](runs/scb_top.png)

The routed top level (403 x 335 um) with its eight channels, the trunk up the spacing between the columns and the top's own logic in the strips and spacings. The routed channel (182 x 68 um) is in `runs/scb_channel.png`, with its ten SRAMs along the south edge.

## Status

**Not signed off.** The first full pass is complete: both levels are placed, scan-stitched, clocked, routed with no router marker, streamed to GDS and judged by a whole `signoff run` in both modes. Both runs end SIGNOFF OPEN: every miss is on the pending list. The open items, each with its figure in `signoff/pending`, are setup and hold at both levels, the trace merge at the top above all (-284.4 ps), IR drop at both levels, the V6 and M6 violations of the top grid's via stacks, slews over the Liberty limit on a few pins, clock-pin slew inside the channel, and the flat-timing misses (cross-level hold of -63 ps and a skew of 128 ps with the early SRAM pins). The final 12 um revision has not been started.

The RTL is frozen at commit `daa3df6` (doc/plan.rst, "RTL freeze"). Figures below are from the pass at commit `39027c8` and its runs; each names the run or record that made it. SRAM timing and power rest on the kit's typical-only SRAM view (10% derate) and are estimates.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| clock, slow corner | 1.0 GHz, setup uncertainty 30 ps, hold 8 ps, 5% OCV | channel sign-off setup -19.0 ps, hold -8.6 ps (fast corner); top sign-off setup -284.4 ps, hold -13.6 ps; flat setup -258.6 ps, hold -63.0 ps | `runs/signoff.csv`, `runs/channel_routing.rst`, `runs/top_route.rst` |
| insertion delay, skew | at most 595 ps, 100 ps | flat 441.8 to 569.8 ps, skew 128.0 ps at the slow corner (113.1 ps fast), SRAM pins included | `make flat-timing`, `runs/top_route.rst` |
| partition utilization | 54% | 53.6% at the floorplan, 58.7% of the core after routing | `scripts/targets.py` |
| channel spacing | at most 15 um (base) | 14.99 um at every gap | `scripts/targets.py` |
| SLVT share | at most 32% of cells | channel 0.7%, top 3.1% | `scripts/targets.py` |
| layers | partitions M1-M5, top to M7, power M8-M9 | held; routing and LVS pass at both levels | `signoff run` |
| static IR drop | 0.5% channel, 2.0% top | channel 3.11% fed at the top's via stacks, top 4.54% | `signoff/pending` |
| scan | 8 chains per channel, 4 at the top, within 10% | 8 x 591-592 flops, 4 x 1,401-1,402 flops; shift simulation on both final netlists passes | `scripts/scan_shift.py` |
| reset | no control output unknown after reset | 72 outputs, none unknown, RTL and final netlist | `scripts/reset_xcheck.py` |
| throughput per channel | 1,000 inserts, 500 lookups, 1,000 beats per 1,000 cycles | 1,000, 501, 1,000 | bench run `+case=workload` |
| match decision | within 7 cycles of the header | 3 cycles after the channel's input register; 781 decisions judged | bench run `+case=ordering` |
| channel size | about 23,000 cells, 10 SRAMs | 20,880 synthesized, 25,594 placed after routing and repair, 10 SRAMs | `runs/signoff.csv` |
| top size | about 14,000 cells of its own | 13,653 synthesized, 26,480 placed after routing and repair | `runs/top_route.rst` |
| die | 198,000 placed cells, 80 macros | 231,232 placed cells (8 x 25,594 + 26,480), 80 SRAMs, 403 x 335 um | `signoff run` |
| testbench | passes, coverage 90%, mutants 85% and 70% | every run passes; top lines 99.7%, branches 99.6%, mutants 96.7% and 85% (control); channel 100%, 100%, 100% and 95% | `signoff run`, `runs/signoff.csv` |
| DRC, LVS, antenna | clean | channel clean; top LVS clean, DRC 51,816 on the grid's via stacks; the kit has no antenna rules | `signoff/pending` |

## Use

| command | what it does |
|---|---|
| `make ci` | the continuous-integration checks (`.ci/run` runs its three parts, ci-function, ci-flow and ci-top, in turn): function checks of both levels, the channel through placement with the floorplan check and `signoff run --early`, and the top's early check |
| `make channel`, `make top` | one level to GDS (`make scb_channel-cts` and so on stop at a stage; `make ir-sources` writes the channel's IR feed points from the top's grid) |
| `make model` | the two Murphi ordering models (needs the Debian package rumur; not run in CI) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on both configurations and the project's own checks (`make own-checks`: scan shift, reset, flat timing, targets) |
| `python3 model/test_scb_model.py` | the reference model's unit tests |

Tools: the installed `signoff` command is the project's sign-off and is required. The flow uses Yosys (with read_slang), OpenROAD, OpenSTA, KLayout, Verilator and Icarus Verilog as installed, and the ASAP7 platform of OpenROAD-flow-scripts read in place from `$FLOW_HOME/platforms/asap7`. Build output goes to `build/`. Stages run on 8 threads (`THREADS` in the Makefile); detailed routing depends on the thread count, so the recorded figures repeat at that setting.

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
