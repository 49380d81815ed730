#!/usr/bin/env python3
# Four-state reset simulation of the RTL

import argparse
import json
import os
import shlex
import subprocess

from check_common import RTL_KIT_CELLS, kit_models, CheckError, run, step

NAME = "reset_xcheck"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def limit_threads(count):
    # Pin the simulator to a few cores
    allowed = sorted(os.sched_getaffinity(0))
    return lambda: os.sched_setaffinity(0, allowed[:count])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command, as the tool include gives it")
    parser.add_argument("--rtl", default=None, help="folder that holds the RTL files of design.json (default: the project)")
    parser.add_argument("--bench", default=os.path.join(ROOT, "tests", "reset_xcheck_tb.sv"))
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    # Collect the sources
    with open(os.path.join(ROOT, "design.json")) as design:
        files = json.load(design)["files"]
    if args.rtl:
        rtl_root = os.path.abspath(args.rtl)
        sources = [os.path.join(rtl_root, os.path.basename(name)) for name in files]
    else:
        rtl_root = ROOT
        sources = [os.path.join(ROOT, name) for name in files]
    sources += [os.path.join(ROOT, "tb", "fakeram_256x64.sv"), os.path.join(ROOT, "tb", "ICGx1_ASAP7_75t_R.sv"),
                os.path.abspath(args.bench)]
    sources += kit_models(RTL_KIT_CELLS)
    for source in sources:
        if not os.path.isfile(source):
            raise CheckError(f"{source} is missing")
    step(NAME, f"{len(files)} RTL files from {os.path.relpath(rtl_root, ROOT)}")

    # Simulate in four states from an all-X start
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    log_path = os.path.join(build, "reset_xcheck.log")
    arguments = shlex.split(args.sim) + sources
    step(NAME, "simulating: " + " ".join(shlex.quote(word) for word in arguments))
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(arguments, cwd=build, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, preexec_fn=limit_threads(args.threads))
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation timed out after {args.timeout} s, log in {log_path}")
    except OSError as error:
        raise CheckError(f"the simulator could not start: {error}")

    # Read the bench's report
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith("reset_xcheck_tb:") or line.startswith("ERROR"):
            print(line, flush=True)
    verdicts = [line for line in lines if line.startswith("reset_xcheck_tb: PASS") or line.startswith("reset_xcheck_tb: FAIL")]
    summary = [line for line in lines if line.startswith("reset_xcheck_tb: checked")]
    if len(summary) == 1 and verdicts == ["reset_xcheck_tb: FAIL"]:
        raise CheckError(summary[0].split(": ", 1)[1] + f", log in {log_path}")
    if result.returncode != 0:
        raise CheckError(f"the simulation exited with {result.returncode}, log in {log_path}")
    if verdicts != ["reset_xcheck_tb: PASS"] or len(summary) != 1:
        raise CheckError(f"the bench did not report a pass, log in {log_path}")
    return summary[0].split(": ", 1)[1]


if __name__ == "__main__":
    run(NAME, main)
