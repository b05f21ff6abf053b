#!/usr/bin/env python3
# Power breakdown of the signed-off design

import argparse
import collections
import csv
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram")
SRAM_CORNER = "typ_1p20V_25C"
BENCH_TOP = "sextans_ssb_tb"
DUT = f"{BENCH_TOP}.dut"
DOMAIN_CLOCKS = {"core_clk": "core_clock", "pkt_clk": "pkt_clock", "rx_clk": "rx_clock", "ts_clk": "ts_clock"}
STRETCHES = ["setup", "accumulation", "detect", "tail"]
SRAM_STATES = ["read", "write", "enabled_idle", "clock_only_write_low", "clock_only_write_high"]
SRAM_PINS = {"read": (1, 0, 1), "write": (1, 1, 0), "enabled_idle": (1, 0, 0),
             "clock_only_write_low": (0, 0, 1), "clock_only_write_high": (0, 1, 0)}
KINDS = ["clock_buffer", "clock_buffer_gated", "clock_gate", "clock_mux", "flop_clock", "flop_data", "logic",
         "data_buffer", "sram_read", "sram_write", "sram_enabled_idle", "sram_clock_only", "tie_fill_other"]
KIND_TITLES = {"clock_buffer": "clock tree, ungated", "clock_buffer_gated": "clock tree below gates",
               "clock_gate": "clock gates", "clock_mux": "clock muxes", "flop_clock": "flop clock pins",
               "flop_data": "flop data", "logic": "logic", "data_buffer": "data buffers", "sram_read": "SRAM read",
               "sram_write": "SRAM write", "sram_enabled_idle": "SRAM enabled idle",
               "sram_clock_only": "SRAM clock only", "tie_fill_other": "tie, fill, other"}
NETLIST_KINDS = {"clock_buffer", "clock_buffer_gated", "clock_gate", "clock_mux", "flop", "sram", "data_buffer", "logic",
                 "tie_fill_other"}


class BreakdownError(Exception):
    pass


def say(text):
    print(f"power_breakdown: {text}", flush=True)


