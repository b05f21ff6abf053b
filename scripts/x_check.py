#!/usr/bin/env python3
# Four-state reset check

import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
from gate_netlist import NetlistError, escaped  # noqa: E402

CONTROL_OUTPUTS = ["pkt_in_ready", "pkt_out_valid", "pkt_out_first"]
HALF_PERIODS_NS = {"core_clk": 4.34, "rx_clk": 16.275, "ts_clk": 50.0}
RESETS = [("core", "core_rst_n", 8.68), ("pkt", "pkt_rst_n", 17.36), ("rx", "rx_rst_n", 32.55), ("ts", "ts_rst_n", 100.0)]
Q_DELAY_NS = 0.05
RELEASED_NS = 3000.0
STATUS_REQUEST = 0x50000000
DETECT_ALL_BEAMS = 0x40FF0000
READ_TYPE = 2
READ_REPLY_TYPE = 9
TRAFFIC_WAIT_CYCLES = 40


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, title, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {title}" + (f": {detail}" if detail else ""), flush=True)
        if not ok:
            self.failures += 1
        return ok


def run(command, log, cwd=None):
    print(f"x_check: running {' '.join(command[:3])} ... (log {log})", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise NetlistError(f"{command[0]} exited with {result.returncode}:\n  " + "\n  ".join(tail))


def netlist_of_database(database, work):
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(work, "write_netlist.log"))
    return netlist


