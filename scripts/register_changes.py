#!/usr/bin/env python3
# Register changes between two synthesized netlists

import argparse
import re
import sys

# Yosys names each flop after its register and the generic cell it was mapped from, for example
# \u_correlator.shift_adjust[3]$_DFFE_PN0P_: the character after the reset polarity is the reset value
FLOP = re.compile(r"^\s*(sg13g2_\w+)\s+\\(\S+)\$_([A-Z]*DFF[A-Z]*)_([PN]+)([01]?)([PN]?)_\s+\(", re.MULTILINE)


def registers(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for cell, register, kind, polarities, value, enable in FLOP.findall(text):
        found[register] = {"cell": cell, "kind": kind + "_" + polarities + value + enable, "reset_value": value}
    if not found:
        sys.exit(f"register_changes: no flop found in {path}")
    print(f"register_changes: {len(found)} registers in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description="List the registers whose cell or reset value differ between two netlists.")
    parser.add_argument("--before", required=True, help="netlist synthesized from the released RTL")
    parser.add_argument("--after", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--out", required=True, help="list of changed registers, one a line")
    args = parser.parse_args()

    before = registers(args.before)
    after = registers(args.after)

    # Compare register by register
    lines = []
    for register in sorted(set(before) - set(after)):
        lines.append(f"removed {register} {before[register]['kind']}")
    for register in sorted(set(after) - set(before)):
        lines.append(f"added {register} {after[register]['kind']}")
    for register in sorted(set(before) & set(after)):
        old = before[register]
        new = after[register]
        if old["kind"] == new["kind"] and old["cell"] == new["cell"]:
            continue
        if old["reset_value"] and new["reset_value"] and old["reset_value"] != new["reset_value"] and old["cell"] == new["cell"]:
            lines.append(f"reset_value {register} {old['reset_value']} {new['reset_value']} {new['cell']}")
        else:
            lines.append(f"changed {register} {old['cell']} {old['kind']} {new['cell']} {new['kind']}")

    # Write the list, which must not be empty
    with open(args.out, "w") as handle:
        for line in lines:
            handle.write(line + "\n")
            print(f"register_changes: {line}")
    if not lines:
        sys.exit("register_changes: the netlists have the same registers")
    print(f"register_changes: {len(lines)} changed, written to {args.out}")


if __name__ == "__main__":
    main()
