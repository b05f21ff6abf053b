#!/usr/bin/env python3
"""Summarize the speed grade timing files that scripts/grade_timing.tcl writes: worst and total negative slack and
failing endpoints per mode and corner, the failing endpoints by unit and by path class with the clock skew on their
paths, and the worst path of each class."""

import argparse
import collections
import os
import re
import sys

# Path classes of the failing endpoints, first match wins: (name, start pattern, end pattern)
CLASSES = [
    ("SRAM read to its capture register", r"u_macro/A_DOUT", r""),
    ("accumulator read-modify-write", r"^u_accumulator\.", r"^u_accumulator\.g_sum"),
    ("accumulator step decode", r"^u_accumulator\.step", r""),
    ("lane multiply-accumulate", r"", r"^u_lane\[\d\]\.u_lane\.(total|result)_"),
    ("rotator multiply", r"", r"^u_rotator\.(partial_|sum_|correlation_product)"),
    ("per-beam phase update", r"", r"^u_rotator\.g_beam"),
    ("clock gate enable", r"", r"u_gate/GATE$"),
    ("packet ports", r"^pkt_", r"^pkt_"),
]


def classify(start, end, launch, capture):
    if launch != capture:
        return f"{launch} to {capture} crossing"
    for name, start_pattern, end_pattern in CLASSES:
        if name == "packet ports":
            if re.search(start_pattern, start) or re.search(end_pattern, end):
                return name
            continue
        if (not start_pattern or re.search(start_pattern, start)) and (not end_pattern or re.search(end_pattern, end)):
            return name
    return "other"


def unit(pin):
    name = pin.split("/")[0]
    match = re.match(r"(u_[a-z_]+(\[\d+\])?)", name)
    return match.group(1) if match else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    failing = []
    for path in args.files:
        if not os.path.isfile(path):
            sys.exit(f"grade summary: {path} is missing")
        summary = None
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "summary":
                    summary = fields
                    grade, mode, corner, wns, tns, count = fields[1:7]
                    print(f"{grade} {mode} {corner}: WNS {wns} ns, TNS {tns} ns, {count} failing endpoints")
                elif fields[0] == "path":
                    slack, start, end, launch, capture, launch_at, capture_at = fields[1:8]
                    failing.append((float(slack), start, end, launch, capture, float(launch_at) - float(capture_at)))
                elif fields[0] == "class":
                    print(f"  worst {fields[1]}: slack {fields[2]} ns, clock skew {fields[3]} ns, {fields[4]} to {fields[5]}")
                else:
                    sys.exit(f"grade summary: {path}: unread line {line.strip()}")
        if summary is None:
            sys.exit(f"grade summary: {path} has no summary line")
    if not failing:
        return 0
    for title, key in (("unit", lambda item: unit(item[2])),
                       ("path class", lambda item: classify(item[1], item[2], item[3], item[4]))):
        groups = collections.defaultdict(list)
        for item in failing:
            groups[key(item)].append(item)
        print(f"failing endpoints by {title}:")
        for name, items in sorted(groups.items(), key=lambda pair: min(item[0] for item in pair[1])):
            worst = min(items)
            mean_skew = sum(item[5] for item in items) / len(items)
            print(f"  {name}: {len(items)} endpoints, worst {worst[0]:.3f} ns, total {sum(i[0] for i in items):.3f} ns, "
                  f"skew on the worst path {worst[5]:.3f} ns, mean skew {mean_skew:.3f} ns; worst {worst[1]} to {worst[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
