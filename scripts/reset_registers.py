#!/usr/bin/env python3
# Registers with a reset value

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIST = os.path.join(ROOT, "tests", "reset_state", "registers.txt")
COMMAND = "python3 scripts/reset_registers.py"
RESET_CELLS = ("$adff", "$adffe")
UNSUPPORTED_CELLS = ("$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff", "$sdffe", "$sdffce")

parser = argparse.ArgumentParser(description="List every register that the RTL resets, with its width and resets")
parser.add_argument("--check", action="store_true", help="compare the RTL with the committed list instead of writing it")
parser.add_argument("--work", default=os.path.join(os.environ.get("BUILD_DIR", os.path.join(ROOT, "build")), "reset_state"))
args = parser.parse_args()

with open(os.path.join(ROOT, "design.json")) as handle:
    design = json.load(handle)
top = design["top"]
resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets") or []]
os.makedirs(args.work, exist_ok=True)

# Read kit cells and macros as black boxes
cell_library = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
sram_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
libraries = [cell_library] + [os.path.join(sram_dir, f"{macro}_typ_1p20V_25C.lib") for macro in design.get("macros") or []]
sources = [os.path.join(ROOT, path) for path in design["files"]]
for path in libraries + sources:
    if not os.path.isfile(path):
        sys.exit(f"reset_registers: missing {path}")
options = [f"-I{os.path.join(ROOT, path)}" for path in design.get("inc") or []]
options += [f"-D{define}" for define in design.get("defines") or []]

# Elaborate flat, with hierarchical names
# opt_dff turns the constant async loads that read_slang writes into async resets. It is kept from inferring
# synchronous resets, because it would take any clear to a constant for one.
netlist = os.path.join(args.work, "registers.json")
script = os.path.join(args.work, "registers.ys")
with open(script, "w") as handle:
    handle.writelines(f"read_liberty -lib {path}\n" for path in libraries)
    handle.write(f"read_slang --top {top} {' '.join(options + sources)}\n")
    handle.write(f"hierarchy -top {top}\nproc\nopt_dff -nodffe -nosdff\nopt_clean\nwrite_json {netlist}\n")
log = os.path.join(args.work, "registers_yosys.log")
print(f"reset_registers: elaborating {top} with yosys (log {log})", flush=True)
with open(log, "w") as handle:
    if subprocess.run(["yosys", script], stdout=handle, stderr=subprocess.STDOUT).returncode:
        sys.exit(f"reset_registers: yosys failed, see {log}")
with open(netlist) as handle:
    module = json.load(handle)["modules"][top]

# Index the driver of each bit and the reset ports
drivers = {}
for name, cell in module["cells"].items():
    if cell["type"] in UNSUPPORTED_CELLS:
        sys.exit(f"reset_registers: {name} is a {cell['type']}, which this list does not cover")
    for pin, bits in cell["connections"].items():
        if cell["port_directions"].get(pin) == "output":
            drivers.update((bit, cell) for bit in bits if isinstance(bit, int))
port_of_bit = {module["ports"][port]["bits"][0]: port for port in resets}


# Find the reset ports behind a reset net, at once (through logic and async resets) or also through clocked stages
def reset_ports(bits, clocked):
    found = set()
    seen = set()
    stack = [bit for bit in bits if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in port_of_bit:
            found.add(port_of_bit[bit])
            continue
        cell = drivers.get(bit)
        if cell is None:
            continue
        pins = cell["connections"]
        if cell["type"] in RESET_CELLS + ("$dff", "$dffe"):
            inputs = (pins.get("ARST", []) + (pins["D"] if clocked else []))
        else:
            inputs = [bit for pin, bits in pins.items() if cell["port_directions"].get(pin) == "input" for bit in bits]
        stack += [bit for bit in inputs if isinstance(bit, int)]
    return found


# List the reset registers under their RTL names
lines = []
for name, cell in module["cells"].items():
    if cell["type"] not in RESET_CELLS:
        continue
    reset = cell["connections"]["ARST"]
    inactive = "1" if cell["parameters"]["ARST_POLARITY"].endswith("0") else "0"
    if reset == [inactive]:
        continue
    if not name.startswith("$driver$"):
        sys.exit(f"reset_registers: register cell {name} has no RTL name")
    at_once = reset_ports(reset, False)
    clocked = reset_ports(reset, True)
    # Add the source's resets to a synchronizer stage, whose value after a release is the far domain's
    if name.endswith((".sync_meta", ".sync_out")):
        clocked |= reset_ports(cell["connections"]["D"], True)
    clocked -= at_once
    columns = [",".join(sorted(ports)) or "-" for ports in (at_once, clocked)]
    lines.append(f"{name[len('$driver$'):]} {len(cell['connections']['Q'])} {columns[0]} {columns[1]}")
lines.sort()
print(f"reset_registers: {len(lines)} registers with a reset in {top}", flush=True)

header = [
    f"# Generated by scripts/reset_registers.py from the RTL of design.json: {COMMAND}",
    "# register width reset_at_once reset_through_clocked_stages",
]
if not args.check:
    with open(LIST, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")
    print(f"reset_registers: wrote {os.path.relpath(LIST, ROOT)}")
    sys.exit(0)

# Compare with the committed list
if not os.path.isfile(LIST):
    sys.exit(f"reset_registers: FAIL, {LIST} is missing")
with open(LIST) as handle:
    committed = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
fresh = {line.split()[0]: line for line in lines}
kept = {line.split()[0]: line for line in committed}
missing = sorted(set(kept) - set(fresh))
extra = sorted(set(fresh) - set(kept))
changed = sorted(name for name in set(kept) & set(fresh) if kept[name] != fresh[name])
for name in missing:
    print(f"missing from the RTL: {name}")
for name in extra:
    print(f"not in the committed list: {name}")
for name in changed:
    print(f"changed: {kept[name]}  ->  {fresh[name]}")
if missing or extra or changed:
    print(f"reset_registers: FAIL, {len(missing)} missing, {len(extra)} extra and {len(changed)} changed against "
          f"{os.path.relpath(LIST, ROOT)}")
    sys.exit(1)
print(f"reset_registers: PASS, the RTL matches the {len(kept)} registers of {os.path.relpath(LIST, ROOT)}")
