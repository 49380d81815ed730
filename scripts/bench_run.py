#!/usr/bin/env python3
# One run of a bench on the RTL

import argparse
import json
import os
import shlex
import subprocess
import time
import tomllib

from check_common import RTL_KIT_CELLS, CheckError, defines_of, kit_models, run, step, unit_prelude

NAME = "bench_run"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONFIG = os.path.join(ROOT, "signoff", "plaice_lwe.toml")


def bench_build(top):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    main_bench = design["bench"]
    if top == main_bench["top"]:
        return (design["files"] + main_bench["files"], main_bench["timescale"],
                defines_of(design) + defines_of(main_bench))

    # Take an extra bench's files and defines from the sign-off configuration, as sign-off does
    with open(CONFIG, "rb") as handle:
        config = tomllib.load(handle)
    for bench in config.get("extra_bench", []):
        if bench["top"] != top:
            continue

        # Hold a bench that contains the design bench to the pipeline depths of design.json
        holds_main = set(main_bench["files"]) <= set(bench["files"])
        if holds_main and sorted(defines_of(bench)) != sorted(defines_of(main_bench)):
            raise CheckError(f"extra bench {top} holds the design bench with defines {defines_of(bench)}, "
                             f"design.json gives {defines_of(main_bench)}")
        return (design["files"] + bench["files"], bench.get("timescale", main_bench["timescale"]),
                defines_of(design) + defines_of(bench))
    raise CheckError(f"no bench with top {top} in design.json or the sign-off configuration")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command, as the tool include gives it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", required=True, help="the run's plusargs, as one string")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the run")
    args = parser.parse_args()

    files, timescale, defines = bench_build(args.top)
    missing = [name for name in files if not os.path.isfile(os.path.join(ROOT, name))]
    if missing:
        raise CheckError(f"{missing[0]} is missing")
    step(NAME, f"{args.top} {args.plusargs}: {len(files)} source files, defines {' '.join(defines) or 'none'}")

    # Set the bench's time unit and defines ahead of every source
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    unit_file = os.path.join(build, "prelude.sv")
    with open(unit_file, "w") as unit:
        unit.write(unit_prelude(timescale, defines))

    # Simulate from the checkout, where the bench finds its vectors
    log_path = os.path.join(build, "run.log")
    arguments = shlex.split(args.sim) + [unit_file] + files + kit_models(RTL_KIT_CELLS) + shlex.split(args.plusargs)
    allowed = sorted(os.sched_getaffinity(0))[:args.threads]
    started = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(arguments, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout,
                                    preexec_fn=lambda: os.sched_setaffinity(0, allowed))
    except subprocess.TimeoutExpired:
        raise CheckError(f"the run timed out after {args.timeout} s, log in {os.path.relpath(log_path, ROOT)}")
    except OSError as error:
        raise CheckError(f"the simulator could not start: {error}")
    step(NAME, f"simulated in {time.monotonic() - started:.1f} s")

    # Judge the run by the bench's last line
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith(("[", "ERROR", "BENCH FAIL")):
            print(line, flush=True)
    own = [line for line in lines if line.strip() and not line.startswith("- ")]
    failed = [line for line in lines if line.startswith(("ERROR", "BENCH FAIL"))]
    where = os.path.relpath(log_path, ROOT)
    if result.returncode != 0:
        raise CheckError(f"the simulator exited with {result.returncode}, log in {where}")
    if failed:
        raise CheckError(f"{len(failed)} failure lines, first: {failed[0]}, log in {where}")
    if not own or own[-1] != "BENCH PASS":
        raise CheckError(f"the bench did not end with BENCH PASS, log in {where}")
    return f"{args.top} {args.plusargs} passed on the RTL of design.json"


if __name__ == "__main__":
    run(NAME, main)
