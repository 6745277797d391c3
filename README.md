# Chalcedony-SCB

Chalcedony-SCB is an eight-channel out-of-order transaction scoreboard for an emulation-acceleration chip, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Each channel holds the transactions that the hardware reference model expects, matches every response that a bus monitor observes against the oldest expected transaction with the same key, checks its CRC-32 data signature, response and length, and logs every mismatch, unmatched response and timeout to a 128-bit trace export. The channel (`scb_channel`, four hash banks of two 128x64 SRAMs each and a two-SRAM trace log) is hardened once and placed eight times in the top level (`scb_top`), which adds the port registers, the trace merge, the register ring node and the timestamp.

![scb_top placed](runs/scb_top_3_place.png)

## Status

STATUS_PLACEHOLDER

## Targets and results

TARGETS_PLACEHOLDER

## Use

| command | what it does |
|---|---|
| `make ci` | the continuous-integration checks (`.ci/run` calls it): function checks of both levels, the channel through placement with the floorplan check and `signoff run --early`, and the top's early check |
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
