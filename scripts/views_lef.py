#!/usr/bin/env python3
# LEF abstract completion

import argparse
import re
import sys

HEADER = "# Written by make views from the final database: OpenROAD's abstract with antenna figures and full obstructions"


# Gate and diffusion area of every cell pin, the largest entry where a pin lists several layers
def cell_antennas(paths):
    areas = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
                elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and macro and pin:
                    kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                    entry = areas.setdefault((macro, pin), {"gate": 0.0, "diff": 0.0})
                    entry[kind] = max(entry[kind], float(words[1]))
    return areas


def read_ports(path):
    ports = {}
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                current = ports.setdefault(fields[1], {"direction": fields[2], "layers": fields[3].split(), "pins": [], "wires": {}})
            elif fields[0] == "pin":
                current["pins"].append((fields[1], fields[2]))
            elif fields[0] == "wire":
                current["wires"][fields[1]] = float(fields[2])
    return ports


def antenna_lines(name, port, cells):
    gate = diff = 0.0
    for master, pin in port["pins"]:
        if master not in {key[0] for key in cells}:
            sys.exit(f"views_lef: no LEF gives the antenna figures of {master}, on the net of {name}")
        entry = cells.get((master, pin), {"gate": 0.0, "diff": 0.0})
        gate += entry["gate"]
        diff += entry["diff"]
    if port["direction"] == "INPUT" and gate <= 0.0:
        sys.exit(f"views_lef: input {name} reaches no gate")
    if port["direction"] == "OUTPUT" and diff <= 0.0:
        sys.exit(f"views_lef: output {name} has no driver")
    lines = [f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer} ;" for layer, area in sorted(port["wires"].items())]
    if diff > 0.0:
        lines.append(f"    ANTENNADIFFAREA {diff:.4f} ;")
    if gate > 0.0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {gate:.4f} ;")
    return lines


def obstructions(die, full_layers, grid_layer, grid):
    lines = ["  OBS"]
    for layer in full_layers:
        lines += [f"    LAYER {layer} ;", "      RECT {} {} {} {} ;".format(*die)]
    lines += [f"    LAYER {grid_layer} ;", "      RECT {} {} {} {} ;".format(*grid), "  END"]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Add antenna figures and whole-die obstructions to OpenROAD's abstract.")
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--ports", required=True, help="each signal port's net, from the database")
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--die", nargs=4, required=True)
    parser.add_argument("--full-layers", nargs="+", required=True)
    parser.add_argument("--grid-layer", required=True)
    parser.add_argument("--grid", nargs=4, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = cell_antennas(args.cell_lefs)
    ports = read_ports(args.ports)
    with open(args.abstract) as handle:
        lines = handle.read().splitlines()

    # Add each signal pin's figures after its USE line, and replace the obstructions
    output = [HEADER]
    pin = None
    seen = set()
    supplies = {}
    skipping = False
    for line in lines:
        words = line.split()
        if skipping:
            if words == ["END"]:
                skipping = False
                output += obstructions(args.die, args.full_layers, args.grid_layer, args.grid)
            continue
        if words == ["OBS"]:
            skipping = True
            continue
        output.append(line)
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["LAYER"] and pin in ("VDD", "VSS"):
            supplies.setdefault(pin, set()).add(words[1])
        elif words == ["USE", "SIGNAL", ";"]:
            if pin not in ports:
                sys.exit(f"views_lef: the abstract has a pin {pin} that the database does not list")
            output += antenna_lines(pin, ports[pin], cells)
            seen.add(pin)
        elif words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
            if size != (float(args.die[2]) - float(args.die[0]), float(args.die[3]) - float(args.die[1])):
                sys.exit(f"views_lef: abstract size {size} differs from the die")

    # Stop on a port that the abstract left out, or supply pins off TopMetal2
    missing = sorted(set(ports) - seen)
    if missing:
        sys.exit(f"views_lef: the abstract has no pin for {' '.join(missing)}")
    for supply in ("VDD", "VSS"):
        if supplies.get(supply) != {"TopMetal2"}:
            sys.exit(f"views_lef: {supply} pins lie on {sorted(supplies.get(supply, []))}, expected TopMetal2 alone")
    if not any(line == "  OBS" for line in output):
        sys.exit("views_lef: the abstract has no obstructions to replace")

    with open(args.out, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"views_lef: wrote {args.out}, {len(seen)} signal pins with antenna figures")


if __name__ == "__main__":
    main()
