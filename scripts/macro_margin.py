#!/usr/bin/env python3
# Setup margin on functional macro paths

import argparse
import glob
import os
import re
import shlex
import subprocess

from check_common import CheckError, run, step
from layout_data import layout_path

NAME = "macro_margin"
HERE = os.path.dirname(os.path.abspath(__file__))


def check_derate(sdc):
    # Check the macro derate
    folder = os.path.dirname(os.path.abspath(sdc))
    text = ""
    for path in glob.glob(os.path.join(folder, "*.sdc")):
        with open(path) as handle:
            text += handle.read()
    for option in ("-late -cell_delay 1.10", "-late -cell_check 1.10"):
        if not re.search(rf"set_timing_derate\s+{option}\s+\$macros", text) or "fakeram_256x64" not in text:
            raise CheckError(f"the constraints in {folder} carry no macro derate '{option}'")
    step(NAME, f"constraints {sdc}, with the 10% late derate on fakeram_256x64")


def slow_spef(folder, layout):
    spef = os.path.join(folder, "SS.spef")
    if not os.path.isfile(spef):
        raise CheckError(f"{spef} is missing; run sign-off on the layout first")
    if os.path.getmtime(spef) < os.path.getmtime(layout):
        raise CheckError(f"{spef} is older than {layout}; run sign-off on the layout first")
    return spef


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--parasitics", required=True,
                        help="the sign-off run's folder of CORNER.spef, or 'estimate' for estimates from the placement")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--margin", type=float, default=47.0, help="least setup slack in ps")
    parser.add_argument("--layout-tool", required=True, help="layout tool command that runs the timing script")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    check_derate(args.sdc)
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    report = os.path.join(build, "macro_paths.txt")
    log_path = os.path.join(build, "macro_margin.log")
    if os.path.exists(report):
        os.remove(report)

    # Time the layout
    layout = layout_path(args.def_path, NAME)
    environment = dict(os.environ, CHECK_DEF=os.path.abspath(layout), CHECK_SDC=os.path.abspath(args.sdc),
                       CHECK_REPORT=report, CHECK_MARGIN_PS=str(args.margin))
    if args.parasitics == "estimate":
        source = f"parasitics estimated from the placement of {layout}, ideal clocks"
    else:
        environment["CHECK_SPEF"] = os.path.abspath(slow_spef(args.parasitics, layout))
        environment["CHECK_SPEF_SHOWN"] = os.path.relpath(environment["CHECK_SPEF"], os.path.dirname(HERE))
        source = f"extracted parasitics of {layout}, propagated clocks"
    step(NAME, f"timing func at SS with {source}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(args.layout_tool) + [os.path.join(HERE, "macro_margin.tcl")],
                                    env=environment, cwd=os.path.dirname(HERE), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"timing took over {args.timeout} s, log in {log_path}")
    except OSError as error:
        raise CheckError(f"the timer could not start: {error}")
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if re.match(r"(parasitics|macros|macro clock gates|functional start points):", line):
            step(NAME, line)
    if result.returncode != 0 or "done" not in lines or not os.path.isfile(report):
        print("\n".join(lines[-15:]))
        raise CheckError(f"the timing run failed (exit {result.returncode}), log in {log_path}")

    # Read the paths
    paths = {"into": [], "enable": [], "out": []}
    collar = 0
    with open(report) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "collar":
                collar += 1
                continue
            if len(words) != 4 or words[0] not in paths:
                raise CheckError(f"can't read the path line '{line.strip()}'")
            try:
                paths[words[0]].append((float(words[1]), words[2], words[3]))
            except ValueError:
                raise CheckError(f"can't read the slack in '{line.strip()}'")

    # Judge each direction
    misses = []
    for direction, label in (("into", "into the macros"), ("enable", "into the macro clock gates' enables"),
                             ("out", "out of the macros")):
        found = sorted(paths[direction])
        if not found:
            raise CheckError(f"no functional path {label} was found")
        slack, start, end = found[0]
        below = sum(1 for path in found if path[0] < args.margin)
        step(NAME, f"{label}: {len(found)} end points, worst {slack:.1f} ps from {start} to {end}, "
                   f"{below} below {args.margin:.0f} ps")
        if below:
            misses.append(f"{below} paths {label} below {args.margin:.0f} ps (worst {slack:.1f} ps)")
    step(NAME, f"{collar} paths from the macros to the collars' comparators left out")
    step(NAME, "figures are estimates, because the macro's Liberty is typical only")
    if misses:
        raise CheckError("; ".join(misses) + f" ({source})")
    worst = min(path[0] for direction in paths.values() for path in direction)
    return f"worst functional macro path {worst:.1f} ps, none below {args.margin:.0f} ps (estimate, {source})"


if __name__ == "__main__":
    run(NAME, main)
