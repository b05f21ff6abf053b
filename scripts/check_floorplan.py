#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys

ORIENT_DEF = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


class Failed(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, title, ok, detail=""):
        status = "PASS" if ok else "FAIL"
        print(f"{status} {title}" + (f": {detail}" if detail else ""))
        if not ok:
            self.failures += 1
        return ok


def plain(name):
    return name.replace("\\", "")


# Settings: only comments, blank lines and 'set name value'
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"set (\w+) (.+)", text)
            if not match:
                raise Failed(f"{path}:{number}: cannot read '{text}'")
            value = match.group(2)
            value = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), value)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings


# LEF: size and pin directions of each macro
def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failed(f"LEF {path} is missing")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "pins": {}, "class": ""}
                    masters[words[1]] = macro
                elif macro is not None and words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif macro is not None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif pin is not None and words[0] == "DIRECTION":
                    macro["pins"][pin] = words[1]
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro is not None and words[0] == "END" and len(words) > 1 and words[1] in masters:
                    macro = None
    return masters


def statements(text):
    return [s.strip() for s in text.split(";") if s.strip()]


# DEF: die, rows, components, pins, blockages and nets
def read_def(path):
    if not os.path.isfile(path):
        raise Failed(f"DEF {path} is missing")
    with open(path) as handle:
        text = handle.read()
    layout = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": [], "wire_layers": set()}
    sections = {"COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES",
                "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "FILLS", "PINPROPERTIES"}
    simple = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
              "TECHNOLOGY", "HISTORY"}
    position = 0
    pattern = re.compile(r"\s*(\S+)")
    while True:
        match = pattern.match(text, position)
        if not match:
            break
        keyword = match.group(1)
        if keyword == "END" and text.startswith("END DESIGN", match.start(1)):
            layout["complete"] = True
            break
        if keyword in sections:
            end = re.compile(r"^\s*END " + keyword + r"\s*$", re.M).search(text, match.end())
            if not end:
                raise Failed(f"{path}: section {keyword} has no end")
            body = text[text.index(";", match.end()) + 1:end.start()]
            read_section(layout, keyword, body)
            position = end.end()
            continue
        if keyword in simple:
            stop = text.index(";", match.end())
            read_statement(layout, text[match.start(1):stop])
            position = stop + 1
            continue
        if keyword.startswith("#"):
            position = text.index("\n", match.end())
            continue
        raise Failed(f"{path}: cannot read '{keyword}' at offset {match.start(1)}")
    if not layout.get("complete"):
        raise Failed(f"{path}: no END DESIGN")
    return layout


def read_statement(layout, statement):
    words = statement.split()
    if words[0] == "UNITS":
        layout["units"] = int(words[3])
    elif words[0] == "DIEAREA":
        numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
        layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    elif words[0] == "ROW":
        x, y = int(words[3]), int(words[4])
        count_x, step_x = int(words[7]), int(words[11])
        layout["rows"].append((x, y, x + count_x * step_x, y))


def read_section(layout, keyword, body):
    if keyword == "COMPONENTS":
        for item in statements(body):
            words = item.lstrip("- ").split()
            name, master = plain(words[0]), words[1]
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
            layout["components"][name] = {
                "master": master,
                "status": placed.group(1) if placed else "UNPLACED",
                "x": int(placed.group(2)) if placed else None,
                "y": int(placed.group(3)) if placed else None,
                "orient": placed.group(4) if placed else None,
            }
    elif keyword == "PINS":
        for item in statements(body):
            words = item.lstrip("- ").split()
            name = plain(words[0])
            net = re.search(r"\+ NET (\S+)", item)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
            use = re.search(r"\+ USE (\w+)", item)
            layout["pins"][name] = {
                "net": plain(net.group(1)) if net else None,
                "layer": layer.group(1) if layer else None,
                "x": int(placed.group(2)) if placed else None,
                "y": int(placed.group(3)) if placed else None,
                "shape": tuple(int(placed.group(2 + i % 2)) + int(layer.group(2 + i)) for i in range(4))
                if placed and layer else None,
                "use": use.group(1) if use else "SIGNAL",
            }
    elif keyword == "BLOCKAGES":
        for item in statements(body):
            if "PLACEMENT" in item:
                for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                    x0, y0, x1, y1 = map(int, rect)
                    layout["blockages"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    elif keyword == "NETS":
        for item in statements(body):
            words = item.lstrip("- ").split()
            name = plain(words[0])
            connections = [(plain(c), p) for c, p in re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])]
            layout["nets"][name] = connections
            for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", item):
                layout["wire_layers"].add(layer)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan-def", help="DEF of the floorplan stage, for the starting utilization")
    parser.add_argument("--global-placement", action="store_true",
                        help="the cells are not legalized yet, so cells inside halos are not judged")
    args = parser.parse_args()
    report = Report()
    try:
        run(args, report)
    except Failed as error:
        report.check("inputs", False, str(error))
    except (OSError, ValueError, KeyError, IndexError) as error:
        report.check("inputs", False, f"{type(error).__name__}: {error}")
    print(f"check_floorplan: {report.failures} failures")
    return 1 if report.failures else 0


