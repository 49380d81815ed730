#!/usr/bin/env python3
# Clock tree slew against the constraints' limit

import argparse
import glob
import os
import re
import shlex
import subprocess

from check_common import CheckError, run, step

NAME = "clock_slew"
HERE = os.path.dirname(os.path.abspath(__file__))
FLAGS = {"-clock_path", "-data_path", "-rise", "-fall"}


def join_lines(text):
    # Join continued lines
    lines = []
    for line in text.replace("\\\n", " ").splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            lines.append(line)
    return lines


def clock_limits(sdc_paths):
    limits = []
    for path in sdc_paths:
        with open(path) as handle:
            lines = join_lines(handle.read())
        for line in lines:
            if not re.match(r"set_max_transition\b", line):
                continue
            words = shlex.split(re.sub(r"\[.*\]", "OBJECTS", line))[1:]
            flags = [word for word in words if word.startswith("-")]
            values = [word for word in words if not word.startswith("-") and word != "OBJECTS"]
            unknown = [flag for flag in flags if flag not in FLAGS]
            if unknown or len(values) != 1 or "OBJECTS" not in words:
                raise CheckError(f"{path}: can't read '{line}'")
            try:
                value = float(values[0])
            except ValueError:
                raise CheckError(f"{path}: can't read the limit in '{line}'")
            if value <= 0:
                raise CheckError(f"{path}: the limit in '{line}' is not positive")
            if "-clock_path" in flags:
                limits.append((value, path))
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--constraints", required=True, help="folder of the SDC files")
    parser.add_argument("--modes", nargs="+", default=["func", "bist", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--def", dest="def_path", required=True, help="layout with its clock trees")
    parser.add_argument("--parasitics", required=True,
                        help="the sign-off run's folder of CORNER.spef, or 'estimate' for estimates from the placement")
    parser.add_argument("--build", required=True)
    parser.add_argument("--layout-tool", required=True, help="layout tool command that runs the slew script")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # Look for a slew limit on clock paths
    sdc_paths = sorted(glob.glob(os.path.join(args.constraints, "*.sdc")))
    if not sdc_paths:
        raise CheckError(f"no SDC in {args.constraints}")
    step(NAME, "read " + ", ".join(sdc_paths))
    limits = clock_limits(sdc_paths)
    if not limits:
        return f"not needed, no set_max_transition -clock_path in {len(sdc_paths)} SDC files of {args.constraints}"
    limit, source = min(limits)
    step(NAME, f"limit {limit:g} ps on clock paths, from {source}")

    # Measure every mode at every corner
    if not os.path.isfile(args.def_path):
        raise CheckError(f"{args.def_path} is missing, so the clock tree can't be measured")
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    misses = []
    worst_overall = 0.0
    for mode in args.modes:
        sdc = os.path.join(args.constraints, f"{mode}.sdc")
        if not os.path.isfile(sdc):
            raise CheckError(f"{sdc} is missing")
        for corner in args.corners:
            environment = dict(os.environ, CHECK_DEF=os.path.abspath(args.def_path), CHECK_SDC=os.path.abspath(sdc),
                               CHECK_CORNER=corner, CHECK_LIMIT_PS=str(limit))
            if args.parasitics != "estimate":
                spef = os.path.join(args.parasitics, f"{corner}.spef")
                if not os.path.isfile(spef):
                    raise CheckError(f"{spef} is missing; run sign-off on the layout first")
                if os.path.getmtime(spef) < os.path.getmtime(args.def_path):
                    raise CheckError(f"{spef} is older than {args.def_path}")
                environment["CHECK_SPEF"] = os.path.abspath(spef)
            log_path = os.path.join(build, f"{mode}_{corner}.log")
            step(NAME, f"{mode} at {corner}")
            try:
                with open(log_path, "w") as log:
                    result = subprocess.run(shlex.split(args.layout_tool) + [os.path.join(HERE, "clock_slew.tcl")],
                                            env=environment, cwd=os.path.dirname(HERE), stdout=log,
                                            stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise CheckError(f"{mode} at {corner} took over {args.timeout} s, log in {log_path}")
            except OSError as error:
                raise CheckError(f"the timer could not start: {error}")
            with open(log_path) as log:
                lines = log.read().splitlines()
            summary = [line for line in lines if line.startswith("clock pins ")]
            if result.returncode != 0 or "done" not in lines or len(summary) != 1:
                print("\n".join(lines[-10:]))
                raise CheckError(f"{mode} at {corner} failed (exit {result.returncode}), log in {log_path}")
            match = re.match(r"clock pins (\d+), over (\d+), worst (\S+) ps at (.*)", summary[0])
            if not match or int(match.group(1)) == 0:
                raise CheckError(f"can't read '{summary[0]}'")
            pins, over, worst, where = int(match.group(1)), int(match.group(2)), float(match.group(3)), match.group(4)
            for line in lines:
                if line.startswith("over: "):
                    step(NAME, f"{mode} {corner} {line}")
            step(NAME, f"{mode} at {corner}: {pins} clock pins, worst {worst:.1f} ps at {where}, {over} over")
            worst_overall = max(worst_overall, worst)
            if over:
                misses.append(f"{mode} {corner}: {over} pins over {limit:g} ps (worst {worst:.1f})")
    if misses:
        raise CheckError("; ".join(misses))
    parasitics = "estimated" if args.parasitics == "estimate" else "extracted"
    return (f"worst clock slew {worst_overall:.1f} ps against {limit:g} ps in {', '.join(args.modes)} at "
            f"{', '.join(args.corners)}, {parasitics} parasitics, in {args.def_path}")


if __name__ == "__main__":
    run(NAME, main)
