#!/usr/bin/env python3
# Patched source copy of an ECO

import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "tests/timestamp"]


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL, benches and design file, and apply the ECO's patches.")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the repository's root")
    parser.add_argument("--model", action="store_true", help="copy the reference model too")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    # Start from a fresh copy
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    copied = COPIED + (["model"] if args.model else [])
    for folder in copied:
        shutil.copytree(folder, os.path.join(args.out, folder), ignore=shutil.ignore_patterns("__pycache__"))
    print(f"eco_source: copied {', '.join(copied)} into {args.out}")

    # Apply each patch, which must fit exactly
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--fuzz=0", "-d", args.out,
                                 "-i", os.path.abspath(patch)], capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0:
            sys.stderr.write(result.stderr)
            sys.exit(f"eco_source: {patch} does not apply")
        print(f"eco_source: applied {patch}")

    # Point the design file at the copy
    with open("design.json") as handle:
        design = json.load(handle)
    design["files"] = [os.path.join(args.out, path) for path in design["files"]]
    design["bench"]["files"] = [os.path.join(args.out, path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [os.path.join(args.out, path) for path in design["bench"]["inc"]]
    if args.model:
        design["model"] = os.path.join(args.out, design["model"])
    for path in design["files"] + design["bench"]["files"]:
        if not os.path.isfile(path):
            sys.exit(f"eco_source: {path} is missing from the copy")
    with open(os.path.join(args.out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_source: wrote {args.out}/design.json")


if __name__ == "__main__":
    main()
