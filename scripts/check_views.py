#!/usr/bin/env python3
# Hand-off views check

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

DESIGN = "sextans_ssb"
CORNERS = [("fast", "fast_1p32V_m40C"), ("typ", "typ_1p20V_25C"), ("slow", "slow_1p08V_125C")]
MODES = {"func": ("pkt_clk", "pkt_out_data"), "shift": ("scan_clk", "scan_out")}
TOLERANCE = 0.02
SESSIONS = 2


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, title, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {title}" + (f": {detail}" if detail else ""), flush=True)
        if not ok:
            self.failures += 1
        return ok


class ViewError(Exception):
    pass


def first_line(path):
    with open(path) as handle:
        return handle.readline().rstrip("\n")


def add_bit(ports, name, direction):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    base, index = (match.group(1), int(match.group(2))) if match else (name, None)
    entry = ports.setdefault(base, {"direction": direction, "bits": set()})
    if entry["direction"] != direction:
        entry["direction"] = "mixed"
    entry["bits"].add(index)


# Ports as {name: (direction, width)}; a bus whose bits are not 0 to width-1 gets width -1
def widths(ports):
    result = {}
    for name, entry in ports.items():
        bits = entry["bits"]
        if bits == {None}:
            width = 1
        elif None not in bits and bits == set(range(len(bits))):
            width = len(bits)
        else:
            width = -1
        result[name] = (entry["direction"], width)
    return result