def run(args, report):
    for path in (args.def_path, args.chains, args.settings):
        if not os.path.isfile(path):
            raise Failed(f"{path} is missing")
    print(f"check_floorplan: settings {args.settings}")
    settings = read_settings(args.settings)
    lefs = [settings["tech_lef"], settings["stdcell_lef"]]
    lefs += [f"{settings['sram_dir']}/lef/{m}.lef" for m in settings["sram_masters"]]
    masters = read_lef(lefs)
    print(f"check_floorplan: layout {args.def_path}")
    layout = read_def(args.def_path)
    units = layout["units"]
    um = lambda value: value / units

    # Settings of the flow
    # The plan, Floorplan: the outline follows from a 56.1% starting utilization.
    report.check("setting core_utilization is 0.561", float(settings["core_utilization"]) == 0.561, settings["core_utilization"])
    report.check("setting max_aspect_ratio at most 1.6", float(settings["max_aspect_ratio"]) <= 1.6, settings["max_aspect_ratio"])
    metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
    report.check("setting signal layers within Metal1 to Metal5",
                 settings["min_routing_layer"] in metals and settings["max_routing_layer"] == "Metal5",
                 f"{settings['min_routing_layer']} to {settings['max_routing_layer']}")
    report.check("setting halos 40 um on pin edges and 10 um elsewhere",
                 float(settings["halo_pin_edge"]) == 40 and float(settings["halo_other_edge"]) == 10)
    report.check("setting scan chains at most 270 flops", int(settings["scan_max_length"]) <= 270, settings["scan_max_length"])
    report.check("setting no north pins", settings["north_pins"] == [], str(settings["north_pins"]))

    # Outline
    if not layout["rows"]:
        raise Failed("the layout has no rows")
    core = (min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"]),
            max(r[2] for r in layout["rows"]), max(r[1] for r in layout["rows"]) + round(float(settings["row_height"]) * units))
    die = layout["die"]
    width, height = um(core[2] - core[0]), um(core[3] - core[1])
    aspect = max(width, height) / min(width, height)
    report.check("outline aspect ratio at most 1.6", aspect <= 1.6, f"core {width:.2f} x {height:.2f} um, {aspect:.3f}")

    # Utilization
    def utilization(components):
        area = 0.0
        for name, component in components.items():
            master = masters.get(component["master"])
            if master is None:
                raise Failed(f"no LEF for {component['master']} of {name}")
            if component["master"].startswith("sg13g2_fill") or component["master"].startswith("sg13g2_decap"):
                continue
            area += master["size"][0] * master["size"][1]
        return 100 * area / (width * height)

    placed_utilization = utilization(layout["components"])
    report.check("placed utilization at most 70%", placed_utilization <= 70, f"{placed_utilization:.2f}%")
    if args.floorplan_def:
        start = utilization(read_def(args.floorplan_def)["components"])
        report.check("starting utilization 56% within 1 point", abs(start - 56) <= 1, f"{start:.2f}%")

    # SRAM rows and orientations
    beam_master, reference_master = settings["sram_masters"]
    beams = {}
    for name, component in layout["components"].items():
        if component["master"] == beam_master:
            index = re.search(r"\[(\d+)\]", name)
            if not index:
                raise Failed(f"beam SRAM {name} has no index")
            beams[int(index.group(1))] = (name, component)
    references = [(n, c) for n, c in layout["components"].items() if c["master"] == reference_master]
    report.check("eight beam SRAMs and one reference SRAM", sorted(beams) == list(range(8)) and len(references) == 1,
                 f"beams {sorted(beams)}, references {len(references)}")
    if sorted(beams) != list(range(8)) or len(references) != 1:
        raise Failed("cannot check the SRAM rows")

    def box(component):
        w, h = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        return (component["x"], component["y"], component["x"] + round(w * units), component["y"] + round(h * units))

    for k in range(4):
        north_name, north = beams[k]
        south_name, south = beams[k + 4]
        north_box, south_box = box(north), box(south)
        report.check(f"beam {k} in the north row, R0, flush with the north edge",
                     north["orient"] == ORIENT_DEF["R0"] and north_box[3] == core[3] and north["status"] in ("FIXED", "FIRM"),
                     f"{north_name} {north['orient']} top {um(north_box[3]):.2f}, core top {um(core[3]):.2f}")
        report.check(f"beam {k + 4} in the south row, MX, flush with the south edge",
                     south["orient"] == ORIENT_DEF["MX"] and south_box[1] == core[1] and south["status"] in ("FIXED", "FIRM"),
                     f"{south_name} {south['orient']} bottom {um(south_box[1]):.2f}, core bottom {um(core[1]):.2f}")
        report.check(f"beam {k + 4} under beam {k}", north["x"] == south["x"], f"x {um(north['x']):.2f} and {um(south['x']):.2f}")
    gap = (box(beams[5][1])[2], box(beams[6][1])[0])
    gap_width = um(gap[1] - gap[0])
    report.check("south row split two and two around a gap of about 130 um",
                 abs(gap_width - float(settings["clock_gap"])) <= 15 and box(beams[4][1])[2] <= gap[0] and box(beams[7][1])[0] >= gap[1],
                 f"gap {gap_width:.2f} um")
    reference_name, reference = references[0]
    reference_box = box(reference)
    band = (box(beams[4][1])[3], box(beams[0][1])[1])
    centre_x = (reference_box[0] + reference_box[2]) / 2
    report.check("reference SRAM in the middle of the band, pin edge horizontal",
                 band[0] < reference_box[1] and reference_box[3] < band[1]
                 and abs(centre_x - (core[0] + core[2]) / 2) <= 0.05 * (core[2] - core[0])
                 and reference["orient"] in (ORIENT_DEF["R0"], ORIENT_DEF["MX"]),
                 f"{reference_name} {reference['orient']} at x {um(reference_box[0]):.2f} y {um(reference_box[1]):.2f}")

    # Halos: a placement blockage around each SRAM and no cell inside it
    legal = not args.global_placement
    if not legal:
        print("NOTE cells inside halos are not judged before legalization")
    pin_edge, other_edge = float(settings["halo_pin_edge"]), float(settings["halo_other_edge"])
    cells = [(n, box(c)) for n, c in layout["components"].items()
             if masters[c["master"]]["class"] == "CORE" and c["x"] is not None]
    for name, component in [beams[k] for k in range(8)] + references:
        b = box(component)
        pins_south = component["orient"] == ORIENT_DEF["R0"]
        south = round((pin_edge if pins_south else other_edge) * units)
        north = round((other_edge if pins_south else pin_edge) * units)
        side = round(other_edge * units)
        halo = (max(core[0], b[0] - side), max(core[1], b[1] - south), min(core[2], b[2] + side), min(core[3], b[3] + north))
        covered = any(k[0] <= halo[0] and k[1] <= halo[1] and k[2] >= halo[2] and k[3] >= halo[3] for k in layout["blockages"])
        intruders = [n for n, c in cells if overlap(c, halo)] if legal else []
        report.check(f"halo of {name}", covered and not intruders,
                     f"blockage {'present' if covered else 'missing'}, {len(intruders)} cells inside"
                     + (f", for example {intruders[0]}" if intruders else ""))

    # Pin sides
    sides = {"west": settings["west_pins"], "east": settings["east_pins"], "south": settings["south_pins"]}
    wrong = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["shape"] is None:
            wrong.append(f"{name} unplaced")
            continue
        shape = pin["shape"]
        if shape[0] == die[0]:
            side = "west"
        elif shape[2] == die[2]:
            side = "east"
        elif shape[1] == die[1]:
            side = "south"
        elif shape[3] == die[3]:
            side = "north"
        else:
            side = "inside"
        wanted = [s for s, patterns in sides.items() if any(re.fullmatch(p.replace("*", ".*"), name) for p in patterns)]
        if side not in wanted:
            wrong.append(f"{name} on {side}, wanted {wanted or 'none'}")
        elif side == "south" and not gap[0] <= pin["x"] <= gap[1]:
            wrong.append(f"{name} outside the south gap")
        if pin["layer"] not in metals:
            wrong.append(f"{name} on {pin['layer']}")
    signal_pins = [n for n, p in layout["pins"].items() if p["use"] not in ("POWER", "GROUND")]
    report.check("pins west, east and south in the gap, none north", not wrong,
                 f"{len(signal_pins)} pins" + (f"; {'; '.join(wrong[:5])}" if wrong else ""))

    # Routing layers
    above = sorted(layout["wire_layers"] - set(metals))
    report.check("signal wires on Metal1 to Metal5 only", not above,
                 f"{len(layout['wire_layers'])} layers used" + (f", above Metal5: {above}" if above else ""))

    check_chains(args.chains, layout, masters, settings, report)


