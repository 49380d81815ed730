#!/usr/bin/env python3
# Macro clock gate simulation of the RTL

import argparse
import json
import os
import re
import shlex
import subprocess
import time

from check_common import RTL_KIT_CELLS, kit_models, CheckError, defines_of, run, step, unit_prelude

NAME = "macro_clock"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACROS = 16
RUNS = [
    "+test=reset_core",
    "+test=bist +sram_fault=gen_bank[5]",
    "+test=degenerate +next=rounding +capture=test_mode",
    "+test=bypass",
    "+test=bist_test_mode",
]

SUMMARY = re.compile(r"^macro_clock: (\d+) macros, (\d+) cycles, (\d+) accesses \(fewest \d+\), (\d+) test-mode edges "
                     r"\(fewest \d+\) in (\d+) windows, (\d+) idle cycles held; faults: (.*)$")
MACRO_LINE = re.compile(r"^macro_clock: (\S+): (\d+) cycles, (\d+) accesses, (\d+) test-mode edges, "
                        r"(\d+) idle cycles held$")
ERROR_LINE = re.compile(r"^ERROR at (\S+ ps) \(core cycle (\d+), run \S+\): (.*)$")


def limit_threads(count):
    # Pin the simulator to a few cores
    allowed = sorted(os.sched_getaffinity(0))
    return lambda: os.sched_setaffinity(0, allowed[:count])


def collect_sources(replacements, bench):
    with open(os.path.join(ROOT, "design.json")) as design:
        description = json.load(design)
    files = description["files"]

    # Swap in the replacement files
    swapped = {}
    for item in replacements:
        name, _, path = item.partition("=")
        if name not in files or not path:
            raise CheckError(f"--replace {item}: give NAME=PATH with NAME from the design's file list")
        swapped[name] = os.path.abspath(path)
    sources = [swapped.get(name, os.path.join(ROOT, name)) for name in files]
    sources += [os.path.join(ROOT, name) for name in description["bench"]["files"]]
    sources.append(os.path.abspath(bench))
    sources += kit_models(RTL_KIT_CELLS)
    for source in sources:
        if not os.path.isfile(source):
            raise CheckError(f"{source} is missing")
    defines = defines_of(description) + defines_of(description["bench"])
    return sources, swapped, description["bench"]["timescale"], defines


def read_log(log_path):
    with open(log_path) as log:
        lines = log.read().splitlines()
    errors = []
    for line in lines:
        match = ERROR_LINE.match(line)
        if match:
            errors.append(f"{match.group(3).removesuffix(' (reported once)')} at {match.group(1)}")
        elif line.startswith("BENCH FAIL:"):
            errors.append(line.split(": ", 1)[1])
    summaries = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    macros = {}
    for line in lines:
        match = MACRO_LINE.match(line)
        if match:
            macros[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    # Take the verdict from the last line of the bench, after the simulator's own report
    own = [line for line in lines if line.strip() and not line.startswith("- ")]
    passed = bool(own) and own[-1] == "BENCH PASS" and not any(line.startswith("BENCH FAIL") for line in lines)
    return passed, errors, summaries[-1] if summaries else None, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command, as the tool include gives it")
    parser.add_argument("--build", required=True)
    parser.add_argument("--bench", default=os.path.join(ROOT, "tests", "macro_clock_tb.sv"))
    parser.add_argument("--replace", action="append", default=[], metavar="NAME=PATH",
                        help="simulate PATH in place of the design file NAME (rtl/...)")
    parser.add_argument("--runs", nargs="+", default=RUNS, help="plusargs of each run, one string a run")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    args = parser.parse_args()

    sources, swapped, timescale, defines = collect_sources(args.replace, args.bench)
    for name, path in swapped.items():
        step(NAME, f"{name} replaced by {path}")
    step(NAME, f"{len(sources)} source files, {len(args.runs)} runs, bench {os.path.relpath(args.bench, ROOT)}")

    # Set the bench's time unit and the design bench's defines ahead of every source, since none of them sets them
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    unit_file = os.path.join(build, "prelude.sv")
    with open(unit_file, "w") as unit:
        unit.write(unit_prelude(timescale, defines))

    # Simulate each run from the checkout, where the bench finds its vectors
    accessed = {}
    test_edges = {}
    totals = {"cycles": 0, "accesses": 0, "test_edges": 0, "windows": 0, "held": 0}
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
        passed, errors, summary, macros = read_log(log_path)
        if summary:
            print(summary.group(0), flush=True)
        for text in errors[:10]:
            print(f"{NAME}: {plusargs}: {text}", flush=True)
        if result.returncode != 0:
            errors.insert(0, f"the simulator exited with {result.returncode}")
        elif not summary:
            errors.insert(0, "no macro clock summary in the log")
        elif int(summary.group(1)) != MACROS or len(macros) != MACROS:
            errors.insert(0, f"{summary.group(1)} macros checked, expected {MACROS}")
        if not passed and not errors:
            errors.append("the bench did not end with BENCH PASS")
        if errors or not passed:
            failed.append((plusargs, errors[0], log_path))
            step(NAME, f"{plusargs}: FAIL in {seconds:.1f} s, log in {log_path}")
            continue
        for path, (accesses, edges) in macros.items():
            accessed[path] = accessed.get(path, 0) + accesses
            test_edges[path] = test_edges.get(path, 0) + edges
        for group, key in enumerate(totals, start=2):
            totals[key] += int(summary.group(group))
        step(NAME, f"{plusargs}: pass in {seconds:.1f} s")

    if failed:
        first = failed[0]
        raise CheckError(f"{len(failed)} of {len(args.runs)} runs failed ({', '.join(name for name, _, _ in failed)}); "
                         f"first error in {first[0]}: {first[1]}, log in {first[2]}")

    # Require every macro to be accessed and to see test-mode edges in some run
    idle = sorted(path for path, count in accessed.items() if count == 0)
    if idle:
        raise CheckError(f"{len(idle)} macros never accessed outside test mode, first {idle[0]}")
    unclocked = sorted(path for path, count in test_edges.items() if count == 0)
    if unclocked:
        raise CheckError(f"{len(unclocked)} macros saw no edge in test mode, first {unclocked[0]}")
    design = f"design.json with {', '.join(swapped)} replaced" if swapped else "design.json"
    return (f"{len(args.runs)} runs, {len(accessed)} macros: {totals['cycles']} macro cycles, {totals['accesses']} "
            f"accesses each with its own edge, {totals['test_edges']} test-mode edges in {totals['windows']} windows, "
            f"{totals['held']} idle cycles with the output held, RTL of {design}")


if __name__ == "__main__":
    run(NAME, main)