def read_tsv(path, required):
    if not os.path.isfile(path):
        raise BreakdownError(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [name for name in required if name not in (reader.fieldnames or [])]
        if missing:
            raise BreakdownError(f"{path} lacks the columns {', '.join(missing)}")
        return list(reader)


def read_netlist(path):
    rows = read_tsv(path, ["instance", "cell", "unit", "kind", "domain", "source", "parent", "gate"])
    netlist = {}
    for row in rows:
        if row["kind"] not in NETLIST_KINDS:
            raise BreakdownError(f"{row['instance']} has the unknown class {row['kind']}")
        netlist[row["instance"]] = row
    return netlist


def read_loads(path):
    loads = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            loads[fields[0]] = fields[1:]
    return loads


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise BreakdownError(f"{path} holds no pin activity")
    return activity


def group_name(instance):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
    return re.sub(r"(\[\d+\])+$", "", name)


def bit_reference(instance):
    return DUT + "." + re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def flop_groups(netlist):
    groups = collections.OrderedDict()
    for name in sorted(instance for instance, row in netlist.items() if row["kind"] == "flop"):
        groups.setdefault(group_name(name), []).append(name)
    return groups


# Design files

def design_files(design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    folder = os.path.dirname(os.path.abspath(design_path))

    # Paths count from the repository; a copy of the design file elsewhere finds them under its own folder
    def resolve(path):
        if os.path.exists(path):
            return os.path.abspath(path)
        parts = path.split("/")
        for first in range(1, len(parts)):
            candidate = os.path.join(folder, *parts[first:])
            if os.path.exists(candidate):
                return candidate
        raise BreakdownError(f"{path} of {design_path} is missing")

    bench = design["bench"]
    files = [resolve(path) for path in design["files"]] + [resolve(path) for path in bench["files"]]
    includes = [resolve(path) for path in bench.get("inc", [])]
    plusargs = [arguments for arguments in bench["plusargs"] if arguments.split()[0] == "+test=workload"]
    if not plusargs:
        raise BreakdownError(f"{design_path} has no workload run in its bench")
    return files, includes, plusargs[0].split(), bench.get("data", [])


# Monitor bound into the bench

CELL_MODELS = """module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latched;
  always_latch
    if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_mux2_2 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule
"""


def monitor_source(groups, netlist, srams, whole=frozenset()):
    lines = ["// Register activity monitor", "", "module power_register_monitor;",
             f"  localparam int GROUPS = {len(groups)};", f"  localparam int SRAMS = {len(srams)};",
             "  longint unsigned edges [4][4];", "  longint unsigned changes [GROUPS][4];",
             "  longint unsigned toggles [GROUPS][4];", "  longint unsigned sram_cycles [SRAMS][4][5];",
             "  int unsigned passes = 0;", "  bit samples_seen = 1'b0;", "  bit pass_seen = 1'b0;",
             "  bit pass_done = 1'b0;", "  int stretch;", ""]

    # Stretch boundaries
    lines += ["  // Track the stretch from the first sample and the correlator's detect pass",
              f"  always @(posedge {DUT}.core_clock) begin",
              f"    if ({DUT}.sample_valid) samples_seen <= 1'b1;",
              f"    if ({DUT}.u_correlator.pass_running && !pass_seen) begin",
              "      pass_seen <= 1'b1;", "      passes <= passes + 1;", "    end",
              f"    if (pass_seen && !{DUT}.u_correlator.pass_running) pass_done <= 1'b1;",
              "  end",
              "  assign stretch = pass_done ? 3 : pass_seen ? 2 : samples_seen ? 1 : 0;", ""]

    # Register groups, one block per domain
    by_domain = collections.OrderedDict((domain, []) for domain in DOMAIN_CLOCKS)
    for index, (group, members) in enumerate(groups.items()):
        domains = {netlist[member]["domain"] for member in members}
        if len(domains) != 1 or next(iter(domains)) not in DOMAIN_CLOCKS:
            raise BreakdownError(f"register group {group} spans the domains {sorted(domains)}")
        by_domain[next(iter(domains))].append(index)
        if group in whole:
            # Synthesis recoded this register (a state machine), so its flops are no bits of the RTL signal
            lines += [f"  logic [63:0] value_{index}, last_{index};",
                      f"  assign value_{index} = {DUT}.{group};"]
        else:
            bits = ", ".join(bit_reference(member) for member in reversed(members))
            lines += [f"  logic [{len(members) - 1}:0] value_{index}, last_{index};",
                      f"  assign value_{index} = {{{bits}}};"]
    lines.append("")
    for number, (domain, indices) in enumerate(by_domain.items()):
        lines += [f"  // Count {domain} edges and loads", f"  always @(posedge {DUT}.{DOMAIN_CLOCKS[domain]}) begin",
                  f"    edges[{number}][stretch] <= edges[{number}][stretch] + 1;"]
        for index in indices:
            lines += [f"    if (value_{index} != last_{index}) changes[{index}][stretch] <= changes[{index}][stretch] + 1;",
                      f"    toggles[{index}][stretch] <= toggles[{index}][stretch] + $countones(value_{index} ^ last_{index});",
                      f"    last_{index} <= value_{index};"]
        lines += ["  end", ""]

    # SRAM states on each SRAM's own clock
    for index, sram in enumerate(srams):
        wrapper = DUT + "." + sram.rsplit(".", 1)[0]
        lines += [f"  // Count the states of {sram}", f"  always @(posedge {wrapper}.clk) begin",
                  f"    if ({wrapper}.memory_enable && !{wrapper}.write)",
                  f"      sram_cycles[{index}][stretch][0] <= sram_cycles[{index}][stretch][0] + 1;",
                  f"    else if ({wrapper}.memory_enable)",
                  f"      sram_cycles[{index}][stretch][1] <= sram_cycles[{index}][stretch][1] + 1;",
                  f"    else if (!{wrapper}.write)",
                  f"      sram_cycles[{index}][stretch][3] <= sram_cycles[{index}][stretch][3] + 1;",
                  "    else",
                  f"      sram_cycles[{index}][stretch][4] <= sram_cycles[{index}][stretch][4] + 1;",
                  "  end", ""]

    # Counts at the end of the run
    lines += ["  // Write the counts at the end of the run", "  final begin", "    string path;", "    int file;",
              '    if (!$value$plusargs("power_counts=%s", path)) path = "power_counts.tsv";',
              '    file = $fopen(path, "w");', '    $fwrite(file, "passes\\t%0d\\n", passes);', '    $fwrite(file, "time_ns\\t%0.3f\\n", $realtime);',
              "    for (int d = 0; d < 4; d++)", "      for (int s = 0; s < 4; s++)",
              '        $fwrite(file, "edges\\t%0d\\t%0d\\t%0d\\n", d, s, edges[d][s]);',
              "    for (int g = 0; g < GROUPS; g++)", "      for (int s = 0; s < 4; s++)",
              '        $fwrite(file, "group\\t%0d\\t%0d\\t%0d\\t%0d\\n", g, s, changes[g][s], toggles[g][s]);',
              "    for (int m = 0; m < SRAMS; m++)", "      for (int s = 0; s < 4; s++)", "        for (int k = 0; k < 5; k++)",
              '          $fwrite(file, "sram\\t%0d\\t%0d\\t%0d\\t%0d\\n", m, s, k, sram_cycles[m][s][k]);',
              "    $fclose(file);", "  end", "endmodule", "",
              f"bind {BENCH_TOP} power_register_monitor power_monitor();", ""]
    return "\n".join(lines)


def run(command, log, cwd=None):
    say(f"running {' '.join(command[:2])} ... (log {log})")
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-20:]
        raise BreakdownError(f"{command[0]} exited with {result.returncode}:\n  " + "\n  ".join(tail))
    return time.time() - start


def simulate(args):
    netlist = read_netlist(args.netlist)
    groups = flop_groups(netlist)
    srams = sorted(name for name, row in netlist.items() if row["kind"] == "sram")
    files, includes, plusargs, data = design_files(args.design)
    os.makedirs(args.work, exist_ok=True)
    say(f"{len(groups)} register groups of {sum(len(m) for m in groups.values())} flops, {len(srams)} SRAMs")

    # Generated sources
    monitor = os.path.join(args.work, "power_register_monitor.sv")
    with open(monitor, "w") as handle:
        handle.write(monitor_source(groups, netlist, srams))
    cells = os.path.join(args.work, "cells.v")
    with open(cells, "w") as handle:
        handle.write(CELL_MODELS)
    masters = sorted({netlist[name]["cell"] for name in srams})
    models = [os.path.join(SRAM_DIR, "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    models += [os.path.join(SRAM_DIR, "verilog", f"{master}.v") for master in masters]
    for path in models:
        if not os.path.isfile(path):
            raise BreakdownError(f"SRAM model {path} is missing")

    # Find the registers whose flop names fall outside the RTL signal, then take those signals whole
    objects = os.path.join(args.work, "obj")
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "--top-module", BENCH_TOP]
    sources = [f"-I{path}" for path in includes] + files + [monitor, cells] + models
    lint_log = os.path.join(args.work, "lint.log")
    run(command + ["--lint-only", "-Wwarn-SELRANGE"] + sources, lint_log)
    with open(monitor) as handle:
        source_lines = handle.read().splitlines()
    names = list(groups)
    whole = set()
    with open(lint_log) as handle:
        for line in handle:
            match = re.search(r"%Warning-SELRANGE: " + re.escape(monitor) + r":(\d+):", line)
            if match:
                assign = re.match(r"\s*assign value_(\d+) =", source_lines[int(match.group(1)) - 1])
                if not assign:
                    raise BreakdownError(f"out-of-range selection outside the register values: {line.strip()}")
                whole.add(names[int(assign.group(1))])
    say(f"{len(whole)} registers recoded by synthesis, counted as whole RTL signals: {', '.join(sorted(whole))}")
    with open(monitor, "w") as handle:
        handle.write(monitor_source(groups, netlist, srams, whole))
    with open(os.path.join(args.work, "groups.tsv"), "w") as handle:
        handle.write("index\tgroup\tbits\treference\n")
        for index, (group, members) in enumerate(groups.items()):
            handle.write(f"{index}\t{group}\t{len(members)}\t{'whole' if group in whole else 'bits'}\n")
    with open(os.path.join(args.work, "srams.tsv"), "w") as handle:
        handle.write("index\tinstance\n")
        for index, sram in enumerate(srams):
            handle.write(f"{index}\t{sram}\n")

    # Build and run the workload
    build_log = os.path.join(args.work, "build.log")
    seconds = run(command + ["--binary", "-j", str(args.jobs), "--threads", "1", "--Mdir", objects, "-o", "bench",
                             "-CFLAGS", "-O1"] + sources, build_log)
    say(f"built in {seconds:.0f} s")
    with open(build_log) as handle:
        complaints = [line.strip() for line in handle if "%Warning" in line and monitor in line]
    if complaints:
        raise BreakdownError(f"{len(complaints)} warnings on the monitor, first: {complaints[0]}")
    for folder in data:
        if not os.path.isdir(folder):
            raise BreakdownError(f"bench data {folder} is missing; run from the repository")
    counts = os.path.abspath(os.path.join(args.work, "power_counts.tsv"))
    if os.path.exists(counts):
        os.remove(counts)
    log = os.path.join(args.work, "run.log")
    seconds = run([os.path.join(objects, "bench")] + plusargs + [f"+power_counts={counts}"], log)
    with open(log) as handle:
        text = handle.read()
    if "BENCH PASS" not in text:
        raise BreakdownError(f"the workload run did not pass, see {log}")
    if not os.path.isfile(counts):
        raise BreakdownError("the monitor wrote no counts")
    detect = re.search(r"detect pass took (\d+) core cycles", text)
    say(f"workload ran in {seconds:.0f} s, detect pass {detect.group(1) if detect else '?'} core cycles by the bench")
    with open(os.path.join(args.work, "bench_figures.json"), "w") as handle:
        json.dump({"detect_cycles_bench": int(detect.group(1)) if detect else None, "run_seconds": round(seconds, 1)},
                  handle)
    say(f"wrote {counts}")
    return 0


# SRAM clock energy per state

def sram_clock_energy(cell):
    path = os.path.join(SRAM_DIR, "lib", f"{cell}_{SRAM_CORNER}.lib")
    if not os.path.isfile(path):
        raise BreakdownError(f"Liberty {path} is missing")
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"pin\s*\(\s*A_CLK\s*\)\s*\{", text)
    if not start:
        raise BreakdownError(f"{path} has no A_CLK pin")
    depth, position = 1, start.end()
    while depth:
        brace = re.compile(r"[{}]").search(text, position)
        depth += 1 if brace.group(0) == "{" else -1
        position = brace.end()
    pin = text[start.end():position]
    tables = []
    for block in re.finditer(r"internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*\"([^\"]+)\"\s*;"
                             r"\s*rise_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([-\d.eE]+)\"?\s*\)\s*;\s*\}"
                             r"\s*fall_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([-\d.eE]+)\"?\s*\)", pin):
        tables.append((block.group(1), float(block.group(2)), float(block.group(3))))
    if not tables:
        raise BreakdownError(f"no internal power of A_CLK found in {path}")

    # Energy per clock cycle in pJ, the rise and the fall of one cycle
    energies = {}
    for state, (men, wen, ren) in SRAM_PINS.items():
        values = {"A_MEN": bool(men), "A_WEN": bool(wen), "A_REN": bool(ren)}
        energy = 0.0
        matched = 0
        for when, rise, fall in tables:
            expression = when.replace("!", " not ").replace("&", " and ").replace("|", " or ")
            if eval(expression, {"__builtins__": {}}, values):
                energy += rise + fall
                matched += 1
        if matched > 1:
            raise BreakdownError(f"{path}: state {state} matches {matched} conditions of A_CLK")
        energies[state] = energy
    return energies, tables, path


# Report

def fmt(value, digits=3):
    if value is None:
        return "-"
    if isinstance(value, str):
        return value
    if isinstance(value, int):
        return str(value)
    return f"{value:.{digits}f}"


def share(numerator, denominator):
    return None if not denominator else 100.0 * numerator / denominator


class Report:
    def __init__(self, out):
        self.out = out
        self.lines = []

    def text(self, line=""):
        print(line)
        self.lines.append(line)

    def table(self, title, name, header, rows, digits=3):
        self.text(f"## {title}")
        self.text()
        cells = [[fmt(value, digits) for value in row] for row in rows]
        widths = [max(len(str(item)) for item in column) for column in zip(header, *cells)]
        self.text("| " + " | ".join(f"{h:<{w}}" for h, w in zip(header, widths)) + " |")
        self.text("|" + "|".join("-" * (w + 2) for w in widths) + "|")
        for row in cells:
            self.text("| " + " | ".join(f"{c:>{w}}" if i else f"{c:<{w}}" for i, (c, w) in enumerate(zip(row, widths)))
                      + " |")
        self.text()
        with open(os.path.join(self.out, f"{name}.tsv"), "w") as handle:
            handle.write("\t".join(header) + "\n")
            for row in rows:
                handle.write("\t".join(f"{value:.6g}" if isinstance(value, float) else str(value) for value in row)
                             + "\n")

    def write(self):
        with open(os.path.join(self.out, "power_breakdown.md"), "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def attributed_units(netlist, loads):
    units = {}
    for name, row in netlist.items():
        if row["unit"] != "(top)":
            units[name] = {row["unit"]: 1.0}

    # Clock tree cells are shared among the units of the flops, SRAMs and gates below them, by count
    children = collections.defaultdict(list)
    for name, row in netlist.items():
        if row["parent"] not in ("-", ""):
            children[row["parent"]].append(name)
    for name, row in netlist.items():
        if name in units or not row["kind"].startswith("clock"):
            continue
        sinks = collections.Counter()
        stack = [name]
        while stack:
            for child in children.get(stack.pop(), []):
                if netlist[child]["kind"] in ("flop", "sram", "clock_gate") and netlist[child]["unit"] != "(top)":
                    sinks[netlist[child]["unit"]] += 1
                else:
                    stack.append(child)
        count = sum(sinks.values())
        units[name] = {unit: number / count for unit, number in sinks.items()} if count else {"(top)": 1.0}

    # Unnamed logic takes the most common unit of its loads
    chosen = {name: max(weights, key=weights.get) for name, weights in units.items()}
    pending = [name for name, row in netlist.items() if name not in units and row["kind"] in ("logic", "data_buffer")]
    for _ in range(200):
        changed = False
        for name in pending:
            if name in chosen:
                continue
            votes = collections.Counter(chosen[load] for load in loads.get(name, []) if load in chosen)
            if votes:
                chosen[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                units[name] = {chosen[name]: 1.0}
                changed = True
        if not changed:
            break
    for name in netlist:
        units.setdefault(name, {"(top)": 1.0})
    return units


def report(args):
    os.makedirs(args.out, exist_ok=True)
    for path in (args.window_power or []):
        if "=" not in path:
            raise BreakdownError(f"--window-power takes WINDOW=FILE, not {path}")
    if args.window_split and not args.window_power:
        raise BreakdownError("the split of power between the accumulation stretch and the detect pass needs a windowed "
                             "gate-level estimate; give it with --window-power WINDOW=FILE")

    netlist = read_netlist(args.netlist)
    loads = read_loads(args.loads)
    rows = read_tsv(os.path.join(args.signoff, "power", "instances.tsv"),
                    ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    with open(os.path.join(args.signoff, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    signoff_mw = figures["power_mw"]
    say(f"{len(rows)} instances in the sign-off power, {len(netlist)} in the netlist, {len(activity)} pins with activity")

    # Every netlist instance has exactly one sign-off row and the other way round
    power = {}
    for row in rows:
        if row["instance"] in power:
            raise BreakdownError(f"{row['instance']} appears twice in the sign-off power")
        power[row["instance"]] = {key: float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")}
        if row["instance"] not in netlist:
            raise BreakdownError(f"{row['instance']} of the sign-off power is not in the netlist, so it has no class")
        if row["cell"] != netlist[row["instance"]]["cell"]:
            raise BreakdownError(f"{row['instance']} is a {row['cell']} in the sign-off power and a "
                                 f"{netlist[row['instance']]['cell']} in the database")
    absent = sorted(set(netlist) - set(power))
    if absent:
        raise BreakdownError(f"{len(absent)} netlist instances have no sign-off power, first {absent[:3]}")
    instance_sum = sum(entry["total_w"] for entry in power.values())
    say(f"sum of the instances {instance_sum:.4f} mW, sign-off total {signoff_mw:.4f} mW")
    if abs(instance_sum - signoff_mw) > 0.0005 * signoff_mw:
        raise BreakdownError(f"the instances add up to {instance_sum:.4f} mW, not to the sign-off total {signoff_mw:.4f} mW")

    # Clock networks against sign-off's own list
    signoff_clock = set()
    clocks_log = os.path.join(args.signoff, "power", "clocks.log")
    with open(clocks_log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[:2] == ["GROUP", "clock"]:
                signoff_clock.add(fields[2])
    own_clock = {name for name, row in netlist.items() if row["kind"].startswith("clock")}
    clock_only_signoff = sorted(signoff_clock - own_clock - set(DOMAIN_CLOCKS) - {"scan_clk"})
    clock_only_own = sorted(own_clock - signoff_clock)

    # Flop and SRAM clock pins at the workload's clock activity, all other pins stopped
    workload = {row["instance"]: float(row["total_w"]) * 1e3 for row in
                read_tsv(os.path.join(args.flop_clock, "clocked_workload.tsv"), ["instance", "total_w"])}
    clock_only = {row["instance"]: (float(row["total_w"]) * 1e3, float(row["leakage_w"]) * 1e3) for row in
                  read_tsv(os.path.join(args.flop_clock, "clocked_clock_only.tsv"), ["instance", "total_w", "leakage_w"])}
    clocked = [name for name, row in netlist.items() if row["kind"] in ("flop", "sram")]
    lacking = [name for name in clocked if name not in clock_only or name not in workload]
    if lacking:
        raise BreakdownError(f"{len(lacking)} flops or SRAMs have no clock-only power, first {lacking[:3]}")
    mismatch = {name: power[name]["total_w"] - workload[name] for name in clocked}
    exact = sum(1 for value in mismatch.values() if abs(value) < 1e-6)

    # Register activity
    counts = None
    if args.register_activity:
        counts = read_counts(args.register_activity)

    # Classify every instance's power
    kind_power = collections.defaultdict(float)
    flop_clock = {}
    sram_split = {}
    for name, row in netlist.items():
        total = power[name]["total_w"]
        kind = row["kind"]
        if kind == "flop":
            clock_part = clock_only[name][0] - clock_only[name][1]
            flop_clock[name] = clock_part
            kind_power[(name, "flop_clock")] += clock_part
            kind_power[(name, "flop_data")] += total - clock_part
        elif kind == "sram":
            parts = sram_parts(name, row["cell"], power[name], clock_only[name], counts)
            sram_split[name] = parts
            for state in ("read", "write", "enabled_idle", "clock_only"):
                kind_power[(name, f"sram_{state}")] += parts["split"][state]
        else:
            kind_power[(name, kind)] += total
    reported = sum(kind_power.values())
    unclassified = [name for name in netlist if not any((name, kind) in kind_power for kind in KINDS)]
    if unclassified:
        raise BreakdownError(f"{len(unclassified)} instances are unclassified, first {unclassified[:3]}")
    if abs(reported - instance_sum) > 1e-6:
        raise BreakdownError(f"the breakdown reports {reported:.6f} mW, the instances add up to {instance_sum:.6f} mW")

    out = Report(args.out)
    out.text("# Power breakdown")
    out.text()
    out.text(f"Sign-off power {args.signoff}, typical corner, workload activity: {signoff_mw:.3f} mW in total, "
             f"{instance_sum:.3f} mW as the sum of {len(power)} instances, {reported:.3f} mW in the tables below.")
    out.text(f"Sign-off groups: clock {figures['clock_power_mw']:.2f}, sequential {figures['sequential_power_mw']:.2f}, "
             f"combinational {figures['combinational_power_mw']:.2f}, macro {figures['macro_power_mw']:.2f} mW.")
    out.text(f"Clock network cells: {len(own_clock)} from the walk, {len(signoff_clock)} names in sign-off's clock group "
             f"(ports included); only in sign-off's list: {', '.join(clock_only_signoff) or 'none'}; only in the walk: "
             f"{', '.join(clock_only_own[:10]) or 'none'}{' ...' if len(clock_only_own) > 10 else ''}.")
    out.text()

    # Table a, by unit from the instance name and by attributed unit
    units = attributed_units(netlist, loads)
    for title, name, key in (("Power by unit and kind, mW (unit from the instance name)", "unit_kind",
                              lambda instance: {netlist[instance]["unit"]: 1.0}),
                             ("Power by unit and kind, mW (unnamed cells given the units of their sinks or loads)",
                              "unit_kind_attributed", lambda instance: units[instance])):
        table = collections.defaultdict(lambda: collections.defaultdict(float))
        for (instance, kind), value in kind_power.items():
            for unit, weight in key(instance).items():
                table[unit][kind] += value * weight
        used = [kind for kind in KINDS if any(abs(table[unit][kind]) > 0 for unit in table)]
        body = []
        for unit in sorted(table, key=lambda unit: -sum(table[unit].values())):
            body.append([unit] + [table[unit][kind] for kind in used] + [sum(table[unit].values())])
        body.append(["total"] + [sum(table[unit][kind] for unit in table) for kind in used] + [reported])
        if abs(sum(row[-1] for row in body[:-1]) - reported) > 1e-6:
            raise BreakdownError(f"the units of {title} add up to {sum(row[-1] for row in body[:-1]):.6f} mW")
        out.table(title, name, ["unit"] + [KIND_TITLES[kind] for kind in used] + ["total"], body)
    out.text("In the second table a clock tree cell is shared among the units of the flops, SRAMs and clock gates "
             "below it in proportion to their number, and a cell of the flattened logic takes the most common unit "
             "of the cells it drives, repeated until no cell changes; cells that drive only ports stay at (top).")
    out.text()

    # Clock tree by domain and source
    tree = collections.defaultdict(lambda: [0, 0.0])
    for instance, row in netlist.items():
        if row["kind"] in ("clock_buffer", "clock_buffer_gated", "clock_mux", "clock_gate"):
            source = row["source"] if row["kind"] != "clock_buffer_gated" else "below gates"
            entry = tree[(row["domain"], row["kind"], source)]
            entry[0] += 1
            entry[1] += power[instance]["total_w"]
    body = [[domain, KIND_TITLES[kind], source, count, value]
            for (domain, kind, source), (count, value) in sorted(tree.items(), key=lambda item: -item[1][1])]
    out.table("Clock network cells by domain and source, mW", "clock_tree", ["domain", "kind", "source", "cells", "power"], body)

    # Table b, flops
    write_flop_tables(out, netlist, power, flop_clock, activity, units, mismatch, exact)

    # Table c, SRAMs
    write_sram_tables(out, sram_split, counts)

    # Table d and e, register groups and stretches
    write_group_tables(out, netlist, power, flop_clock, activity, counts, args)
    write_window_split(out, netlist, kind_power, counts, args)
    out.write()
    say(f"wrote {os.path.join(args.out, 'power_breakdown.md')} and the tables beside it")
    return 0


def read_counts(folder):
    groups = {int(row["index"]): (row["group"], int(row["bits"]), row["reference"])
              for row in read_tsv(os.path.join(folder, "groups.tsv"), ["index", "group", "bits", "reference"])}
    srams = {int(row["index"]): row["instance"] for row in read_tsv(os.path.join(folder, "srams.tsv"), ["index", "instance"])}
    edges = collections.defaultdict(lambda: [0] * 4)
    changes = collections.defaultdict(lambda: [0] * 4)
    toggles = collections.defaultdict(lambda: [0] * 4)
    sram = collections.defaultdict(lambda: [[0] * 5 for _ in range(4)])
    passes = None
    seconds = None
    path = os.path.join(folder, "power_counts.tsv")
    if not os.path.isfile(path):
        raise BreakdownError(f"{path} is missing; run the register activity simulation first")
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "passes":
                passes = int(fields[1])
            elif fields[0] == "time_ns":
                seconds = float(fields[1]) * 1e-9
            elif fields[0] == "edges":
                edges[list(DOMAIN_CLOCKS)[int(fields[1])]][int(fields[2])] = int(fields[3])
            elif fields[0] == "group":
                group = groups[int(fields[1])][0]
                changes[group][int(fields[2])] = int(fields[3])
                toggles[group][int(fields[2])] = int(fields[4])
            elif fields[0] == "sram":
                sram[srams[int(fields[1])]][int(fields[2])][int(fields[3])] = int(fields[4])
    if passes != 1:
        raise BreakdownError(f"the monitor saw {passes} detect passes, the workload has one")
    figures_path = os.path.join(folder, "bench_figures.json")
    figures = json.load(open(figures_path)) if os.path.isfile(figures_path) else {}
    if not seconds:
        raise BreakdownError(f"{path} gives no run time")
    recoded = {group for group, bits, reference in groups.values() if reference == "whole"}
    return {"edges": edges, "changes": changes, "toggles": toggles, "sram": sram, "groups": groups, "figures": figures,
            "seconds": seconds, "recoded": recoded}


def sram_parts(name, cell, power, clock_only, counts):
    energies, tables, path = sram_clock_energy(cell)
    total, leakage = power["total_w"], power["leakage_w"]
    clock_part = clock_only[0] - clock_only[1]
    rest = total - clock_part - leakage
    result = {"cell": cell, "total": total, "leakage": leakage, "clock_pin": clock_part, "other_pins": rest,
              "energies": energies, "liberty": path, "cycles": None, "model_clock_pin": None,
              "split": {"read": 0.0, "write": 0.0, "enabled_idle": 0.0, "clock_only": total}}
    if counts is None:
        return result
    cycles = [sum(counts["sram"][name][stretch][state] for stretch in range(4)) for state in range(5)]
    result["cycles"] = cycles
    seconds = counts["seconds"]
    model = {state: cycles[index] * energies[state] * 1e-12 / seconds * 1e3 for index, state in enumerate(SRAM_STATES)}
    result["model_clock_pin"] = model
    model_total = sum(model.values())
    accesses = cycles[0] + cycles[1]

    # Clock pin power shared by the modelled energy of each state, the other pins by the accesses, leakage to idle
    split = {"read": 0.0, "write": 0.0, "enabled_idle": 0.0, "clock_only": leakage}
    for state, value in model.items():
        target = "clock_only" if state.startswith("clock_only") else state
        split[target] += clock_part * value / model_total if model_total else 0.0
    if model_total == 0:
        split["clock_only"] += clock_part
    if accesses:
        split["read"] += rest * cycles[0] / accesses
        split["write"] += rest * cycles[1] / accesses
    else:
        split["clock_only"] += rest
    result["split"] = split
    return result


def flop_clock_rate(name, activity):
    return activity.get(f"{name}.CLK", (0.0, 0.0))[0]


def write_flop_tables(out, netlist, power, flop_clock, activity, units, mismatch, exact):
    flops = [name for name, row in netlist.items() if row["kind"] == "flop"]
    out.text("## Flop power split into clock pin and data")
    out.text()
    out.text("The clock-pin part of each flop is its power in a second OpenSTA session on the same database, SPEF and "
             "pin activity, with every pin of every flop and SRAM but the clock stopped (toggle density 0, duty kept) "
             "and the leakage taken off. It holds the internal power of the clock pin at the flop's own clock toggle "
             "rate. The data part is the sign-off total of the flop less the clock-pin part, so it holds the data, "
             "scan and reset pins, the output switching, the internal power of the output and the leakage.")
    worst = max(flops, key=lambda name: abs(mismatch[name]))
    out.text(f"The first session reproduces the sign-off total of {exact} of {len(mismatch)} flops and SRAMs to within "
             f"1 nW. The rest, the SRAMs and the flops that their outputs drive, differ by {sum(mismatch.values()):.4f} mW "
             f"in all (largest {worst}, {mismatch[worst] * 1e3:.2f} uW); the difference stays in the data part of "
             "the flops and in the other pins of the SRAMs.")
    out.text()

    # By cell and clock state
    table = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in flops:
        row = netlist[name]
        gated = "gated" if row["gate"] not in ("-", "") else "ungated"
        key = (row["cell"], row["domain"], gated)
        entry = table[key]
        entry[0] += 1
        entry[1] += flop_clock[name]
        entry[2] += power[name]["total_w"] - flop_clock[name]
        entry[3] += flop_clock_rate(name, activity)
    body = []
    for (cell, domain, gated), (count, clock_part, data, rate) in sorted(table.items(), key=lambda item: -item[1][1]):
        mean_rate = rate / count
        per_flop = clock_part / count * 1e3
        energy = clock_part / count * 1e-3 / (mean_rate / 2) * 1e15 if mean_rate else None
        body.append([cell, domain, gated, count, clock_part, data, clock_part + data, per_flop, mean_rate / 2e6, energy])
    body.append(["total", "", "", len(flops), sum(flop_clock.values()),
                 sum(power[name]["total_w"] for name in flops) - sum(flop_clock.values()),
                 sum(power[name]["total_w"] for name in flops), None, None, None])
    out.table("Flops by cell, domain and gating, mW", "flops_by_cell",
              ["cell", "domain", "clock", "flops", "clock pin", "data", "total", "clock pin uW/flop",
               "mean clock MHz", "clock pin fJ/cycle"], body)

    table = collections.defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0])
    for name in flops:
        row = netlist[name]
        entry = table[row["unit"]]
        entry[0] += 1
        entry[1] += flop_clock[name]
        entry[2] += power[name]["total_w"] - flop_clock[name]
        if row["gate"] in ("-", ""):
            entry[3] += 1
            entry[4] += power[name]["total_w"]
    body = [[unit, count, clock_part, data, clock_part + data, ungated, ungated_power]
            for unit, (count, clock_part, data, ungated, ungated_power) in sorted(table.items(), key=lambda item: -item[1][1] - item[1][2])]
    out.table("Flops by unit, mW", "flops_by_unit",
              ["unit", "flops", "clock pin", "data", "total", "ungated flops", "ungated flop power"], body)


def write_sram_tables(out, sram_split, counts):
    out.text("## SRAM power by access")
    out.text()
    any_split = next(iter(sram_split.values()))
    energies = any_split["energies"]
    out.text("The wrappers drive A_REN as the inverse of A_WEN and A_MEN as the enable without scan, so an enabled "
             "SRAM always reads or writes and the enabled idle state never occurs. The clock-pin energy of each state "
             "comes from the A_CLK internal power of the Liberty (rise plus fall, pJ per cycle):")
    out.text()
    for cell in sorted({split["cell"] for split in sram_split.values()}):
        energy = next(split["energies"] for split in sram_split.values() if split["cell"] == cell)
        out.text(f"- {cell}: " + ", ".join(f"{state} {energy[state]:.4g}" for state in SRAM_STATES))
    out.text()
    out.text("Each SRAM's sign-off power is split in three. The clock-pin part comes from the clock-only OpenSTA "
             "session and is shared among the states in proportion to cycles times energy, with the cycles counted "
             "in the RTL simulation on each SRAM's own clock. The other pins (address, data, controls, output "
             "switching) go to read and write in proportion to their cycles. Leakage goes to clock only. OpenSTA "
             "weights the 'when' conditions with independent pin probabilities, while A_WEN and A_REN are exact "
             "complements, so its clock-pin power differs from the count-based model; both are listed.")
    out.text()
    if counts is None:
        out.text("No register activity given, so the SRAM power stays whole under clock only.")
        out.text()
    body = []
    for name, split in sorted(sram_split.items()):
        cycles = split["cycles"] or [None] * 5
        model = split["model_clock_pin"]
        body.append([name, split["total"], split["clock_pin"], sum(model.values()) if model else None, split["other_pins"],
                     split["leakage"]] + [split["split"][state] for state in ("read", "write", "enabled_idle", "clock_only")]
                    + list(cycles))
    totals = ["total"] + [sum(row[index] or 0.0 for row in body) for index in range(1, 10)] + \
             [sum(row[index] or 0 for row in body) for index in range(10, 15)]
    if body[0][10] is None:
        totals[10:] = [None] * 5
    body.append(totals)
    if counts is not None:
        stretch_rows = []
        for cell in sorted({split["cell"] for split in sram_split.values()}):
            names = [name for name, split in sram_split.items() if split["cell"] == cell]
            for index, stretch in enumerate(STRETCHES):
                cycles = [sum(counts["sram"][name][index][state] for name in names) for state in range(5)]
                stretch_rows.append([cell, len(names), stretch] + cycles)
        out.table("SRAM clock cycles by state and stretch (all SRAMs of a type)", "sram_stretches",
                  ["cell", "SRAMs", "stretch", "read", "write", "enabled idle", "off, write low", "off, write high"],
                  stretch_rows)
    out.table("SRAMs, mW and clock cycles over the run", "srams",
              ["SRAM", "sign-off", "clock pin (OpenSTA)", "clock pin (counts)", "other pins", "leakage", "read", "write",
               "enabled idle", "clock only", "read cycles", "write cycles", "idle cycles", "off cycles, write low",
               "off cycles, write high"], body, digits=4)


def write_group_tables(out, netlist, power, flop_clock, activity, counts, args):
    groups = flop_groups(netlist)
    out.text("## Register groups")
    out.text()
    if counts is None:
        raise BreakdownError("the register group table needs --register-activity")
    edges = counts["edges"]
    out.text("The stretches come from the RTL simulation of the workload run: setup until the first valid sample at "
             "the sample port, accumulation from there until the correlator's pass_running rises, the detect pass "
             "while pass_running is high, and the tail after it falls. Edges count each domain clock at the output of "
             "its clock mux, before any clock gate.")
    figures = counts["figures"]
    if figures.get("detect_cycles_bench") is not None:
        out.text(f"The bench measures the detect pass as {figures['detect_cycles_bench']} core cycles from the accepted "
                 f"detect header to the pass end packet; pass_running is high for {edges['core_clk'][2]} core edges.")
    out.text()

    body = []
    seconds = counts["seconds"]
    for group, members in groups.items():
        domain = netlist[members[0]]["domain"]
        gates = sorted({netlist[m]["gate"] for m in members if netlist[m]["gate"] not in ("-", "")})
        gated_bits = sum(1 for m in members if netlist[m]["gate"] not in ("-", ""))
        gated = "no" if not gated_bits else "yes" if gated_bits == len(members) else f"{gated_bits} bits"
        total = sum(power[m]["total_w"] for m in members)
        clock_part = sum(flop_clock[m] for m in members)
        change = counts["changes"][group]
        edge = edges[domain]
        accumulation = share(change[1], edge[1])
        detect = share(change[2], edge[2])
        whole = share(sum(change), sum(edge))
        rtl_toggles = None if group in counts["recoded"] else sum(counts["toggles"][group]) / seconds / 1e6
        gate_toggles = sum(activity.get(f"{m}.Q", (0.0, 0.0))[0] for m in members)
        gate_open = None
        if gates:
            opened = [activity.get(f"{gate}.GCLK", (0.0, 0.0))[0] / activity.get(f"{gate}.CLK", (1.0, 0.0))[0]
                      for gate in gates]
            gate_open = 100.0 * sum(opened) / len(opened)
        body.append([group, len(members), domain, gated, gate_open, total, clock_part, total - clock_part, accumulation,
                     detect, whole, rtl_toggles, gate_toggles / 1e6])
    body.sort(key=lambda row: -row[5])
    out.text("Flop power is the sign-off total of the group's flops, split as above. A load is a clock edge of the "
             "group's domain on which any bit of the group changes; the shares give loads per 100 edges. Gate open is "
             "the toggle rate at the output of the group's clock gate over that at its input in the sign-off activity. "
             "The last two columns compare the RTL bit toggles with the gate-level Q toggles of the same flops "
             "(millions per second over the run) as a check of the mapping from flop names to RTL signals.")
    out.text()
    out.table("Register groups, mW and percent of edges", "register_groups",
              ["group", "bits", "domain", "behind gate", "gate open %", "flop power", "clock pin", "data",
               "loads % accumulation", "loads % detect", "loads % whole run", "RTL toggles M/s", "gate-level toggles M/s"],
              body, digits=3)

    # Flop power by how often the group loads
    buckets = [("never", 0.0, 0.0), ("under 1 %", 0.0, 1.0), ("1 to 10 %", 1.0, 10.0), ("10 to 50 %", 10.0, 50.0),
               ("50 % or more", 50.0, 101.0)]
    summary = []
    for gated in ("no", "yes"):
        for title, low, high in buckets:
            members = [row for row in body if (row[3] == "no") == (gated == "no") and
                       (row[10] == 0.0 if title == "never" else row[10] > 0.0 and low <= row[10] < high)]
            summary.append([f"{'ungated' if gated == 'no' else 'behind a gate'}", title, len(members),
                            sum(row[1] for row in members), sum(row[5] for row in members),
                            sum(row[6] for row in members), sum(row[7] for row in members)])
    out.table("Register groups by share of edges with a load over the whole run", "register_group_summary",
              ["clock", "loads", "groups", "flops", "flop power", "clock pin", "data"], summary)
    idle = []
    for title, column in (("accumulation", 8), ("detect", 9)):
        for limit in (0.0, 1.0):
            members = [row for row in body if row[3] == "no" and row[column] is not None and row[column] <= limit]
            idle.append([title, "none" if limit == 0.0 else "1 % or less", len(members), sum(row[1] for row in members),
                         sum(row[5] for row in members), sum(row[6] for row in members)])
    out.table("Ungated register groups with few loads in a stretch", "register_group_idle",
              ["stretch", "loads", "groups", "flops", "flop power", "clock pin"], idle)

    compared = [row for row in body if row[11] is not None]
    # Allow a few toggles at reset, where the RTL registers start from zero
    slack = 20 / seconds / 1e6
    mismatched = [row for row in compared if abs(row[11] - row[12]) > max(0.02 * row[12], slack)]
    out.text(f"{len(compared) - len(mismatched)} of {len(compared)} groups agree with the gate-level toggles within 2 % "
             f"or 20 toggles over the run; {len(mismatched)} do not"
             + (": " + ", ".join(row[0] for row in mismatched[:12]) if mismatched else "") + ". "
             f"The {len(body) - len(compared)} registers that synthesis recoded ({', '.join(sorted(counts['recoded']))}) "
             "are counted as whole RTL signals, whose loads match the recoded flops' but whose bit toggles do not.")
    out.text()


def write_window_split(out, netlist, kind_power, counts, args):
    out.text("## Power of the accumulation stretch and the detect pass")
    out.text()
    edges = counts["edges"]
    rows = [[domain] + edges[domain] + [sum(edges[domain])] for domain in DOMAIN_CLOCKS]
    out.table("Clock edges per stretch", "stretch_cycles", ["domain"] + STRETCHES + ["whole run"], rows, digits=0)
    out.text("The load shares of each register group in each stretch are in the register group table.")
    out.text()
    if not args.window_power:
        out.text("Power split: not filled. It needs a windowed gate-level estimate, given with "
                 "--window-power WINDOW=FILE (per-instance power of each window).")
        out.text()
        return
    body = []
    for item in args.window_power:
        window, path = item.split("=", 1)
        rows = read_tsv(path, ["instance"])
        column = "total_mw" if "total_mw" in rows[0] else "total_w"
        scale = 1.0 if column == "total_mw" else 1e3
        totals = collections.defaultdict(float)
        unknown = 0
        for row in rows:
            if row["instance"] not in netlist:
                unknown += 1
                continue
            totals[netlist[row["instance"]]["kind"]] += float(row[column]) * scale
        if unknown:
            raise BreakdownError(f"{unknown} instances of {path} are not in the netlist")
        body.append([window] + [totals[kind] for kind in sorted(NETLIST_KINDS)] + [sum(totals.values())])
    out.table("Windowed power by netlist class, mW", "window_power", ["window"] + sorted(NETLIST_KINDS) + ["total"], body)


def main():
    parser = argparse.ArgumentParser(description="Break the sign-off power of the design down by unit, kind, register "
                                                 "group and workload stretch.")
    commands = parser.add_subparsers(dest="command", required=True)
    simulation = commands.add_parser("simulate", help="count register loads and SRAM states in the RTL workload run")
    simulation.add_argument("--netlist", required=True, help="instance classes from power_netlist.tcl")
    simulation.add_argument("--design", required=True, help="design file of the signed-off RTL")
    simulation.add_argument("--work", required=True, help="folder for the monitor, the build and the counts")
    simulation.add_argument("--jobs", type=int, default=4)
    breakdown = commands.add_parser("report", help="write the tables")
    breakdown.add_argument("--netlist", required=True, help="instance classes from power_netlist.tcl")
    breakdown.add_argument("--loads", required=True, help="output loads from power_netlist.tcl")
    breakdown.add_argument("--signoff", required=True, help="sign-off output folder of the release")
    breakdown.add_argument("--flop-clock", required=True, help="folder of power_flop_clock.tcl")
    breakdown.add_argument("--register-activity", help="folder of the simulate step")
    breakdown.add_argument("--window-power", action="append", metavar="WINDOW=FILE",
                           help="per-instance power of a workload window from a windowed gate-level estimate")
    breakdown.add_argument("--window-split", action="store_true", help="require the split of power between windows")
    breakdown.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "simulate":
            return simulate(args)
        return report(args)
    except (BreakdownError, OSError, ValueError, KeyError) as error:
        print(f"power_breakdown: FAIL {type(error).__name__}: {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
