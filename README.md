# Chalcedony-SCB

Chalcedony-SCB is an eight-channel out-of-order transaction scoreboard for an emulation-acceleration chip, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Each channel holds the transactions that the hardware reference model expects, matches every response that a bus monitor observes against the oldest expected transaction with the same key, checks its CRC-32 data signature, response and length, and logs every mismatch, unmatched response and timeout to a 128-bit trace export. The channel (`scb_channel`, four hash banks of two 128x64 SRAMs each and a two-SRAM trace log) is hardened once and placed eight times in the top level (`scb_top`), which adds the port registers, the trace merge, the register ring node and the timestamp.

![scb_channel placed: ten SRAMs along the south edge, logic above](runs/scb_channel_3_place.png)

The placed channel (182 x 68 um) with its ten SRAM macros along the south edge and their 7 um pin channels. The routed pictures follow when both levels are routed.

## Status

**Not signed off.** The RTL, the specification, the reference model, the testbench and the ordering models are complete, and both levels are placed with positive setup slack at the slow corner (ideal clocks). The channel is stitched, clocked and globally routed with no overflow; its detailed route did not converge in this pass (488 markers after 12 iterations, `runs/channel_routing.rst`). The top's register clock tree misses the 595 ps insertion cap (780 ps, `runs/top_clock.rst`), and the top is not routed. No GDS exists yet and no whole `signoff run` has been made, so every layout, deck and sign-off timing check stands open in `signoff/pending` with its figure or reason. The final 12 um revision has not been started. The RTL is not frozen.

Figures below were taken at commit `af1bd4f` and later runs of the same RTL; each names the run or record that made it. SRAM timing and power rest on the kit's typical-only SRAM view (10% derate) and are estimates.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| clock, slow corner | 1.0 GHz, setup uncertainty 30 ps, hold 8 ps, 5% OCV | channel placed WNS +9.2 ps, after its tree +13.1 ps, at global route -75.1 ps; top placed +1.4 ps, after its tree about -420 ps | `runs/README.rst`, `runs/channel_routing.rst`, `runs/top_clock.rst` |
| insertion delay, skew | at most 595 ps, 100 ps | channel alone 246 to 302 ps, SRAM pins 37 ps early, skew 74 ps; both levels 507 to 780 ps | `runs/channel_clock_scan.rst`, `runs/top_clock.rst` |
| partition utilization | 54% | 53.6% at the floorplan (outline 182 x 68 um, derived from the measured area) | `scripts/targets.py`, `runs/channel_outline.rst` |
| channel spacing | at most 15 um (base) | 14.99 to 15.04 um (fails by 0.04 um) | `scripts/targets.py` |
| SLVT share | at most 32% of cells | channel 0.5%, top 1.8% | `scripts/targets.py` |
| layers | partitions M1-M5, top to M7, power M8-M9 | flow settings and placed databases held to them | `scripts/check_floorplan.py` |
| static IR drop | 0.5% channel, 2.0% top | not run | `signoff/pending` |
| scan | 8 chains per channel, 4 at the top, within 10% | 8 x 591-592 flops, 4 x 1,401-1,402 flops; shift simulation passes | `scripts/scan_shift.py` (`doc/verification.rst`) |
| throughput per channel | 1,000 inserts, 500 lookups, 1,000 beats per 1,000 cycles | 1,000, 501, 1,000 | bench run `+case=workload` |
| match decision | within 7 cycles of the header | 3 cycles after the channel's input register; 781 decisions judged | bench run `+case=ordering` |
| channel size | about 23,000 cells, 10 SRAMs | 20,716 synthesized at NUM_BANKS = 4 (22,153 placed), 10 SRAMs | `runs/channel_banks.rst` |
| top size | about 14,000 cells of its own | 13,661 synthesized (18,713 placed) | `runs/top_placement.rst` |
| die | 198,000 placed cells, 80 macros | 195,937 placed cells (8 x 22,153 + 18,713), 80 SRAMs, 403 x 335 um | `runs/README.rst` |
| testbench | passes, coverage 90%, mutants 85% and 70% | 11 runs pass; lines 99.7%, branches 99.6%; 29 of 30 and 17 of 20 mutants caught | `signoff run --only bench,coverage,mutants` |
| DRC, LVS, antenna | clean | not run (no GDS) | `signoff/pending` |

## Use

| command | what it does |
|---|---|
| `make ci` | the continuous-integration checks (`.ci/run` runs its three parts, ci-function, ci-flow and ci-top, in turn): function checks of both levels, the channel through placement with the floorplan check and `signoff run --early`, and the top's early check |
| `make channel`, `make top` | one level through placement (`make scb_channel-cts` and so on for later stages) |
| `make model` | the two Murphi ordering models (needs the Debian package rumur; not run in CI) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on both configurations and the project's own checks |
| `python3 model/test_scb_model.py` | the reference model's unit tests |

Tools: the installed `signoff` command is the project's sign-off and is required. The flow uses Yosys (with read_slang), OpenROAD, OpenSTA, KLayout, Verilator and Icarus Verilog as installed, and the ASAP7 platform of OpenROAD-flow-scripts read in place from `$FLOW_HOME/platforms/asap7`. Build output goes to `build/`.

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
