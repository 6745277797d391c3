#!/usr/bin/env python3
"""Usage: scripts/reset_xcheck.py [--rtl DIR] [--netlist synth|final|none] [--build DIR] [--out DIR]"""

import argparse
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

ROOT = scan_shift.ROOT
CHANNELS = 8
CLOCK_NS = 1.0
RING_CLOCK_NS = 10.0
RESET_RING_CYCLES = 4
RUN_NS = 400

TOP_OUTPUTS = ["exp_ready", "trace_valid", "status_enabled", "status_rebuild", "status_backpressure",
               "status_log_full", "status_dropped", "ring_out_valid"]
CHANNEL_OUTPUTS = ["exp_ready", "trace_valid", "reg_read_valid", "status_enabled", "status_rebuild",
                   "status_backpressure", "status_log_full", "status_dropped"]


def probes():
    names = [f"dut.{port}" for port in TOP_OUTPUTS]
    names += [f"dut.u_channel_{p}.{port}" for p in range(CHANNELS) for port in CHANNEL_OUTPUTS]
    return names


def write_bench(path):
    release = RESET_RING_CYCLES * RING_CLOCK_NS
    lines = ["`timescale 1ns/1ps", "module xcheck_bench;",
             "  logic clk = 1'b0;", "  logic ring_clk = 1'b0;",
             "  logic rst_n = 1'b0;", "  logic ring_rst_n = 1'b0;",
             "  integer unknown = 0;", "  integer samples = 0;", "",
             f"  always #{CLOCK_NS / 2} clk = ~clk;",
             "",
             "  // the ring clock starts off the core edges, as an asynchronous clock would",
             "  initial begin",
             "    #0.37;",
             f"    forever #{RING_CLOCK_NS / 2} ring_clk = ~ring_clk;",
             "  end",
             "",
             "  scb_top dut (",
             "    .clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n),",
             "    .obs_valid('0), .obs_header('0), .obs_beat('0),",
             "    .exp_valid('0), .exp_header('0), .exp_signature('0),",
             "    .trace_ready(1'b0), .ring_in_valid(1'b0), .ring_in_data('0),",
             "    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0),",
             "    .exp_ready(), .trace_valid(), .trace_data(), .status_enabled(), .status_rebuild(),",
             "    .status_backpressure(), .status_log_full(), .status_dropped(),",
             "    .ring_out_valid(), .ring_out_data(), .scan_out()",
             "  );",
             "",
             "  initial begin",
             f"    #{release} rst_n = 1'b1;",
             "    ring_rst_n = 1'b1;",
             "  end",
             "",
             "  // sample from the last core cycle of reset onwards, mid-cycle",
             "  always @(negedge clk) begin",
             f"    if ($realtime >= {release - CLOCK_NS}) begin",
             "      samples = samples + 1;"]
    for name in probes():
        lines += [f"      if ($isunknown({name})) begin",
                  "        unknown = unknown + 1;",
                  f"        if (unknown <= 20) $display(\"X %0t {name} = %b\", $time, {name});",
                  "      end"]
    lines += ["    end",
              "  end",
              "",
              "  initial begin",
              f"    #{RUN_NS};",
              f"    $display(\"RESULT samples=%0d unknown=%0d probes={len(probes())}\", samples, unknown);",
              "    $finish;",
              "  end",
              "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(label, work, files):
    os.makedirs(work, exist_ok=True)
    write_bench(os.path.join(work, "bench.sv"))
    with open(os.path.join(work, "compile.log"), "w") as log:
        status = subprocess.run(["iverilog", "-g2012", "-o", "bench.vvp", "-s", "xcheck_bench"] + files + ["bench.sv"],
                                cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"FAIL reset {label}: iverilog failed, see {os.path.relpath(work, ROOT)}/compile.log")
        return False
    result = subprocess.run(["vvp", "-n", "bench.vvp"], cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, "simulation.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    summary = [line for line in lines if line.startswith("RESULT")]
    if result.returncode != 0 or not summary:
        print(f"FAIL reset {label}: the simulation did not finish")
        return False
    fields = dict(item.split("=") for item in summary[-1].split()[1:])
    for line in [line for line in lines if line.startswith("X ")][:10]:
        print(f"  {line}")
    unknown = int(fields["unknown"])
    verdict = unknown == 0 and int(fields["samples"]) > 0
    print(f"{'PASS' if verdict else 'FAIL'} reset {label}: {fields['probes']} control outputs, "
          f"{fields['samples']} core cycles from the last reset cycle, {unknown} unknown samples")
    return verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder that holds the RTL")
    parser.add_argument("--netlist", choices=["synth", "final", "none"], default="final",
                        help="final falls back to the synthesized netlists until 6_final exists")
    parser.add_argument("--build", default=scan_shift.BUILD, help="folder that holds the levels' builds")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/reset"))
    args = parser.parse_args()
    scan_shift.BUILD = os.path.abspath(args.build)
    work = os.path.abspath(args.out)
    design = json.load(open(os.path.join(ROOT, "designs/scb_top.json")))
    rtl = [os.path.join(os.path.abspath(args.rtl), os.path.relpath(f, "rtl")) for f in design["files"]]
    verdicts = []

    # rtl
    gates = os.path.join(work, "clock_gates.v")
    os.makedirs(work, exist_ok=True)
    with open(gates, "w") as handle:
        handle.write(scan_shift.kit_clock_gates({"ICGx1_ASAP7_75t_R"}))
    verdicts.append(run("rtl", os.path.join(work, "rtl"), [gates, scan_shift.SRAM_MODEL] + rtl))

    # netlist
    if args.netlist != "none":
        stage = "1_synth"
        if args.netlist == "final" and all(scan_shift.current_stages(level, "6_final.v")
                                           or scan_shift.current_stages(level, "6_final.odb")
                                           for level in ("scb_channel", "scb_top")):
            stage = "6_final"
        netlists = []
        try:
            cells = scan_shift.build_cells(work)
            for level in ("scb_channel", "scb_top"):
                path = os.path.join(scan_shift.BUILD, level, f"{stage}.v")
                if stage == "6_final" and not scan_shift.current_stages(level, "6_final.v"):
                    path = os.path.join(work, "netlists", f"{level}_{stage}.v")
                    os.makedirs(os.path.dirname(path), exist_ok=True)
                    scan_shift.write_netlist(os.path.join(scan_shift.BUILD, level, "6_final.odb"), path)
                if not os.path.exists(path):
                    raise LookupError(f"{os.path.relpath(path, ROOT)} is missing")
                netlists.append(path)
            modules = [module for path in netlists for module in scan_shift.parse_netlist(path).values()]
            models = scan_shift.leaf_models(work, scan_shift.masters_of(modules), cells)
            verdicts.append(run(f"{stage} netlist", os.path.join(work, stage),
                                [cells, models, scan_shift.SRAM_MODEL] + netlists))
        except (LookupError, RuntimeError) as error:
            print(f"FAIL reset {stage} netlist: {error}")
            verdicts.append(False)
    return 0 if all(verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
