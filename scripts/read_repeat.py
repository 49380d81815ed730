#!/usr/bin/env python3
# Repeated-read hold simulation of the SRAM wrapper

import argparse
import json
import os
import re
import shlex
import subprocess
import time

from check_common import CheckError, run, step
from macro_clock import limit_threads

NAME = "read_repeat"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN_FILES = ["rtl/lwe_clock_gate.sv", "rtl/lwe_sram_256x64.sv"]
MODEL_FILES = ["tb/fakeram_256x64.sv", "tb/ICGx1_ASAP7_75t_R.sv"]
RUNS = [
    "+seed=1",
    "+seed=2 +repeat=80",
    "+seed=3 +repeat=25",
    "+seed=4 +phases=3000",
]
FIELDS = ["requests", "reads", "repeats", "skipped", "edges", "writes", "bist", "windows", "test_edges", "resets"]

COUNTS = re.compile(r"^read_repeat: REPEAT_HOLD=([01]): (\d+) requests, (\d+) reads, (\d+) repeated reads, "
                    r"(\d+) repeated reads skipped, (\d+) macro edges, (\d+) writes, (\d+) BIST accesses, "
                    r"(\d+) test-mode windows, (\d+) test-mode edges, (\d+) resets$")
MATCHES = re.compile(r"^read_repeat: (\d+) test-mode edges with a held match$")
ERROR_LINE = re.compile(r"^ERROR cycle (\d+): (.*)$")


def collect_sources(replacements, bench):
    with open(os.path.join(ROOT, "design.json")) as design:
        description = json.load(design)
    for name in DESIGN_FILES:
        if name not in description["files"]:
            raise CheckError(f"{name} is not in the design's file list")
    for name in MODEL_FILES:
        if name not in description["bench"]["files"]:
            raise CheckError(f"{name} is not in the bench's file list")

    # Swap in the replacement files
    swapped = {}
    for item in replacements:
        name, _, path = item.partition("=")
        if name not in DESIGN_FILES or not path:
            raise CheckError(f"--replace {item}: give NAME=PATH with NAME one of {', '.join(DESIGN_FILES)}")
        swapped[name] = os.path.abspath(path)
    sources = [swapped.get(name, os.path.join(ROOT, name)) for name in DESIGN_FILES]
    sources += [os.path.join(ROOT, name) for name in MODEL_FILES]
    sources.append(os.path.abspath(bench))
    for source in sources:
        if not os.path.isfile(source):
            raise CheckError(f"{source} is missing")
    return sources, swapped, description["bench"]["timescale"]


def read_log(log_path):
    with open(log_path) as log:
        lines = log.read().splitlines()
    errors = []
    for line in lines:
        match = ERROR_LINE.match(line)
        if match:
            errors.append(f"{match.group(2)} (cycle {match.group(1)})")
        elif line.startswith("BENCH FAIL:") and not errors:
            errors.append(line.split(": ", 1)[1])
    counts = {}
    for line in lines:
        match = COUNTS.match(line)
        if match:
            counts[int(match.group(1))] = dict(zip(FIELDS, (int(value) for value in match.groups()[1:])))
        match = MATCHES.match(line)
        if match:
            counts["matches"] = int(match.group(1))
    own = [line for line in lines if line.strip() and not line.startswith("- ")]
    passed = bool(own) and own[-1] == "BENCH PASS" and not any(line.startswith("BENCH FAIL") for line in lines)
    return passed, errors, counts


