#!/usr/bin/env python3
# Design file of the patched sources

import argparse
import json
import os
import sys


def moved(path, prefix):
    if not os.path.exists(os.path.join(prefix, path)):
        sys.exit(f"eco_design: {path} has no copy under {prefix}")
    return os.path.join(prefix, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True, help="folder that holds the patched copies")
    parser.add_argument("--runs", help="file of runs extended with new tests, one 'OLD => NEW' line each")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Point every source, bench file, data folder and the model at its copy
    design["files"] = [moved(path, args.prefix) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.prefix) for path in bench["files"]]
    bench["data"] = [moved(path, args.prefix) for path in bench["data"]]
    design["model"] = moved(design["model"], args.prefix)

    # Extend runs with the new tests. A line "OLD => NEW" gives a run its new
    # plusargs, which keep the old ones, so that no run and no check is lost.
    if args.runs:
        with open(args.runs) as handle:
            lines = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        for line in lines:
            if "=>" not in line:
                sys.exit(f"eco_design: '{line}' in {args.runs} is not 'OLD => NEW'")
            old, new = (part.strip() for part in line.split("=>", 1))
            if old not in bench["plusargs"]:
                sys.exit(f"eco_design: no bench run '{old}' to extend")
            if not new.startswith(old + " "):
                sys.exit(f"eco_design: '{new}' does not keep the plusargs of '{old}'")
            bench["plusargs"][bench["plusargs"].index(old)] = new

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: wrote {args.out} with {len(design['files'])} RTL files")


if __name__ == "__main__":
    main()
