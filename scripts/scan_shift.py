#!/usr/bin/env python3
# Scan shift simulation of the layout netlist

import argparse
import os
import re
import shlex
import subprocess

from check_common import CheckError, run, step
from layout_data import Layout, layout_path, trace_chains

NAME = "scan_shift"
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
FLAVORS = ("R", "L", "SL")


def write_models(build, cell_dir):
    # Copy the kit's models once for each threshold voltage
    sources = sorted(name for name in os.listdir(cell_dir) if re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", name))
    if len(sources) != 5:
        raise CheckError(f"{len(sources)} RVT model files in {cell_dir}, 5 expected")
    cells_path = os.path.join(build, "cells.v")
    with open(cells_path, "w") as cells:
        for flavor in FLAVORS:
            for name in sources:
                with open(os.path.join(cell_dir, name)) as source:
                    text = source.read()
                cells.write(re.sub(r"(\bmodule\s+\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavor}", text) + "\n")
    return cells_path


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            names.update(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))
    return names


def used_masters(netlist):
    with open(netlist) as source:
        return set(re.findall(r"^\s+(\w+)\s+\\?\S+\s*\(\s*$", source.read(), re.M))


def pin_threads(count):
    allowed = sorted(os.sched_getaffinity(0))
    return lambda: os.sched_setaffinity(0, allowed[:count])


def command(arguments, log_path, timeout, what, threads):
    step(NAME, f"{what}: {' '.join(shlex.quote(word) for word in arguments)}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                    preexec_fn=pin_threads(threads))
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} timed out after {timeout} s, log in {log_path}")
    except OSError as error:
        raise CheckError(f"{what} could not start: {error}")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        print("\n".join(tail))
        raise CheckError(f"{what} exited with {result.returncode}, log in {log_path}")


def measure(samples, chain, longest):
    # Find every delay at which scan_out repeats scan_in, an unknown bit matching nothing
    bit = 7 - chain
    inputs = [value[bit] for value, _ in samples]
    outputs = [value[bit] for _, value in samples]
    flipped = {"0": "1", "1": "0"}
    matches = []
    for delay in range(1, longest + 1):
        compared = len(samples) - delay
        for polarity in (0, 1):
            if all(inputs[index] in flipped and
                   outputs[index + delay] == (flipped[inputs[index]] if polarity else inputs[index])
                   for index in range(compared)):
                matches.append((delay, polarity))
    return matches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, as the tool include gives it")
    parser.add_argument("--layout-tool", required=True, help="layout tool command that writes the netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--margin", type=int, default=400, help="cycles shifted beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    cell_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")

    # Trace the chains
    def_path = layout_path(args.def_path, NAME)
    chains = trace_chains(Layout(def_path), args.chains)
    for chain in chains:
        step(NAME, f"chain {chain['chain']}: {len(chain['flops'])} flops, "
                   f"{'inverting' if chain['inverted'] else 'not inverting'} from scan_in to scan_out")
    longest = max(len(chain["flops"]) for chain in chains)

    # Write the netlist of the layout
    netlist = os.path.join(build, "netlist.v")
    if os.path.exists(netlist):
        os.remove(netlist)
    os.environ.update(CHECK_DEF=os.path.abspath(def_path), CHECK_NETLIST=netlist)
    command(shlex.split(args.layout_tool) + [os.path.join(HERE, "write_netlist.tcl")],
            os.path.join(build, "netlist.log"), 900, "writing the netlist", args.threads)
    if not os.path.isfile(netlist):
        raise CheckError(f"no netlist was written, log in {build}/netlist.log")

    # Check that every cell has a model
    cells = write_models(build, cell_dir)
    memory_model = os.path.join(ROOT, "tb", "fakeram_256x64.sv")
    missing = used_masters(netlist) - defined_modules([cells, memory_model])
    if missing:
        raise CheckError("no model for " + ", ".join(sorted(missing)))

    # Shift a random pattern in four states from an unknown start
    cycles = longest + args.margin
    log_path = os.path.join(build, "shift.log")
    bench = os.path.join(ROOT, "tests", "scan_shift_tb.sv")
    command(shlex.split(args.sim) + [cells, memory_model, netlist, bench, f"+shift_cycles={cycles}", "+pattern_seed=11"],
            log_path, args.timeout, "simulating", args.threads)

    # Read the samples
    samples = []
    with open(log_path) as log:
        for line in log:
            if line.startswith("SHIFT "):
                words = line.split()
                if len(words) != 4 or int(words[1]) != len(samples) or not all(
                        re.fullmatch(r"[01xXzZ]{8}", word) for word in words[2:]):
                    raise CheckError(f"can't read the sample line '{line.strip()}'")
                samples.append((words[2].lower(), words[3].lower()))
    if len(samples) != cycles:
        raise CheckError(f"{len(samples)} of {cycles} samples in {log_path}")
    step(NAME, f"read {len(samples)} samples")

    # Compare each chain with its structure
    misses = []
    for chain in chains:
        index = chain["chain"]
        expected = (len(chain["flops"]), chain["inverted"])
        matches = measure(samples, index, longest + args.margin // 2)
        if len(matches) == 1:
            delay, polarity = matches[0]
            text = f"chain {index}: measured {delay} cycles, {'inverted' if polarity else 'not inverted'}"
        else:
            text = f"chain {index}: scan_out matches scan_in at {len(matches)} delays"
        if matches == [expected]:
            step(NAME, text + ", as traced")
        else:
            step(NAME, text + f", traced {expected[0]} flops, {'inverted' if expected[1] else 'not inverted'}")
            misses.append(f"chain {index}")
    if misses:
        raise CheckError("scan_out does not repeat scan_in after the traced length on " + ", ".join(misses))
    lengths = [len(chain["flops"]) for chain in chains]
    return f"{len(chains)} chains shift {min(lengths)} to {max(lengths)} cycles, each as traced, in {def_path}"


if __name__ == "__main__":
    run(NAME, main)