# Copy the kit's cell models for Icarus: drop the specify blocks, which Icarus refuses, and with them the
# timing checks' delayed copies of the inputs, then give each flop's and latch's output a small delay,
# because with zero-delay clock buffers a flop late in the tree otherwise samples its neighbour's new value
def kit_models(settings, work):
    source = os.path.join(settings["stdcell_dir"], "verilog")
    cells = os.path.join(source, "sg13g2_stdcell.v")
    primitives = os.path.join(source, "sg13g2_udp.v")
    for path in (cells, primitives):
        if not os.path.isfile(path):
            raise NetlistError(f"kit model {path} is missing")
    with open(cells) as handle:
        text = handle.read()
    text, specify_blocks = re.subn(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^\s*wire delayed_[^;]*;\s*$", "", text, flags=re.M)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    text, delayed = re.subn(r"\bbuf \((Q|Q_N),", rf"buf #{Q_DELAY_NS} (\1,", text)
    if not specify_blocks or not delayed:
        raise NetlistError(f"{cells} no longer has the form that this copy expects")
    patched = os.path.join(work, "sg13g2_stdcell_icarus.v")
    with open(patched, "w") as handle:
        handle.write(text)
    print(f"x_check: kit cell models copied without {specify_blocks} specify blocks, {delayed} outputs delayed {Q_DELAY_NS} ns")
    models = [patched, primitives]
    sram = os.path.join(settings["sram_dir"], "verilog")
    models.append(os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    for master in settings["sram_masters"]:
        models.append(os.path.join(sram, f"{master}.v"))
    for path in models:
        if not os.path.isfile(path):
            raise NetlistError(f"model {path} is missing")
    return models


def testbench(top, module, srams, work, registers=()):
    inputs = [name for name, (direction, _) in module.ports.items() if direction == "input"]
    outputs = [name for name, (direction, _) in module.ports.items() if direction != "input"]
    watched = [name for name in CONTROL_OUTPUTS if name in outputs]
    scan_width = module.ports["scan_out"][1] if "scan_out" in outputs else 0
    lines = ["`timescale 1ns/10ps", "", "module x_check_tb;", ""]
    for name in inputs + outputs:
        width = module.ports[name][1]
        kind = "reg" if name in inputs else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {escaped(name)};")
    lines += [
        "  integer word;",
        "  integer samples;",
        "  integer unknowns;",
        "  integer words_out;",
        "  integer refused;",
        "  reg reply_next;",
        "  reg [31:0] reply_header;",
        "  reg [8*16-1:0] phase;",
        "",
        f"  {top} dut (",
        ",\n".join(f"    .{escaped(name)}({escaped(name)})" for name in inputs + outputs),
        "  );",
        "",
    ]

    # Clocks, pkt_clk edge-aligned at half the core rate
    lines += [
        "  initial begin",
        "    core_clk = 0;",
        "    pkt_clk = 0;",
        "    rx_clk = 0;",
        "    ts_clk = 0;",
        "  end",
        f"  always #{HALF_PERIODS_NS['core_clk']} core_clk = ~core_clk;",
        "  always @(posedge core_clk) pkt_clk <= ~pkt_clk;",
        f"  always #{HALF_PERIODS_NS['rx_clk']} rx_clk = ~rx_clk;",
        f"  always #{HALF_PERIODS_NS['ts_clk']} ts_clk = ~ts_clk;",
        "",
    ]

    # Fill every SRAM with X
    lines += ["  initial begin", "    #0.1;"]
    for name, depth, width in srams:
        memory = f"dut.{escaped(name)}.i_SRAM_1P_behavioral_bm_bist.memory"
        lines += [
            f"    for (word = 0; word < {depth}; word = word + 1)",
            f"      {memory}[word] = {{{width}{{1'bx}}}};",
            f"    if ({memory}[{depth - 1}] !== {{{width}{{1'bx}}}})",
            f'      $display("X_CHECK memory not filled {name}");',
            "    else",
            f'      $display("X_CHECK memory filled {name}");',
        ]
    lines += ["  end", ""]

    # Sample the control outputs at each falling pkt_clk edge once the first reset has acted
    lines += [
        "  initial begin",
        '    $timeformat(-9, 2, " ns", 1);',
        "    samples = 0;",
        "    unknowns = 0;",
        '    phase = "power-up";',
        "  end",
        "  always @(negedge pkt_clk) begin",
        '    if (phase != "power-up") begin',
        "      samples = samples + 1;",
    ]
    for name in watched:
        lines += [
            f"      if (^{name} === 1'bx) begin",
            "        unknowns = unknowns + 1;",
            f'        $display("X_CHECK unknown %t phase %0s {name} %b", $time, phase, {name});',
            "      end",
        ]
    for bit in range(scan_width):
        lines += [
            f"      if (^scan_out[{bit}] === 1'bx) begin",
            "        unknowns = unknowns + 1;",
            f'        $display("X_CHECK unknown %t phase %0s scan_out[{bit}] %b", $time, phase, scan_out[{bit}]);',
            "      end",
        ]
    lines += ["    end", "  end", ""]

    # Ask for a status packet and a detect pass, which is refused with no reference loaded, after each release
    traffic = all(name in module.ports for name in ("pkt_in_data", "pkt_in_valid", "pkt_in_first", "pkt_out_ready"))
    if traffic:
        lines += [
            "  always @(posedge pkt_clk)",
            "    if (pkt_out_valid === 1'b1 && pkt_out_ready === 1'b1)",
            "      words_out = words_out + 1;",
            "",
            "  task send_header(input [31:0] header);",
            "    integer waited;",
            "    begin",
            "      @(negedge pkt_clk);",
            "      pkt_in_data = header;",
            "      pkt_in_first = 1'b1;",
            "      pkt_in_valid = 1'b1;",
            "      waited = 0;",
            "      @(posedge pkt_clk);",
            f"      while (pkt_in_ready !== 1'b1 && waited < {TRAFFIC_WAIT_CYCLES}) begin",
            "        @(posedge pkt_clk);",
            "        waited = waited + 1;",
            "      end",
            "      if (pkt_in_ready !== 1'b1)",
            "        refused = refused + 1;",
            "      #1;",
            "      pkt_in_valid = 1'b0;",
            "      pkt_in_first = 1'b0;",
            "      pkt_in_data = 0;",
            "    end",
            "  endtask",
            "",
            "  task traffic;",
            "    begin",
            "      #600;",
            f"      send_header(32'h{STATUS_REQUEST:08x});",
            "      #300;",
            f"      send_header(32'h{DETECT_ALL_BEAMS:08x});",
        ]
        for unit, address, _ in registers:
            lines += ["      #300;", f"      send_header(32'h{(READ_TYPE << 28) | (unit << 24) | (address << 16):08x});"]
        lines += ["    end", "  endtask", ""]

        # Show the payload of each read reply, with the unit and address of its header
        if registers:
            lines += [
                "  initial reply_next = 1'b0;",
                "  always @(posedge pkt_clk)",
                "    if (pkt_out_valid === 1'b1 && pkt_out_ready === 1'b1) begin",
                "      if (pkt_out_first === 1'b1) begin",
                f"        reply_next = pkt_out_data[31:28] === 4'd{READ_REPLY_TYPE};",
                "        reply_header = pkt_out_data;",
                "      end else if (reply_next) begin",
                '        $display("X_CHECK register %h phase %0s value %h", reply_header[27:16], phase, pkt_out_data);',
                "        reply_next = 1'b0;",
                "      end",
                "    end",
                "",
            ]

    # Reset every domain, then each domain alone, with the clocks running and every other input still
    lines += ["  task settle(input [8*16-1:0] name, input real time_ns);",
              "    begin",
              "      samples = 0;",
              "      unknowns = 0;",
              "      words_out = 0;",
              "      refused = 0;",
              "      phase = name;",
              "      #(time_ns);",
              '      $display("X_CHECK phase %0s samples %0d unknown %0d words out %0d not accepted %0d ends with' + "".join(f" {n}=%b" for n in watched)
              + '", phase, samples, unknowns, words_out, refused' + "".join(f", {n}" for n in watched) + ');',
              "    end",
              "  endtask",
              "",
              "  initial begin"]
    for name in inputs:
        if name in ("core_clk", "pkt_clk", "rx_clk", "ts_clk"):
            continue
        lines.append(f"    {escaped(name)} = {1 if name == 'pkt_out_ready' else 0};")
    lines += [
        "    #1000.3;",
        '    settle("all in reset", 200.0);',
    ]
    for _, port, _ in RESETS:
        if port in inputs:
            lines.append(f"    {port} = 1'b1;")
    start_traffic = ["    fork", "      traffic;", "    join_none"] if traffic else []
    lines += start_traffic
    lines.append(f'    settle("all released", {RELEASED_NS:.1f});')
    for domain, port, period in RESETS:
        if port not in inputs:
            continue
        lines += [f"    {port} = 1'b0;", f'    settle("{domain} in reset", {10 * period:.2f});', f"    {port} = 1'b1;"]
        lines += start_traffic
        lines.append(f'    settle("{domain} released", {RELEASED_NS:.1f});')
    lines += [
        '    $display("X_CHECK done");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path = os.path.join(work, "x_check_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path, watched, scan_width


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of a gate-level netlist is X or Z after reset.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate-level Verilog netlist")
    source.add_argument("--database", help="OpenROAD database, whose netlist is written first")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings, for the kit")
    parser.add_argument("--top", default="sextans_ssb")
    parser.add_argument("--work", required=True, help="folder for the models, the bench and the simulation")
    parser.add_argument("--register", action="append", default=[],
                        help="UNIT:ADDRESS=VALUE, in hex: read the register after each release and expect VALUE; repeatable")
    args = parser.parse_args()
    report = Report()
    try:
        check(args, report)
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        report.check("inputs and tools", False, f"{type(error).__name__}: {error}")
    print(f"x_check: {report.failures} failures")
    return 1 if report.failures else 0


def check(args, report):
    args.work = os.path.abspath(args.work)
    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    os.makedirs(args.work)
    settings = gate_netlist.read_settings(args.settings)

    # Netlist
    netlist = netlist_of_database(args.database, args.work) if args.database else args.netlist
    print(f"x_check: reading {netlist}")
    modules = gate_netlist.read_netlist(netlist)
    if args.top not in modules:
        raise NetlistError(f"{netlist} has no module {args.top}")
    module = modules[args.top]
    srams = []
    for name, (cell, _) in sorted(module.instances.items()):
        if cell in settings["sram_masters"]:
            size = re.search(r"_(\d+)x(\d+)_", cell)
            srams.append((name, int(size.group(1)), int(size.group(2))))
    print(f"x_check: {len(module.instances)} instances, {len(srams)} SRAMs")

    # Bench and simulation
    models = kit_models(settings, args.work)
    registers = []
    for text in args.register:
        match = re.fullmatch(r"([0-9a-fA-F]):([0-9a-fA-F]{1,2})=([0-9a-fA-F]{1,8})", text)
        if not match:
            raise ValueError(f"--register {text} is not UNIT:ADDRESS=VALUE in hex")
        registers.append(tuple(int(field, 16) for field in match.groups()))
    bench, watched, scan_width = testbench(args.top, module, srams, args.work, registers)
    missing = [name for name in CONTROL_OUTPUTS if name not in watched]
    report.check("control outputs present", not missing, f"watching {', '.join(watched)} and scan_out[{scan_width - 1}:0]"
                 + (f"; missing {', '.join(missing)}" if missing else ""))
    simulation = os.path.join(args.work, "x_check")
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", simulation, "-s", "x_check_tb", bench, netlist] + models,
        os.path.join(args.work, "iverilog.log"))
    log = os.path.join(args.work, "simulation.log")
    run(["vvp", "-n", simulation], log, cwd=args.work)

    # Read the simulation's verdicts
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.startswith("X_CHECK")]
    filled = [line for line in lines if line.startswith("X_CHECK memory filled")]
    report.check("every SRAM filled with X", len(filled) == len(srams) and not any("not filled" in line for line in lines),
                 f"{len(filled)} of {len(srams)}")
    phases = []
    for line in lines:
        match = re.fullmatch(r"X_CHECK phase (.+) samples (\d+) unknown (\d+) words out (\d+) not accepted (\d+) "
                             r"ends with(( \w+=[01xz])*)", line)
        if match:
            phases.append((match.group(1), int(match.group(2)), int(match.group(3)),
                           f"{match.group(4)} words out, {match.group(5)} requests not accepted, ends with {match.group(6).strip()}"))
        elif not re.fullmatch(r"X_CHECK (memory (not )?filled \S+|unknown .*|register [0-9a-fx]{3} phase .+ value [0-9a-fx]+|done)", line):
            raise NetlistError(f"cannot read '{line}'")
    if "X_CHECK done" not in lines or len(phases) != 2 + 2 * len(RESETS):
        raise NetlistError(f"the simulation ended after {len(phases)} phases")
    unknown_lines = [line for line in lines if line.startswith("X_CHECK unknown")]
    for name, samples, unknowns, ending in phases:
        examples = [line.split(" ", 2)[2] for line in unknown_lines if f" phase {name} " in line][:3]
        report.check(f"no unknown control output, {name}", samples > 0 and unknowns == 0,
                     f"{samples} samples at falling pkt_clk edges, {unknowns} unknown, {ending}"
                     + (f"; first: {'; '.join(examples)}" if examples else ""))

    # Expect one read reply of each register with its reset value after each release
    replies = {}
    for line in lines:
        match = re.fullmatch(r"X_CHECK register ([0-9a-fx]{3}) phase (.+) value ([0-9a-fx]+)", line)
        if match:
            replies.setdefault((match.group(1), match.group(2)), []).append(match.group(3))
    for unit, address, value in registers:
        for name, _, _, _ in phases:
            if not name.endswith("released"):
                continue
            seen = replies.get((f"{unit:x}{address:02x}", name), [])
            report.check(f"register {unit}:0x{address:02x} reads 0x{value:08x} after reset, {name}",
                         len(seen) == 1 and seen[0] == f"{value:08x}", f"read replies {', '.join(seen) or 'none'}")


if __name__ == "__main__":
    sys.exit(main())
