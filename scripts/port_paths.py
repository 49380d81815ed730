#!/usr/bin/env python3
# Timed paths between the ports and the macros

import argparse
import os
import re
import shlex
import subprocess

from check_common import CheckError, run, step
from layout_data import layout_path

NAME = "port_paths"
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

ITEMS = (("input_macro", "from inputs to macro pins"),
         ("input_gate", "from inputs to macro clock gate enables"),
         ("macro_output", "from macro outputs to outputs"),
         ("input_output", "from inputs to outputs"))
CONTROLS = (("control_input_register", "inputs to registers"),
            ("control_register_macro", "registers to macro pins"),
            ("control_register_gate", "registers to macro clock gate enables"),
            ("control_macro_register", "macro outputs to registers"),
            ("control_register_output", "registers to outputs"))


def slow_spef(parasitics, layout):
    # Take SS.spef from a sign-off folder, or a SPEF file as it is
    spef = parasitics if os.path.isfile(parasitics) else os.path.join(parasitics, "SS.spef")
    if not os.path.isfile(spef):
        raise CheckError(f"{spef} is missing; run sign-off on the layout first")
    if os.path.getmtime(spef) < os.path.getmtime(layout):
        raise CheckError(f"{spef} is older than {layout}; extract the layout again")
    return os.path.abspath(spef)


def time_mode(args, layout, spef, sdc, build):
    # Run the timing script on one mode in a session of its own
    mode = os.path.splitext(os.path.basename(sdc))[0]
    report = os.path.join(build, f"{mode}.txt")
    log_path = os.path.join(build, f"{mode}.log")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, CHECK_LAYOUT=os.path.abspath(layout), CHECK_SDC=os.path.abspath(sdc),
                       CHECK_REPORT=report, CHECK_GATE_PATTERN=args.gate_pattern)
    if args.macro_master:
        environment["CHECK_MACRO_MASTER"] = args.macro_master
    if spef:
        environment["CHECK_SPEF"] = spef
        environment["CHECK_SPEF_SHOWN"] = os.path.relpath(spef, ROOT)
    step(NAME, f"timing {mode} at SS, log in {log_path}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(args.layout_tool) + [os.path.join(HERE, "port_paths.tcl")],
                                    env=environment, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"timing {mode} took over {args.timeout} s, log in {log_path}")
    except OSError as error:
        raise CheckError(f"the timer could not start: {error}")
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if re.match(r"(parasitics|clocks|ports|macros|macro clock gates):", line):
            step(NAME, f"{mode}: {line}")
    errors = [line for line in lines if re.match(r"\[?(ERROR|Error)", line)]
    if result.returncode != 0 or errors or "done" not in lines or not os.path.isfile(report):
        print("\n".join(lines[-15:]))
        raise CheckError(f"timing {mode} failed (exit {result.returncode}), log in {log_path}")
    return mode, read_report(report)


def read_report(report):
    # Read the counts, paths, case notes and output sources
    found = {"count": {}, "found": {}, "untimed_count": {}, "paths": [], "case": [], "lifted": {},
             "outputs": {}, "skipped": []}
    with open(report) as handle:
        for line in handle:
            words = line.split()
            try:
                if words[0] == "count" and len(words) == 3:
                    found["count"][words[1]] = int(words[2])
                elif words[0] == "found" and len(words) == 3:
                    found["found"][words[1]] = int(words[2])
                elif words[0] == "found_untimed" and len(words) == 3:
                    found["untimed_count"][words[1]] = int(words[2])
                elif words[0] in ("path", "untimed") and len(words) >= 4:
                    found["paths"].append((words[0], words[1], words[2], words[3]))
                elif words[0] == "case" and len(words) >= 5:
                    found["case"].append((words[1], words[2], words[3], int(words[4]), words[5:]))
                elif words[0] == "lifted" and len(words) == 4:
                    found["lifted"][(words[1], words[2])] = int(words[3])
                elif words[0] == "output" and len(words) == 4:
                    found["outputs"][words[1]] = (words[2], int(words[3]))
                elif words[0] == "skipped" and len(words) == 2:
                    found["skipped"].append(words[1])
                else:
                    raise ValueError
            except (IndexError, ValueError):
                raise CheckError(f"can't read the line '{line.strip()}' of {report}")
    return found


