#!/usr/bin/env python3
"""Usage: scripts/scan_shift.py [--level LEVEL] [--netlist LEVEL=FILE] [--build DIR] [--out DIR]"""

import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")
LEVELS = {"scb_channel": 8, "scb_top": 4}
CHANNELS = 8
SPREAD_PCT = 10.0
EXTRA_CYCLES = 128
SEED = 7

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LIB_FILES = [
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
]
SRAM_MODEL = os.path.join(ROOT, "tb/fakeregfile_128x64.sv")
KIT_SEQUENTIAL = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
GATE_PINS = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "supply0", "supply1", "tri"}


def fail(message):
    print(f"FAIL {message}")
    return 1


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.loads = {}
        self.feeds = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def parse_reference(tokens, position, module):
    """One net expression from tokens[position]: returns (bits MSB first, next position)."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_reference(tokens, position, module)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        base = token.split("'")[1][0].lower()
        width = int(token.split("'")[0])
        digits = token.split("'")[1][1:].replace("_", "")
        value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
        return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)], position + 1
    name = token
    if position + 1 < len(tokens) and tokens[position + 1] == "[":
        first = int(tokens[position + 2])
        if tokens[position + 3] == ":":
            last = int(tokens[position + 4])
            step = -1 if first >= last else 1
            return [f"{name}[{i}]" for i in range(first, last + step, step)], position + 6
        return [f"{name}[{first}]"], position + 4
    return module.bits(name), position + 1


def parse_netlist(path):
    modules = {}
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        if token == "endmodule":
            module = None
            position += 1
            continue
        end = position
        while tokens[end] != ";":
            end += 1
        statement = tokens[position:end]
        position = end + 1
        if token in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            span = None
            if rest and rest[0] == "[":
                span = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                if span:
                    module.ranges[name] = span
                if token != "wire":
                    module.ports[name] = token
        elif token == "assign":
            split = statement.index("=")
            left, _ = parse_reference(statement, 1, module)
            right, _ = parse_reference(statement, split + 1, module)
            module.assigns += list(zip(left, right))
        elif module is not None and token not in KEYWORDS:
            master, name = statement[0], statement[1]
            pins = {}
            index = 3
            while index < len(statement) and statement[index] == ".":
                pin = statement[index + 1]
                if statement[index + 3] == ")":
                    bits = []
                    index += 4
                else:
                    bits, index = parse_reference(statement, index + 3, module)
                    index += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if index < len(statement) and statement[index] == ",":
                    index += 1
            module.instances.append(Instance(master, name, pins))
    return modules


def cell_directions(paths):
    """Pin directions of every leaf model, from port declarations."""
    directions = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"module\s+(\S+?)\s*\((.*?)\);(.*?)endmodule", text, re.S):
            name, header, body = match.groups()
            pins = {}
            for direction, span, port in re.findall(
                    r"\b(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(\[\s*\d+\s*:\s*\d+\s*\]\s*)?(\w+)", header + ";" + body):
                if span:
                    msb, lsb = (int(v) for v in re.findall(r"\d+", span))
                    for i in range(min(msb, lsb), max(msb, lsb) + 1):
                        pins[f"{port}[{i}]"] = direction
                pins[port] = direction
            directions[name] = pins
    return directions


def connect(module, directions):
    module.loads = {}
    module.feeds = {}
    for left, right in module.assigns:
        module.feeds.setdefault(right, []).append(left)
    for instance in module.instances:
        pins = directions.get(instance.master) or (GATE_PINS if instance.master.startswith("ICG") else {})
        for pin, net in instance.pins.items():
            if (pins.get(pin) or pins.get(pin.split("[")[0])) != "output":
                module.loads.setdefault(net, []).append((instance, pin))


def kind(master):
    if re.match(r"(SDF|DFF)", master):
        return "flop"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    if re.match(r"(BUF|HB)", master):
        return "buffer"
    return "other"


def follow(module, start, blocks):
    """Scan endpoints reachable from a net through buffers, inverters and assigns."""
    found = []
    stack = [(start, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            found.append(("port", net, inversions))
        for left in module.feeds.get(net, []):
            stack.append((left, inversions))
        for instance, pin in module.loads.get(net, []):
            category = kind(instance.master)
            if category == "flop" and pin == "SI":
                found.append(("flop", instance, inversions))
            elif category in ("buffer", "inverter") and pin == "A":
                stack.append((instance.pins["Y"], inversions + (category == "inverter")))
            elif instance.master in blocks and pin.startswith("scan_in["):
                found.append(("block", (instance, int(pin[8:-1])), inversions))
    return found


def describe(item):
    category, target, _ = item
    if category == "port":
        return target
    if category == "flop":
        return target.name
    return f"{target[0].name}/scan_in[{target[1]}]"


def trace(module, chains, blocks=None):
    """Walk each chain from scan_in[i]; blocks maps a hardened master to its own traced chains."""
    blocks = blocks or {}
    results = []
    on_chain = set()
    for index in range(chains):
        net = f"scan_in[{index}]"
        flops = 0
        inversions = 0
        end = None
        error = None
        while True:
            found = follow(module, net, blocks)
            if len(found) != 1:
                where = "a fork to " + ", ".join(describe(item) for item in found[:4]) if found else "no scan connection"
                error = f"after {flops} flops, net {net} reaches {where}"
                break
            category, target, steps = found[0]
            inversions += steps
            if category == "port":
                end = target
                break
            if category == "flop":
                if target.name in on_chain:
                    error = f"flop {target.name} is reached twice"
                    break
                on_chain.add(target.name)
                flops += 1
                output = "QN" if "QN" in target.pins else "Q"
                inversions += output == "QN"
                net = target.pins.get(output)
                continue
            instance, sub_index = target
            inner = blocks[instance.master][sub_index]
            if inner["error"]:
                error = f"{instance.name} chain {sub_index} is broken"
                break
            flops += inner["length"]
            inversions += inner["inversions"]
            net = instance.pins.get(f"scan_out[{sub_index}]")
        if end is not None and end != f"scan_out[{index}]":
            error = f"ends at {end}"
        results.append({"chain": index, "scan_in": f"scan_in[{index}]", "scan_out": end,
                        "length": flops, "inversions": inversions, "error": error})
    total = sum(1 for instance in module.instances if kind(instance.master) == "flop")
    return results, total - len(on_chain)


def build_cells(work):
    """Functional models of the kit's cells, from Liberty, into work/cells.v."""
    os.makedirs(work, exist_ok=True)
    target = os.path.join(work, "cells.v")
    libs = [os.path.join(LIB_DIR, name.format(vt=vt)) for vt in ("LVT", "RVT", "SLVT") for name in LIB_FILES]
    if os.path.exists(target) and all(os.path.getmtime(target) > os.path.getmtime(lib) for lib in libs):
        return target
    script = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {lib};" for lib in libs)
    result = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {target}.new"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("yosys could not model the Liberty cells: " + result.stderr[-400:])
    os.replace(target + ".new", target)
    return target