def judge_counts(counts):
    # Name the first count that shows a part of the traffic missing or inconsistent
    for hold in (1, 0):
        if hold not in counts:
            return f"no counts for REPEAT_HOLD={hold} in the log"
        figures = counts[hold]
        for field, text in (("reads", "reads"), ("writes", "writes"), ("bist", "BIST accesses"),
                            ("windows", "test-mode windows"), ("test_edges", "test-mode edges"),
                            ("resets", "resets"), ("repeats", "repeated reads")):
            if figures[field] == 0:
                return f"no {text} with REPEAT_HOLD={hold}"
        if figures["edges"] != figures["requests"] + figures["bist"] - figures["skipped"]:
            return (f"REPEAT_HOLD={hold}: {figures['edges']} macro edges for {figures['requests']} requests, "
                    f"{figures['bist']} BIST accesses and {figures['skipped']} skipped reads")
    if counts[1]["skipped"] == 0:
        return "no repeated read skipped with REPEAT_HOLD=1"
    if counts[1]["skipped"] != counts[1]["repeats"]:
        return f"{counts[1]['skipped']} of {counts[1]['repeats']} repeated reads skipped with REPEAT_HOLD=1"
    if counts[0]["skipped"] != 0:
        return f"{counts[0]['skipped']} repeated reads skipped with REPEAT_HOLD=0"
    if not counts.get("matches"):
        return "no test-mode edge with a held match"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command, as the tool include gives it")
    parser.add_argument("--build", required=True)
    parser.add_argument("--bench", default=os.path.join(ROOT, "tests", "read_repeat_tb.sv"))
    parser.add_argument("--replace", action="append", default=[], metavar="NAME=PATH",
                        help="simulate PATH in place of the design file NAME (rtl/...)")
    parser.add_argument("--runs", nargs="+", default=RUNS, help="plusargs of each run, one string a run")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each run")
    args = parser.parse_args()

    sources, swapped, timescale = collect_sources(args.replace, args.bench)
    for name, path in swapped.items():
        step(NAME, f"{name} replaced by {path}")
    step(NAME, f"{len(sources)} source files, {len(args.runs)} runs, bench {os.path.relpath(args.bench, ROOT)}")

    # Set the bench's time unit ahead of every source
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    unit_file = os.path.join(build, "timescale.sv")
    with open(unit_file, "w") as unit:
        unit.write(f"`timescale {timescale}\n")

    totals = {hold: dict.fromkeys(FIELDS, 0) for hold in (1, 0)}
    matches = 0
    failed = []
    for index, plusargs in enumerate(args.runs):
        log_path = os.path.join(build, f"run{index}.log")
        if os.path.exists(log_path):
            os.remove(log_path)
        arguments = shlex.split(args.sim) + [unit_file] + sources + shlex.split(plusargs)
        if index == 0:
            step(NAME, "simulating: " + " ".join(shlex.quote(word) for word in arguments))
        started = time.monotonic()
        try:
            with open(log_path, "w") as log:
                result = subprocess.run(arguments, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=args.timeout, preexec_fn=limit_threads(args.threads))
        except subprocess.TimeoutExpired:
            raise CheckError(f"run {plusargs} timed out after {args.timeout} s, log in {log_path}")
        except OSError as error:
            raise CheckError(f"the simulator could not start: {error}")
        seconds = time.monotonic() - started

        # Judge the run by the bench's verdict and its counts
        passed, errors, counts = read_log(log_path)
        for hold in (1, 0):
            if hold in counts:
                figures = counts[hold]
                step(NAME, f"{plusargs}: REPEAT_HOLD={hold}: {figures['requests']} requests, {figures['reads']} reads, "
                           f"{figures['skipped']} of {figures['repeats']} repeated reads skipped, "
                           f"{figures['edges']} macro edges, {figures['writes']} writes, {figures['bist']} BIST "
                           f"accesses, {figures['windows']} test-mode windows, {figures['resets']} resets")
        if "matches" in counts:
            step(NAME, f"{plusargs}: {counts['matches']} test-mode edges with a held match")
        for text in errors[:10]:
            print(f"{NAME}: {plusargs}: {text}", flush=True)
        if result.returncode != 0:
            errors.insert(0, f"the simulator exited with {result.returncode}")
        elif not passed and not errors:
            errors.append("the bench did not end with BENCH PASS")
        elif passed:
            problem = judge_counts(counts)
            if problem:
                errors.append(problem)
        if errors:
            failed.append((plusargs, errors[0], log_path))
            step(NAME, f"{plusargs}: FAIL in {seconds:.1f} s, log in {log_path}")
            continue
        for hold in (1, 0):
            for field in FIELDS:
                totals[hold][field] += counts[hold][field]
        matches += counts["matches"]
        step(NAME, f"{plusargs}: pass in {seconds:.1f} s")

    if failed:
        first = failed[0]
        raise CheckError(f"{len(failed)} of {len(args.runs)} runs failed ({', '.join(name for name, _, _ in failed)}); "
                         f"first error in {first[0]}: {first[1]}, log in {first[2]}")

    held, plain = totals[1], totals[0]
    design = f"design.json with {', '.join(swapped)} replaced" if swapped else "design.json"
    return (f"{len(args.runs)} runs: {held['requests']} requests ({held['reads']} reads, {held['writes']} writes), "
            f"{held['skipped']} of {held['repeats']} repeated reads skipped with the hold, {held['edges']} macro "
            f"edges with it and {plain['edges']} without, {held['bist']} BIST accesses, {held['windows']} test-mode "
            f"windows ({matches} edges with a held match), {held['resets']} resets, RTL of {design}")


if __name__ == "__main__":
    run(NAME, main)
