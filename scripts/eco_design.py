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
    parser.add_argument("--runs", help="file of extra bench runs, one line of plusargs each")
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

    # Add the runs of the new tests
    if args.runs:
        with open(args.runs) as handle:
            runs = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        bench["plusargs"] += [run for run in runs if run not in bench["plusargs"]]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: wrote {args.out} with {len(design['files'])} RTL files")


if __name__ == "__main__":
    main()