def write_netlist(odb, target):
    script = target + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_verilog {target}.new\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(target + ".new"):
        raise RuntimeError(f"openroad could not write a netlist from {odb}")
    os.replace(target + ".new", target)


def stage_key(path):
    match = re.match(r"(\d+)_", os.path.basename(path))
    return (int(match.group(1)), os.path.getmtime(path))


def current_stages(level, pattern):
    """Stage files of a level that are no older than any earlier stage's database, latest stage first.

    A database left from an earlier run of the flow is older than the stage that was rebuilt
    under it, and is skipped. The synthesized netlist is left out of the comparison, because
    make rewrites it without rerunning the floorplan when its content is unchanged."""
    build = os.path.join(BUILD, level)
    every = glob.glob(os.path.join(build, "[0-9]_*.odb"))
    found = []
    for path in glob.glob(os.path.join(build, pattern)):
        number, stamp = stage_key(path)
        if all(stamp >= os.path.getmtime(other) for other in every if stage_key(other)[0] < number):
            found.append(path)
    return sorted(found, key=stage_key, reverse=True)


def candidates(level):
    """Netlists of a level, latest stage first: 6_final.v, then every stage database."""
    found = []
    for path in current_stages(level, "6_final.v"):
        odb = os.path.join(os.path.dirname(path), "6_final.odb")
        if not os.path.exists(odb) or os.path.getmtime(path) >= os.path.getmtime(odb):
            found.append(("6_final.v", path, None))
    for odb in current_stages(level, "[0-9]_*.odb"):
        found.append((os.path.basename(odb), None, odb))
    return found


def load_level(level, work, directions, override=None, blocks=None):
    """The latest netlist of a level with stitched chains, parsed, connected and traced."""
    chains = LEVELS[level]
    tried = []
    options = [(os.path.basename(override), override, None)] if override else candidates(level)
    for stage, netlist, odb in options:
        if odb:
            netlist = os.path.join(work, "netlists", f"{level}_{stage[:-4]}.v")
            os.makedirs(os.path.dirname(netlist), exist_ok=True)
            if not os.path.exists(netlist) or os.path.getmtime(netlist) < os.path.getmtime(odb):
                write_netlist(odb, netlist)
        modules = parse_netlist(netlist)
        if level not in modules:
            tried.append(f"{stage[:-4] if odb else stage} (no module {level})")
            continue
        module = modules[level]
        connect(module, directions)
        results, off_chain = trace(module, chains, blocks)
        own = [r for r in results if r["length"] > 0 or r["scan_out"]]
        if own or override:
            return {"stage": stage, "netlist": netlist, "module": module, "chains": results,
                    "off_chain": off_chain}
        tried.append(stage[:-4] if odb else stage)
    raise LookupError(f"{level}: no stage has stitched chains ({', '.join(tried) or 'no stage files'})")