def check_chains(path, layout, masters, settings, report):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            header = re.fullmatch(r"chain (\d+) domain (\w+) scan_in (\S+) scan_out (\S+) length (\d+)", line.strip())
            if header:
                chains.append({"domain": header.group(2), "in": header.group(3), "out": header.group(4),
                               "length": int(header.group(5)), "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(plain(line.strip()))
            else:
                raise Failed(f"{path}:{number}: cannot read '{line.rstrip()}'")

    # Index the nets by pin
    net_of = {}
    for net, connections in layout["nets"].items():
        for component, pin in connections:
            net_of[(component, pin)] = net
    driver_of = {}
    for net, connections in layout["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                if layout["pins"].get(pin, {}).get("use") != "POWER":
                    driver_of.setdefault(net, ("PIN", pin))
                continue
            master = masters[layout["components"][component]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                driver_of[net] = (component, pin)

    muxes = dict(zip(settings["clock_mux_instances"][1::2], settings["clock_mux_instances"][0::2]))

    def domain(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None or net not in driver_of:
                return None
            component, _pin = driver_of[net]
            for mux, clock in muxes.items():
                if component.startswith(mux + "."):
                    return clock
            net = net_of.get((component, "CLK")) or net_of.get((component, "A"))
        return None

    # Trace a net back through buffers and delay cells, which placement repair adds on chains and ports
    def upstream(net):
        for _ in range(64):
            component, _pin = driver_of.get(net, ("PIN", None))
            if component == "PIN":
                return net
            master = layout["components"][component]["master"]
            if not (master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")):
                return net
            net = net_of.get((component, "A"))
        return net

    scan_masters = set(settings["scan_flop_map"][1::2])
    scan_flops = {n for n, c in layout["components"].items() if c["master"] in scan_masters}
    scan_inputs = [n for n in layout["pins"] if n.startswith("scan_in")]
    report.check("one chain for each scan input", len(chains) == len(scan_inputs),
                 f"{len(chains)} chains, {len(scan_inputs)} scan inputs")
    longest = max((len(c["flops"]) for c in chains), default=0)
    report.check("chains at most 270 flops", longest <= int(settings["scan_max_length"]), f"longest {longest}")
    listed = [f for c in chains for f in c["flops"]]
    report.check("every scan flop on exactly one chain", sorted(listed) == sorted(scan_flops),
                 f"{len(listed)} listed, {len(set(listed))} distinct, {len(scan_flops)} scan flops")

    bad_domain, bad_link, bad_end = [], [], []
    first_stage = settings["sync_first_stage"].replace("*", ".*")
    for index, chain in enumerate(chains):
        domains = {domain(f) for f in chain["flops"]}
        if domains != {chain["domain"]}:
            bad_domain.append(f"chain {index}: {sorted(map(str, domains))}")
        net = layout["pins"].get(chain["in"], {}).get("net")
        for flop in chain["flops"]:
            if net is None or upstream(net_of.get((flop, "SCD"))) != net:
                bad_link.append(f"chain {index} at {flop}")
                break
            net = net_of.get((flop, "Q"))
        else:
            if upstream(layout["pins"].get(chain["out"], {}).get("net")) != net:
                bad_link.append(f"chain {index} at {chain['out']}")
        if chain["flops"] and re.fullmatch(first_stage, chain["flops"][-1]):
            bad_end.append(f"chain {index} ends on {chain['flops'][-1]}")
    report.check("each chain within one clock domain", not bad_domain, "; ".join(bad_domain[:5]))
    report.check("each chain connected from scan_in to scan_out", not bad_link, "; ".join(bad_link[:5]))
    report.check("no chain ends on a synchronizer's first stage", not bad_end, "; ".join(bad_end[:5]))


if __name__ == "__main__":
    sys.exit(main())
