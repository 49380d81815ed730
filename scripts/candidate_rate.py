#!/usr/bin/env python3
# Worst-case candidate rate

import argparse
import glob
import hashlib
import json
import os
import re

from check_common import CheckError, run, step

NAME = "candidate_rate"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FIGURE = re.compile(r"^FIGURE\s+(\w+)\s+(\S+)\s*$")


def read_figures(path):
    figures = {}
    passed = False
    with open(path, errors="replace") as log:
        for line in log:
            if line.startswith("FIGURE"):
                match = FIGURE.match(line)
                if not match:
                    raise CheckError(f"{path}: can't read '{line.strip()}'")
                try:
                    figures[match.group(1)] = float(match.group(2))
                except ValueError:
                    raise CheckError(f"{path}: can't read '{line.strip()}'")
            elif line.strip() == "BENCH FAIL":
                raise CheckError(f"{path}: the run failed")
            elif line.strip() == "BENCH PASS":
                passed = True
    return figures, passed


def check_inputs(bench_dir):
    # Compare the sources with the report's hashes
    report = os.path.join(os.path.dirname(bench_dir.rstrip("/")), "report.json")
    if not os.path.isfile(report):
        raise CheckError(f"{report} is missing, so the age of the bench logs is unknown")
    with open(report) as handle:
        inputs = json.load(handle).get("inputs", {})
    stale = []
    for name, digest in inputs.items():
        if name.startswith(("rtl/", "tb/", "tests/")) or name == "design.json":
            path = os.path.join(ROOT, name)
            if not os.path.isfile(path) or hashlib.sha256(open(path, "rb").read()).hexdigest() != digest:
                stale.append(name)
    if not inputs:
        raise CheckError(f"{report} lists no inputs")

    # Compare the bench data by date, since the report hashes no data files
    design = read_design()
    oldest = min(os.path.getmtime(path) for path in glob.glob(os.path.join(bench_dir, "run.*.log")))
    for folder in design["bench"].get("data", []):
        for path in glob.glob(os.path.join(ROOT, folder, "**", "*"), recursive=True):
            if os.path.isfile(path) and os.path.getmtime(path) > oldest:
                stale.append(os.path.relpath(path, ROOT))
    if stale:
        raise CheckError(f"the bench logs in {bench_dir} are from older sources ({', '.join(stale[:3])})")


def read_design():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="glob of the sign-off run's bench logs")
    args = parser.parse_args()

    logs = sorted(glob.glob(args.logs))
    if not logs:
        raise CheckError(f"no bench log matches {args.logs}")
    step(NAME, f"{len(logs)} bench logs in {os.path.dirname(logs[0])}")

    # Read the figures
    worst = None
    lanes = None
    for path in logs:
        figures, passed = read_figures(path)
        for name, value in figures.items():
            if name in ("worst_candidate_cycles", "lanes") and not passed:
                raise CheckError(f"{path} prints {name} but has no BENCH PASS")
        if "worst_candidate_cycles" in figures:
            value = figures["worst_candidate_cycles"]
            step(NAME, f"{os.path.basename(path)}: worst_candidate_cycles {value:g}")
            worst = value if worst is None else max(worst, value)
        if "lanes" in figures:
            if lanes is not None and lanes != figures["lanes"]:
                raise CheckError("the runs print different lane counts")
            lanes = figures["lanes"]
    if worst is None:
        raise CheckError("no run prints FIGURE worst_candidate_cycles")
    if lanes is None or lanes not in (1, 2, 4):
        raise CheckError(f"no run prints a valid FIGURE lanes ({lanes})")

    # Compare with the loop budget
    budget = 80 + 480 / lanes
    step(NAME, f"worst case {worst:g} cycles a candidate at {lanes:g} lanes, budget 80 + 480 / {lanes:g} = {budget:g}")
    misses = []
    if worst > budget:
        misses.append(f"worst case {worst:g} cycles a candidate, above {budget:g}")

    # Refuse logs of older sources
    try:
        check_inputs(os.path.dirname(logs[0]))
    except CheckError as error:
        misses.append(str(error))
    if misses:
        raise CheckError("; ".join(misses))
    return f"worst case {worst:g} cycles a candidate, budget {budget:g} at {lanes:g} lanes, from {os.path.dirname(logs[0])}"


if __name__ == "__main__":
    run(NAME, main)