def kit_clock_gates(names):
    """The kit's own clock gate models, with the latch primitive that they use.

    Yosys leaves clock gates out of its Liberty models. The kit ships them in RVT
    only, so another flavour is the RVT text renamed."""
    text = open(KIT_SEQUENTIAL).read()
    parts = [re.search(r"primitive altos_latch \(.*?endprimitive", text, re.S).group(0)]
    for name in sorted(names):
        source = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", name)
        match = re.search(rf"module {source} \(.*?endmodule", text, re.S)
        if not match:
            raise LookupError(f"no kit model for {name}")
        parts.append(match.group(0).replace(source, name, 1))
    return "`timescale 1ns/10ps\n" + "\n\n".join(parts) + "\n"


def masters_of(modules):
    """Every master used, and whether any of its instances has a pin connected."""
    masters = {}
    for module in modules:
        for instance in module.instances:
            masters[instance.master] = masters.get(instance.master, False) or bool(instance.pins)
    return masters


def block_directions(module):
    return {bit: direction for port, direction in module.ports.items() for bit in module.bits(port)}


def leaf_models(work, masters, cells):
    """The clock gate models, and empty stubs for physical cells with no pins."""
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", open(cells).read(), re.M))
    defined |= {"fakeregfile_128x64"} | set(LEVELS)
    extra = []
    gates = set()
    for master, has_pins in masters.items():
        if master in defined:
            continue
        if master.startswith("ICG"):
            gates.add(master)
        elif not has_pins:
            extra.append(f"module {master}; endmodule\n")
        else:
            raise LookupError(f"no simulation model for {master}")
    path = os.path.join(work, "leaf_models.v")
    with open(path, "w") as handle:
        handle.write(kit_clock_gates(gates) + "".join(extra))
    return path