def netlist_ports(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module {DESIGN}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ViewError(f"{path} has no module {DESIGN}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(1), re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                ports[name] = (direction, abs(int(msb) - int(lsb)) + 1)
            else:
                ports[name] = (direction, 1)
    if not ports:
        raise ViewError(f"{path}: module {DESIGN} declares no ports")
    return ports


def lef_pins(path):
    ports = {}
    pins = {}
    obstructions = {}
    pin = None
    size = None
    in_obstruction = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "OBS":
                in_obstruction = True
            elif in_obstruction and words[0] == "LAYER":
                layer = words[1]
            elif in_obstruction and words[0] == "RECT":
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
            elif in_obstruction and words == ["END"]:
                in_obstruction = False
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = pins.setdefault(words[1], {"layers": set(), "gate": 0.0, "diff": 0.0})
                name = words[1]
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "ANTENNAGATEAREA":
                pin["gate"] += float(words[1])
            elif pin is not None and words[0] == "ANTENNADIFFAREA":
                pin["diff"] += float(words[1])
            elif pin is not None and words[0] == "LAYER":
                pin["layers"].add(words[1])
            elif pin is not None and words[:2] == ["END", name]:
                pin = None
    if size is None:
        raise ViewError(f"{path} gives no SIZE")
    for name, entry in pins.items():
        if entry.get("use") not in ("POWER", "GROUND"):
            add_bit(ports, name, entry.get("direction", "none"))
    return widths(ports), pins, obstructions, size


# Pins, buses and the clock-to-output tables of the cell in a Liberty view
def liberty_view(path, clock, bus):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    types = {}
    for name, body in re.findall(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
        width = re.search(r"bit_width\s*:\s*(\d+)", body)
        types[name] = int(width.group(1)) if width else -1
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if cells != [DESIGN]:
        raise ViewError(f"{path} holds cells {cells}, expected {DESIGN} alone")

    ports = {}
    arcs = {}
    capacitances = {}
    supplies = set()
    stack = []
    for line in text.splitlines():
        header = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        if header:
            stack.append({"kind": header.group(1), "name": header.group(2), "attributes": {}, "tables": {}})
        else:
            attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            values = re.match(r"\s*(index_1|index_2|values)\s*\(\s*(.*)\)\s*;", line)
            if attribute and stack:
                stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip()
            elif values and stack:
                numbers = [float(number) for number in re.findall(r"[-+0-9.eE]+", values.group(2))]
                stack[-1]["tables"][values.group(1)] = numbers
        for _ in range(line.count("}")):
            if not stack:
                raise ViewError(f"{path}: unbalanced braces")
            group = stack.pop()
            parent = stack[-1] if stack else None
            kind, attributes = group["kind"], group["attributes"]
            owners = [entry for entry in stack if entry["kind"] in ("pin", "bus")]
            if kind == "bus" and len(stack) == 2:
                width = types.get(attributes.get("bus_type"), -1)
                ports[group["name"]] = (attributes.get("direction", "none"), width)
            elif kind == "pin" and len(stack) == 2:
                ports[group["name"]] = (attributes.get("direction", "none"), 1)
            elif kind == "pg_pin" and len(stack) == 2:
                supplies.add(group["name"])
            if kind == "pin" and group["name"].startswith(bus + "[") and "capacitance" in attributes:
                capacitances[group["name"]] = float(attributes["capacitance"])
            elif kind in ("cell_rise", "cell_fall") and parent and parent["kind"] == "timing" and owners:
                timing = parent["attributes"]
                pin_name = owners[-1]["name"]
                if timing.get("related_pin") == clock and timing.get("timing_type") == "rising_edge" \
                        and pin_name.startswith(bus + "["):
                    if "index_2" in group["tables"]:
                        raise ViewError(f"{path}: {pin_name} has a two-dimensional {kind} table")
                    index = group["tables"].get("index_1") or [0.0]
                    arcs.setdefault(pin_name, {})[kind] = (index, group["tables"]["values"])
    # An output pin's own capacitance adds to the load that a timer reads from the view
    for pin_name in arcs:
        if pin_name not in capacitances:
            raise ViewError(f"{path}: {pin_name} has no capacitance")
    return ports, arcs, supplies, capacitances


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    for number in range(len(index) - 1):
        if x <= index[number + 1] or number == len(index) - 2:
            low, high = index[number], index[number + 1]
            return values[number] + (values[number + 1] - values[number]) * (x - low) / (high - low)
    return values[-1]


# The mode's constraints with the driving cells left out and the helper's path resolved, and their output load
def constraints_copy(source, path):
    with open(source) as handle:
        lines = handle.read().splitlines()
    copy = []
    load = None
    for line in lines:
        if re.match(r"\s*set_driving_cell\s", line):
            line = "# " + line
        match = re.match(r"(\s*source\s+)(\S*/sdc\.tcl)\s*$", line)
        if match and not os.path.isfile(match.group(2)):
            command = shutil.which("signoff")
            helper = os.path.join(os.path.dirname(os.path.dirname(os.path.realpath(command))), "sdc.tcl") if command else ""
            if not os.path.isfile(helper):
                raise ViewError(f"{source} sources {match.group(2)}, which is missing, and no signoff on PATH has one")
            line = match.group(1) + helper
        found = re.match(r"\s*set_load\s+([\d.]+)\s+\[all_outputs\]", line)
        if found:
            load = float(found.group(1))
        copy.append(line)
    if load is None:
        raise ViewError(f"{source} sets no load on all outputs")
    with open(path, "w") as handle:
        handle.write("\n".join(copy) + "\n")
    return load


def reference_session(args, mode, corner, spef, sdc):
    clock, bus = MODES[mode]
    result = os.path.join(args.work, f"reference_{mode}_{corner}.txt")
    log = os.path.join(args.work, f"reference_{mode}_{corner}.log")
    environment = dict(os.environ, SSB_CORNER=corner, SSB_SPEF=spef, SSB_CLOCK=clock, SSB_RESULT=result,
                       SSB_DATABASE=args.database, SSB_SDC=sdc, SSB_PORTS=f"{bus}[*]")
    print(f"check_views: timing the database, {mode} mode, {corner} corner alone (log {log})", flush=True)
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/check_views.tcl"],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0 or not os.path.isfile(result):
        with open(log) as handle:
            tail = handle.read().splitlines()[-5:]
        raise ViewError(f"the {mode} {corner} timing session exited with {status}: " + " | ".join(tail))
    times = {}
    with open(result) as handle:
        for line in handle:
            name, rise, fall = line.split()
            times[name] = {"cell_rise": float(rise), "cell_fall": float(fall)}
    if not times:
        raise ViewError(f"the {mode} {corner} timing session found no {bus} output")
    return times


def check_pins(report, title, ports, reference, supplies=None, lef_supplies=None):
    problems = []
    if supplies is not None and supplies != lef_supplies:
        problems.append(f"supply pins {' '.join(sorted(supplies)) or 'none'}, the LEF's {' '.join(sorted(lef_supplies))}")
    for name in sorted(set(reference) - set(ports)):
        problems.append(f"missing {name}")
    for name in sorted(set(ports) - set(reference)):
        problems.append(f"extra {name}")
    for name in sorted(set(ports) & set(reference)):
        if ports[name][0] != reference[name][0]:
            problems.append(f"{name} is {ports[name][0]}, the netlist's {reference[name][0]}")
        if ports[name][1] != reference[name][1]:
            problems.append(f"{name} is {ports[name][1]} bits wide, the netlist's {reference[name][1]}")
    bits = sum(width for _, width in reference.values())
    report.check(f"pins of {title} agree with the netlist", not problems,
                 ", ".join(problems[:6]) + (" ..." if len(problems) > 6 else "") if problems
                 else f"{len(reference)} ports, {bits} bits")


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off views agree with the netlist and with their corners.")
    parser.add_argument("--views", required=True, help="folder that make views writes")
    parser.add_argument("--database", required=True, help="final database, timed again at each corner")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    report = Report()

    lef = os.path.join(args.views, f"{DESIGN}.lef")
    netlist = os.path.join(args.views, f"{DESIGN}.v")
    liberty = {(mode, corner): os.path.join(args.views, f"{DESIGN}_{mode}_{name}.lib")
               for mode in MODES for corner, name in CORNERS}
    spef = {corner: os.path.join(args.views, f"{DESIGN}_{name}.spef") for corner, name in CORNERS}
    missing = [path for path in [lef, netlist, args.database] + list(liberty.values()) + list(spef.values())
               if not os.path.isfile(path)]
    if not report.check("every view is there", not missing, " ".join(missing)):
        print(f"check_views: {report.failures} failures")
        return 1

    # First lines name the target that wrote each text view
    unnamed = [os.path.basename(path) for path in [lef] + list(liberty.values())
               if not first_line(path).startswith("# Written by make views" if path.endswith(".lef") else "/* Written by make views")]
    report.check("the LEF and every Liberty view start by naming make views", not unnamed, " ".join(unnamed))

    # Pins, directions and bus widths against the netlist
    try:
        reference = netlist_ports(netlist)
        lef_ports, pins, obstructions, size = lef_pins(lef)
        check_pins(report, os.path.basename(lef), lef_ports, reference)
        lef_supplies = {name for name, pin in pins.items() if pin.get("use") in ("POWER", "GROUND")}
        tables = {}
        pin_loads = {}
        for (mode, corner), path in liberty.items():
            ports, tables[mode, corner], supplies, pin_loads[mode, corner] = liberty_view(path, *MODES[mode])
            check_pins(report, os.path.basename(path), ports, reference, supplies, lef_supplies)
    except (ViewError, OSError, ValueError) as error:
        report.check("views can be read", False, str(error))
        print(f"check_views: {report.failures} failures")
        return 1

    # Antenna figures on every signal pin, supplies on TopMetal2 and obstructions over the die
    bare = [name for name, pin in pins.items() if pin.get("use") == "SIGNAL"
            and ((pin["direction"] == "input" and pin["gate"] <= 0.0) or (pin["direction"] == "output" and pin["diff"] <= 0.0))]
    report.check("every LEF input has a gate area and every output a diffusion area", not bare, " ".join(bare[:6]))
    supplies = {name: sorted(pins[name]["layers"]) if name in pins else [] for name in ("VDD", "VSS")}
    report.check("LEF supply pins VDD and VSS on TopMetal2", all(layers == ["TopMetal2"] for layers in supplies.values()),
                 str(supplies))
    die = (0.0, 0.0) + size
    covered = [layer for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
               if any(box[0] <= die[0] and box[1] <= die[1] and box[2] >= die[2] and box[3] >= die[3]
                      for box in obstructions.get(layer, []))]
    report.check("LEF obstructions cover the die on Metal1 to Metal5", len(covered) == 5,
                 f"covered {' '.join(covered)}, TopMetal1 {'obstructed' if 'TopMetal1' in obstructions else 'free'}")

    # Time the database at each corner alone, two sessions at a time
    sessions = {}
    try:
        copies = {mode: os.path.join(args.work, f"{mode}_no_drivers.sdc") for mode in MODES}
        loads = {mode: constraints_copy(os.path.join(args.constraints, f"{mode}.sdc"), copies[mode]) for mode in MODES}
    except (ViewError, OSError) as error:
        report.check("constraints can be copied without drivers", False, str(error))
        print(f"check_views: {report.failures} failures")
        return 1
    with concurrent.futures.ThreadPoolExecutor(max_workers=SESSIONS) as pool:
        for mode in MODES:
            for corner, _ in CORNERS:
                sessions[mode, corner] = (loads[mode], pool.submit(reference_session, args, mode, corner, spef[corner], copies[mode]))

    # Each view's clock-to-output within 2% of its corner timed alone, and the corners in order
    for mode, (clock, bus) in MODES.items():
        worst = {}
        for corner, name in CORNERS:
            load, future = sessions[mode, corner]
            try:
                timed = future.result()
            except ViewError as error:
                report.check(f"{mode} {name} database timed alone", False, str(error))
                continue
            arcs = tables[mode, corner]
            view_worst = timed_worst = 0.0
            deviation = (0.0, "")
            absent = sorted(port for port in timed if len(arcs.get(port, {})) != 2)
            for port, times in timed.items():
                if port in absent:
                    continue
                for kind, time in times.items():
                    # A timer loads the view's output with the external load and the pin's own capacitance
                    value = interpolate(*arcs[port][kind], load + pin_loads[mode, corner][port])
                    view_worst = max(view_worst, value)
                    timed_worst = max(timed_worst, time)
                    if abs(value / time - 1.0) > abs(deviation[0]):
                        deviation = (value / time - 1.0, f"{port} {kind}")
            if absent:
                report.check(f"{mode} {name} view has a {clock} arc at every {bus} bit", False, " ".join(absent[:6]))
            worst[corner] = view_worst
            report.check(f"{mode} {name} {bus} clock-to-output within {TOLERANCE:.0%} of the database timed alone",
                         abs(deviation[0]) <= TOLERANCE and not absent,
                         f"view {view_worst:.3f} ns, database {timed_worst:.3f} ns at {load * 1000:.0f} fF, "
                         f"largest difference {deviation[0]:+.1%} at {deviation[1]}")
        if len(worst) == 3:
            report.check(f"{mode} {bus} clock-to-output rises from fast to typ to slow",
                         worst["fast"] < worst["typ"] < worst["slow"],
                         f"fast {worst['fast']:.3f}, typ {worst['typ']:.3f}, slow {worst['slow']:.3f} ns")

    print(f"check_views: {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