def judge(mode, found, args):
    # Check that every item can be judged
    count = found["count"]
    problems = []
    for key in ("macros", "macro_inputs", "macro_outputs", "gates", "gate_inputs", "inputs", "outputs"):
        if key not in count:
            raise CheckError(f"{mode}: the report has no count of {key}")
    if count["macros"] == 0:
        problems.append(f"no macro of {args.macro_master or 'the layout settings'} found")
    if count["gates"] != count["macros"]:
        problems.append(f"found {count['gates']} macro clock gates named {args.gate_pattern} "
                        f"for {count['macros']} macros")
    if count["outputs"] == 0:
        problems.append("no output port found")
    if count["inputs"] == 0:
        problems.append("no input port found")
    for item in found["skipped"]:
        problems.append(f"{item} had nothing to search")

    # Show that each search can find paths where they belong
    for key, label in CONTROLS:
        if key in found["skipped"]:
            continue
        if key not in found["found"]:
            raise CheckError(f"{mode}: the report has no count of {label}")
        step(NAME, f"{mode}: control, timed paths from {label}: {found['found'][key]} end points")
        if found["found"][key] == 0:
            problems.append(f"no timed path from {label}, so an empty search proves nothing")

    # Judge the paths
    for key, label in ITEMS:
        if key in found["skipped"]:
            continue
        if key not in found["found"] or key not in found["untimed_count"]:
            raise CheckError(f"{mode}: the report has no count of paths {label}")
        timed, untimed = found["found"][key], found["untimed_count"][key]
        step(NAME, f"{mode}: paths {label}: {timed} timed end points, {untimed} untimed")
        if timed or untimed:
            first = next(path for path in found["paths"] if path[1] == key)
            problems.append(f"{timed} timed and {untimed} untimed paths {label} "
                            f"(first {first[2]} to {first[3]})")

    # Note the ports that case analysis holds, where they reach a macro or a gate
    for port, value, kind, reached, pins in found["case"]:
        lifted = found["lifted"].get((port, kind), 0)
        if reached or lifted:
            target = "macro pins" if kind == "macro" else "macro clock gate pins"
            step(NAME, f"{mode}: {port} reaches {reached} {target} ({', '.join(pins)}) but is held at {value}, "
                       f"so none is timed; {lifted} end points with the case lifted")

    # Judge the sources of the outputs
    if len(found["outputs"]) != count["outputs"]:
        problems.append(f"{len(found['outputs'])} output sources traced for {count['outputs']} outputs")
    kinds = {"register": [], "tie": []}
    others = []
    for port, (source, stages) in sorted(found["outputs"].items()):
        kind = source.split(":")[0]
        if kind in kinds:
            kinds[kind].append(stages)
        else:
            others.append(f"{port} ({source})")
    registered = kinds["register"]
    step(NAME, f"{mode}: outputs driven by a register through buffers and inverters: {len(registered)}"
               + (f", {min(registered)} to {max(registered)} cells" if registered else ""))
    step(NAME, f"{mode}: outputs driven by a tie: {len(kinds['tie'])}")
    step(NAME, f"{mode}: outputs driven otherwise: {len(others)}")
    if others:
        problems.append(f"{len(others)} outputs not driven by a register or a tie through buffers and inverters "
                        f"alone ({', '.join(others[:3])})")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout, a DEF or an .odb")
    parser.add_argument("--parasitics", required=True,
                        help="the sign-off run's folder of CORNER.spef, an SS SPEF file, or 'estimate' for "
                             "estimates from the placement")
    parser.add_argument("--sdc", nargs="+", required=True, help="one file for each mode")
    parser.add_argument("--build", required=True)
    parser.add_argument("--macro-master", help="master of the macros, by default the layout settings' one")
    parser.add_argument("--gate-pattern", default="*.u_sram.u_macro_gate.u_icg",
                        help="instance names of the macro clock gates")
    parser.add_argument("--layout-tool", required=True, help="layout tool command that runs the timing script")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    layout = layout_path(args.def_path, NAME)
    spef = None if args.parasitics == "estimate" else slow_spef(args.parasitics, layout)
    for sdc in args.sdc:
        if not os.path.isfile(sdc):
            raise CheckError(f"{sdc} is missing")
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    # Time and judge each mode
    problems = []
    modes = []
    for sdc in args.sdc:
        mode, found = time_mode(args, layout, spef, sdc, build)
        modes.append(mode)
        problems += [f"{mode}: {problem}" for problem in judge(mode, found, args)]
    if problems:
        raise CheckError("; ".join(problems))
    source = "extracted parasitics" if spef else "estimated parasitics"
    return (f"no path, timed or untimed, from inputs to macros or their clock gates, from macros to outputs or from "
            f"inputs to outputs, and every output driven by a register or a tie through buffers and inverters, "
            f"in {' and '.join(modes)} at SS ({source}, propagated clocks)")


if __name__ == "__main__":
    run(NAME, main)