def write_bench(path, module, cycles):
    width = len(module.bits("scan_in"))
    lines = ["`timescale 1ns/1ps", "module scan_bench;", "  reg clk = 1'b0;",
             f"  reg [{width - 1}:0] scan_in_bits;", f"  wire [{width - 1}:0] scan_out_bits;",
             f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];", "  integer cycle;", "  integer file;", ""]
    held = {"clk": "clk", "scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "ring_rst_n": "1'b1",
            "scan_in": "scan_in_bits", "scan_out": "scan_out_bits"}
    connections = []
    for port, direction in module.ports.items():
        if port in held:
            connections.append(f"    .{port}({held[port]})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
    lines.append(f"  {module.name} dut (\n" + ",\n".join(connections) + "\n  );")
    lines += ["",
              "  initial begin",
              '    $readmemb("pattern.txt", pattern);',
              '    file = $fopen("scan_out.txt", "w");',
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in_bits = pattern[cycle];",
              "      #4 $fdisplay(file, \"%b\", scan_out_bits);",
              "      #1 clk = 1'b1;",
              "      #5 clk = 1'b0;",
              "    end",
              "    $fclose(file);",
              "    $finish;",
              "  end",
              "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return width


def latency(sent, seen):
    """Smallest shift delay and polarity under which every bit seen equals one sent."""
    cycles = len(sent)
    for delay in range(cycles - 64):
        for invert in (0, 1):
            if all(seen[k + delay] == str(int(sent[k]) ^ invert) for k in range(cycles - delay)):
                return delay, invert
    return None, None


def simulate(level, work, files, module, chains):
    run_dir = os.path.join(work, level)
    os.makedirs(run_dir, exist_ok=True)
    known = [c["length"] for c in chains if not c["error"]]
    cycles = (max(known) if known else 0) + EXTRA_CYCLES
    width = write_bench(os.path.join(run_dir, "bench.sv"), module, cycles)

    generator = random.Random(SEED)
    sent = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    with open(os.path.join(run_dir, "pattern.txt"), "w") as handle:
        for row in sent:
            handle.write("".join(str(b) for b in reversed(row)) + "\n")

    compile_log = os.path.join(run_dir, "compile.log")
    with open(compile_log, "w") as log:
        status = subprocess.run(["iverilog", "-g2012", "-o", "bench.vvp", "-s", "scan_bench"] + files + ["bench.sv"],
                                cwd=run_dir, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise RuntimeError(f"iverilog failed, see {compile_log}")
    with open(os.path.join(run_dir, "simulation.log"), "w") as log:
        status = subprocess.run(["vvp", "-n", "bench.vvp", "+sram_free_clocks"], cwd=run_dir, stdout=log, stderr=subprocess.STDOUT).returncode
    rows = [line.strip() for line in open(os.path.join(run_dir, "scan_out.txt")) if line.strip()]
    if status != 0 or len(rows) != cycles:
        raise RuntimeError(f"simulation stopped after {len(rows)} of {cycles} cycles")

    for chain in chains:
        index = chain["chain"]
        bits_in = [row[index] for row in sent]
        bits_out = [row[width - 1 - index] for row in rows]
        chain["latency"], chain["inverted"] = latency(bits_in, bits_out)


def report(level, loaded, chains):
    print(f"{level}: {loaded['stage']} ({os.path.relpath(loaded['netlist'], ROOT)})")
    print(f"  {'chain':>5} {'in':>12} {'out':>13} {'length':>7} {'inversions':>10} {'latency':>8} {'polarity':>9}  result")
    failed = 0
    for chain in chains:
        expected = chain["length"]
        parity = chain["inversions"] % 2
        problem = chain["error"]
        if not problem and chain.get("latency") is None:
            problem = "pattern not seen at scan_out"
        elif not problem and chain["latency"] != expected:
            problem = f"pattern seen after {chain['latency']} cycles, not {expected}"
        elif not problem and chain["inverted"] != parity:
            problem = "polarity differs from the netlist's inversions"
        failed += bool(problem)
        polarity = "-" if chain.get("inverted") is None else ("inverted" if chain["inverted"] else "true")
        print(f"  {chain['chain']:>5} {chain['scan_in']:>12} {str(chain['scan_out']):>13} {expected:>7}"
              f" {chain['inversions']:>10} {str(chain.get('latency', '-')):>8} {polarity:>9}  "
              f"{'FAIL ' + problem if problem else 'ok'}")
    return failed


def spread(lengths):
    return 100.0 * (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 100.0


def main():
    global BUILD
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=list(LEVELS), action="append")
    parser.add_argument("--netlist", action="append", default=[], help="LEVEL=FILE in place of the latest stage")
    parser.add_argument("--build", default=BUILD, help="folder that holds the levels' builds")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/scan"))
    args = parser.parse_args()
    BUILD = os.path.abspath(args.build)
    levels = args.level or list(LEVELS)
    overrides = {level: os.path.abspath(path) for level, path in (item.split("=", 1) for item in args.netlist)}
    work = os.path.abspath(args.out)

    try:
        cells = build_cells(work)
    except RuntimeError as error:
        return fail(f"scan: {error}")
    directions = cell_directions([cells, SRAM_MODEL])

    failures = 0
    summary = {}
    channel = None
    for level in ["scb_channel", "scb_top"]:
        if level not in levels and not (level == "scb_channel" and "scb_top" in levels):
            continue
        blocks = None
        if level == "scb_top":
            if channel is None:
                failures += 1
                print("FAIL scan scb_top: needs a stitched scb_channel netlist")
                continue
            directions["scb_channel"] = block_directions(channel["module"])
            blocks = {"scb_channel": channel["chains"]}
        try:
            loaded = load_level(level, work, directions, overrides.get(level), blocks)
        except (LookupError, RuntimeError) as error:
            failures += 1
            print(f"FAIL scan {error}")
            continue
        if level == "scb_channel":
            channel = loaded
            if level not in levels:
                continue

        module = loaded["module"]
        chains = loaded["chains"]
        if level == "scb_top":
            chains, _ = trace(module, 4 + CHANNELS * LEVELS["scb_channel"], blocks)
        modules = [module]
        netlists = [loaded["netlist"]]
        if level == "scb_top":
            modules.append(channel["module"])
            netlists.insert(0, channel["netlist"])
        try:
            models = leaf_models(work, masters_of(modules), cells)
            simulate(level, work, [cells, models, SRAM_MODEL] + netlists, module, chains)
        except (LookupError, RuntimeError) as error:
            failures += 1
            print(f"FAIL scan {level}: {error}")
            continue

        failed = report(level, loaded, chains)
        own = chains[:LEVELS[level]]
        lengths = [c["length"] for c in own if not c["error"]]
        count_ok = len(lengths) == LEVELS[level]
        spread_pct = spread(lengths)
        print(f"  own chains: {len(lengths)} of {LEVELS[level]}, lengths {min(lengths, default=0)} to "
              f"{max(lengths, default=0)}, spread {spread_pct:.1f}% (limit {SPREAD_PCT:.0f}%),"
              f" flops off every chain: {loaded['off_chain']}")
        verdict = not failed and count_ok and spread_pct <= SPREAD_PCT and loaded["off_chain"] == 0
        print(f"{'PASS' if verdict else 'FAIL'} scan {level}: {len(chains)} chains shifted on {loaded['stage']}")
        failures += not verdict
        summary[level] = {"stage": loaded["stage"], "netlist": loaded["netlist"], "off_chain": loaded["off_chain"],
                          "chains": chains, "pass": verdict}

    with open(os.path.join(work, "result.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
