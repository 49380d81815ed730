#!/usr/bin/env python3
# Project checks on damaged inputs

import argparse
import glob
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

from check_common import CheckError
from layout_data import Layout, trace_chains

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        raise CheckError(f"can't damage {what}: '{old.strip()}' found {text.count(old)} times")
    return text.replace(old, new)


def read(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def net_statement(text, start_of_nets, token):
    # Find a connection's net
    at = text.find(token, start_of_nets)
    if at < 0:
        raise CheckError(f"no net holds '{token}'")
    begin = text.rfind("\n    - ", start_of_nets, at)
    end = text.find(";", at)
    return begin + 1, end


def move_connection(text, token, onto_token):
    # Move a pin to another net
    nets = text.find("\nNETS ")
    begin, end = net_statement(text, nets, token)
    statement = text[begin:end].replace(" " + token, "", 1)
    text = text[:begin] + statement + text[end:]
    begin, end = net_statement(text, nets, onto_token)
    statement = text[begin:end].replace(onto_token, f"{onto_token} {token}", 1)
    return text[:begin] + statement + text[end:]


def drop_connection(text, token):
    nets = text.find("\nNETS ")
    begin, end = net_statement(text, nets, token)
    return text[:begin] + text[begin:end].replace(" " + token, "", 1) + text[end:]


def damage_scan_enable(placed, out):
    # Move SE of one flop in the middle of chain 3 onto bist_start, which the trace through SI pins can't see
    chain = trace_chains(Layout(placed), 8)[3]
    flop = chain["flops"][len(chain["flops"]) // 2]
    return write(out, move_connection(read(placed), f"( {flop} SE )", "( PIN bist_start )")), flop


def damage_bypass(placed, out):
    # Bypass 100 flops of chain 0
    chain = trace_chains(Layout(placed), 8)[0]
    first, skipped, after = chain["flops"][100], chain["flops"][101], chain["flops"][201]
    text = drop_connection(read(placed), f"( {skipped} SI )")
    return write(out, move_connection(text, f"( {after} SI )", f"( {first} QN )"))


def damage_slvt(placed, out):
    text = read(placed)
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    components = re.sub(r"(_ASAP7_75t_)R( \+)", r"\1SL\2", text[start:end])
    return write(out, text[:start] + components + text[end:])


def damage_macros(floorplan, out):
    # Remove two macros
    text = read(floorplan)
    lines = text.split("\n")
    macros = [index for index, line in enumerate(lines) if re.match(r"\s+- \S+ fakeram_256x64 ", line)]
    if len(macros) < 2:
        raise CheckError(f"{floorplan} holds {len(macros)} macros")
    for index in reversed(macros[:2]):
        del lines[index]
    text = "\n".join(lines)
    count = int(re.search(r"\nCOMPONENTS (\d+) ;", text).group(1))
    text = replace_once(text, f"\nCOMPONENTS {count} ;", f"\nCOMPONENTS {count - 2} ;", floorplan)
    return write(out, text)


def damage_outline(placed, out):
    # Widen the die by one site
    text = read(placed)
    die = re.search(r"\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    if not die:
        raise CheckError(f"{placed} has no DIEAREA line of two points")
    x0, y0, x1, y1 = die.groups()
    return write(out, text.replace(die.group(0), f"\nDIEAREA ( {x0} {y0} ) ( {int(x1) + 54} {y1} ) ;", 1))


def damage_period(constraints, out_dir):
    # Shorten both periods by 15%
    os.makedirs(out_dir, exist_ok=True)
    for path in glob.glob(os.path.join(constraints, "*.sdc")):
        shutil.copy(path, out_dir)
    path = os.path.join(out_dir, "clocks_core_axi.sdc")
    text = replace_once(read(path), "-period 943 ", "-period 800 ", path)
    text = replace_once(text, "-period 1886 -waveform {0 943}", "-period 1600 -waveform {0 800}", path)
    write(path, text)
    return os.path.join(out_dir, "func.sdc")


def damage_slew_limit(constraints, out_dir, line):
    os.makedirs(out_dir, exist_ok=True)
    for path in glob.glob(os.path.join(constraints, "*.sdc")):
        shutil.copy(path, out_dir)
    path = os.path.join(out_dir, "clocks_core_axi.sdc")
    write(path, read(path) + "\n" + line + "\n")
    return out_dir


def damage_figure(benches, out_dir):
    # Raise the worst case in the first complete set of logs
    complete = [bench for bench in benches
                if all(any(f"FIGURE {figure} " in read(path) for path in glob.glob(os.path.join(bench, "run.*.log")))
                       for figure in ("worst_candidate_cycles", "lanes"))]
    if not complete:
        raise CheckError("no complete bench logs in " + ", ".join(benches))
    bench = complete[0]
    os.makedirs(os.path.join(out_dir, "bench"), exist_ok=True)
    report = os.path.join(os.path.dirname(bench.rstrip("/")), "report.json")
    if os.path.isfile(report):
        shutil.copy(report, out_dir)
    for path in glob.glob(os.path.join(bench, "run.*.log")):
        text = read(path)
        if "FIGURE worst_candidate_cycles" in text:
            text = re.sub(r"FIGURE worst_candidate_cycles \d+", "FIGURE worst_candidate_cycles 333", text)
        write(os.path.join(out_dir, "bench", os.path.basename(path)), text)
    return os.path.join(out_dir, "bench", "run.*.log")


def damage_reset(out_dir):
    # Drop the reset of bist_done
    os.makedirs(out_dir, exist_ok=True)
    for path in glob.glob(os.path.join(ROOT, "rtl", "*.sv")):
        shutil.copy(path, out_dir)
    path = os.path.join(out_dir, "lwe_mbist.sv")
    write(path, replace_once(read(path), "      running <= 1'b0;\n      done <= 1'b0;\n",
                             "      running <= 1'b0;\n", path))
    return out_dir


def hold_bypass_select(out_dir):
    # Take the wrapper's read data from the macro in test mode too
    wrapper = os.path.join(ROOT, "rtl", "lwe_sram_256x64.sv")
    text = read(wrapper)
    macro_output = re.search(r"\.rd_out\s*\(\s*(\w+)\s*\)", text)
    if not macro_output:
        raise CheckError(f"no rd_out connection in {wrapper}")
    source = macro_output.group(1)
    assignment = r"(?<![\w.])rdata\s*=(?!=)\s*([^;]+);"
    assignments = re.findall(assignment, text)
    if not any(value.strip() != source for value in assignments):
        raise CheckError(f"{wrapper} has no assignment of rdata other than {source}")
    text = re.sub(assignment, f"rdata = {source};", text)
    return write(os.path.join(out_dir, "lwe_sram_256x64.sv"), text)


def tie_macro_gate(out_dir, port, value):
    # Tie one input of the macro's clock gate in a copy of the wrapper
    wrapper = os.path.join(ROOT, "rtl", "lwe_sram_256x64.sv")
    text = read(wrapper)
    gate = re.search(r"lwe_clock_gate\s+u_macro_gate\s*\(.*?\);", text, re.S)
    if not gate:
        raise CheckError(f"no u_macro_gate in {wrapper}")
    connection = re.compile(rf"\.{port}\s*\([^()]*\)")
    if len(connection.findall(gate.group(0))) != 1:
        raise CheckError(f"u_macro_gate in {wrapper} has no single .{port} connection")
    damaged = connection.sub(f".{port} ({value})", gate.group(0))
    return write(os.path.join(out_dir, "lwe_sram_256x64.sv"), text.replace(gate.group(0), damaged, 1))


def damage_hold(out_dir, statement, old, new, what):
    # Change one part of one statement of the hold in a copy of the wrapper
    wrapper = os.path.join(ROOT, "rtl", "lwe_sram_256x64.sv")
    text = read(wrapper)
    found = re.findall(statement, text, re.S)
    if len(found) != 1:
        raise CheckError(f"can't damage {what}: {len(found)} statements of '{statement}' in {wrapper}")
    damaged, count = re.subn(old, new, found[0])
    if count != 1:
        raise CheckError(f"can't damage {what}: '{old}' found {count} times in '{found[0].strip()}'")
    return write(os.path.join(out_dir, "lwe_sram_256x64.sv"), text.replace(found[0], damaged, 1))


def place_copy(folder, wrapper, threads):
    # Synthesize and place the RTL with the damaged wrapper in a build of its own
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    original = "rtl/lwe_sram_256x64.sv"
    if original not in files:
        raise CheckError(f"{original} is not in the design's file list")
    rtl = [wrapper if name == original else name for name in files]
    log_path = os.path.join(folder, "place.log")
    arguments = ["make", "--no-print-directory", "place", f"SYNTH_DIR={folder}/synth", f"FLOW_BUILD={folder}/flow",
                 "RTL=" + " ".join(rtl), f"SYNTH_THREADS={threads}", f"PNR_THREADS={threads}"]
    print(f"selftest scan_capture: placing the damaged RTL, log in {log_path}", flush=True)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(arguments, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    except subprocess.TimeoutExpired:
        raise CheckError(f"placing the damaged RTL timed out, log in {log_path}")
    if result.returncode != 0:
        raise CheckError(f"placing the damaged RTL failed, log in {log_path}")
    layout = os.path.join(folder, "flow", "3_place.def")
    if not os.path.isfile(layout):
        raise CheckError(f"{layout} was not written")
    return layout


def bypass_flops(placed, wrapper_index):
    # List the bypass flops of one wrapper by bit
    wrappers = {}
    for name, master in Layout(placed, nets=False).components.items():
        match = re.match(r"^(.+)\.bypass_q(?:_reg)?\\?\[(\d+)\\?\](?:\$\S*)?$", name)
        if match and master.startswith("SDFH"):
            wrappers.setdefault(match.group(1), {})[int(match.group(2))] = name
    if len(wrappers) <= wrapper_index:
        raise CheckError(f"{placed} holds bypass flops in {len(wrappers)} wrappers")
    wrapper = sorted(wrappers)[wrapper_index]
    return wrapper, wrappers[wrapper]


def damage_bypass_data(placed, out):
    # Feed bits 10 to 63 of one bypass word from the data of bit 10
    wrapper, flops = bypass_flops(placed, 0)
    if sorted(flops) != list(range(64)):
        raise CheckError(f"{wrapper} has {len(flops)} bypass flops")
    text = read(placed)
    for bit in range(11, 64):
        text = move_connection(text, f"( {flops[bit]} D )", f"( {flops[10]} D )")
    return write(out, text), wrapper


def enable_in_shift(placed, out):
    # Drive one macro's chip enable from scan_en
    macros = sorted(name for name, master in Layout(placed, nets=False).components.items()
                    if master == "fakeram_256x64")
    if not macros:
        raise CheckError(f"no macro in {placed}")
    return write(out, move_connection(read(placed), f"( {macros[0]} ce_in )", "( PIN scan_en )")), macros[0]


def truncate(path, out):
    # Cut the layout short in its nets
    text = read(path)
    return write(out, text[:text.find("\nNETS ") + len(text) // 20])


def damage_figure_line(benches, out_dir):
    # Garble the worst-case figure
    logs = damage_figure(benches, out_dir)
    for path in glob.glob(logs):
        text = read(path)
        write(path, text.replace("FIGURE worst_candidate_cycles 333", "FIGURE worst_candidate_cycles 3 33"))
    return logs


def expect_failure(name, arguments, reason):
    print(f"selftest {name}: {' '.join(shlex.quote(word) for word in arguments)}", flush=True)
    result = subprocess.run(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = result.stdout.splitlines()
    verdict = [line for line in lines if line.startswith(f"FAIL {name}:") or line.startswith(f"PASS {name}:")]
    print(f"selftest {name}: " + (verdict[-1] if verdict else "no verdict line"), flush=True)
    if result.returncode == 0 or not verdict or not verdict[-1].startswith("FAIL") or not re.search(reason, verdict[-1]):
        print("\n".join(lines[-20:]))
        print(f"selftest {name}: the bad input was not caught as expected ('{reason}')", flush=True)
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--bench", nargs="+", required=True, help="folders of bench logs, the first complete one is used")
    parser.add_argument("--sim", required=True)
    parser.add_argument("--layout-tool", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--capture-build", required=True, help="build folder of the damaged wrapper's layout")
    parser.add_argument("--only", nargs="+")
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    python = [sys.executable]
    script = lambda name: os.path.join(HERE, f"{name}.py")
    absent = os.path.join(build, "absent")
    tool = ["--layout-tool", args.layout_tool]
    cases = []

    def case(name):
        return args.only is None or name in args.only

    try:
        if case("scan_shift"):
            folder = os.path.join(build, "scan_shift")
            layout, flop = damage_scan_enable(args.placed, os.path.join(folder, "damaged.def"))
            print(f"selftest scan_shift: SE of {flop} moved from scan_en to bist_start", flush=True)
            common = ["--build", folder, "--sim", args.sim, *tool, "--threads", str(args.threads)]
            cases.append(("scan_shift", "one flop's SE on bist_start",
                          [*python, script("scan_shift"), "--def", layout, *common], "does not repeat scan_in"))
            cases.append(("scan_shift", "missing layout",
                          [*python, script("scan_shift"), "--def", absent + ".def", *common], "is missing"))
        if case("scan_capture"):
            folder = os.path.join(build, "scan_capture")
            common = ["--build", folder, "--sim", args.sim, *tool, "--threads", str(args.threads)]
            capture_build = os.path.abspath(args.capture_build)
            wrapper = hold_bypass_select(os.path.join(capture_build, "rtl"))
            print(f"selftest scan_capture: read data of {wrapper} held at the macro", flush=True)
            layout = place_copy(capture_build, wrapper, args.threads)
            cases.append(("scan_capture", "bypass multiplexer held at the macro",
                          [*python, script("scan_capture"), "--def", layout, *common], "unknown after the capture"))
            layout, macro = enable_in_shift(args.placed, os.path.join(folder, "enabled.def"))
            print(f"selftest scan_capture: ce_in of {macro} moved onto scan_en", flush=True)
            cases.append(("scan_capture", "one macro enabled by scan_en",
                          [*python, script("scan_capture"), "--def", layout, *common], "not idle at every edge"))
            layout, wrapper = damage_bypass_data(args.placed, os.path.join(folder, "folded.def"))
            print(f"selftest scan_capture: bits 10 to 63 of {wrapper}.bypass_q fed from bit 10", flush=True)
            cases.append(("scan_capture", "bypass word fed from one data bit",
                          [*python, script("scan_capture"), "--def", layout, *common],
                          "^(?!.*unknown after).*without the expected bypass word"))
            cases.append(("scan_capture", "missing layout",
                          [*python, script("scan_capture"), "--def", absent + ".def", *common], "is missing"))
        if case("reset_xcheck"):
            folder = os.path.join(build, "reset_xcheck")
            rtl = damage_reset(os.path.join(folder, "rtl"))
            common = ["--build", folder, "--threads", str(args.threads)]
            cases.append(("reset_xcheck", "bist_done without reset",
                          [*python, script("reset_xcheck"), "--sim", args.sim, "--rtl", rtl, *common],
                          "with an unknown control output"))
            cases.append(("reset_xcheck", "simulation time-out",
                          [*python, script("reset_xcheck"), "--sim", args.sim, "--timeout", "0", *common], "timed out"))
            cases.append(("reset_xcheck", "missing simulator",
                          [*python, script("reset_xcheck"), "--sim", absent, *common], "could not start"))
        if case("macro_clock"):
            folder = os.path.join(build, "macro_clock")
            ties = (("enabled", "gate enable stuck at 1", "en", "1'b1", "edge with ce_in 0 outside test mode"),
                    ("disabled", "gate enable stuck at 0", "en", "1'b0", "no macro clock edge at the core edge"),
                    ("test_low", "gate test enable tied low", "test_en", "1'b0", "test mode did not reach the macro"))
            for key, label, port, value, reason in ties:
                wrapper = tie_macro_gate(os.path.join(folder, key), port, value)
                print(f"selftest macro_clock: .{port} of u_macro_gate tied to {value} in {wrapper}", flush=True)
                cases.append(("macro_clock", label,
                              [*python, script("macro_clock"), "--sim", args.sim, "--replace",
                               f"rtl/lwe_sram_256x64.sv={wrapper}", "--build", os.path.join(folder, key),
                               "--threads", str(args.threads)], reason))
            cases.append(("macro_clock", "missing simulator",
                          [*python, script("macro_clock"), "--sim", absent, "--build", os.path.join(folder, "absent"),
                           "--threads", str(args.threads)], "could not start"))
        if case("read_repeat"):
            folder = os.path.join(build, "read_repeat")
            held_valid = r"always_ff\s*@\(posedge clk\)\s*begin\s*if\s*\([^)]*\)\s*held_valid\s*<=.*?\bend\b"
            repeat_read = r"assign\s+repeat_read\s*=\s*[^;]*held_valid[^;]*;"
            bypass = r"bypass_q\s*<=[^;]*;"
            damages = (("write_kept", "a write keeps held_valid", held_valid, r"~\s*macro_we\s*&\s*", "",
                        "after a write got no macro edge"),
                       ("bist_skipped", "BIST accesses may be skipped", repeat_read, r"~\s*sel_q\s*&\s*", "",
                        r"BIST \w+ of \w+ got no macro edge"),
                       ("test_kept", "test_mode keeps held_valid", held_valid, r"\s*\|\|\s*test_mode\b", "",
                        "after the test-mode cycle, expected"),
                       ("no_hold", "repeat condition never true", repeat_read, r"=\s*[^;]*;", "= 1'b0;",
                        r"repeated read of \w+ got a macro edge"),
                       ("match_unfolded", "bypass bit 8 without the match", bypass, r"\s*\^\s*repeat_read\b", "",
                        r"test-mode cycle that matches the held read of \w+"))
            for key, label, statement, old, new, reason in damages:
                wrapper = damage_hold(os.path.join(folder, key), statement, old, new, label)
                print(f"selftest read_repeat: {label} in {wrapper}", flush=True)
                cases.append(("read_repeat", label,
                              [*python, script("read_repeat"), "--sim", args.sim, "--replace",
                               f"rtl/lwe_sram_256x64.sv={wrapper}", "--build", os.path.join(folder, key),
                               "--threads", str(args.threads)], reason))
            cases.append(("read_repeat", "missing simulator",
                          [*python, script("read_repeat"), "--sim", absent, "--build", os.path.join(folder, "absent"),
                           "--threads", str(args.threads)], "could not start"))
        if case("macro_margin"):
            folder = os.path.join(build, "macro_margin")
            sdc = damage_period(args.constraints, os.path.join(folder, "constraints"))
            cases.append(("macro_margin", "periods 15% shorter",
                          [*python, script("macro_margin"), "--def", args.placed, "--parasitics", "estimate",
                           "--sdc", sdc, "--build", folder, *tool], "below 47 ps"))
            cases.append(("macro_margin", "missing extraction",
                          [*python, script("macro_margin"), "--def", args.placed, "--parasitics", absent,
                           "--sdc", os.path.join(args.constraints, "func.sdc"), "--build", folder, *tool],
                          "SS.spef is missing"))
        if case("slvt_share"):
            layout = damage_slvt(args.placed, os.path.join(build, "slvt_share", "damaged.def"))
            cases.append(("slvt_share", "every RVT cell made SLVT",
                          [*python, script("slvt_share"), "--def", layout], "above 35%"))
            cases.append(("slvt_share", "missing layout",
                          [*python, script("slvt_share"), "--def", absent + ".def"], "is missing"))
        if case("chain_lengths"):
            folder = os.path.join(build, "chain_lengths")
            layout = damage_bypass(args.placed, os.path.join(folder, "damaged.def"))
            cases.append(("chain_lengths", "100 flops bypassed in chain 0",
                          [*python, script("chain_lengths"), "--def", layout, "--unchained", "u_bist_sync.*"],
                          "in no chain.*differ by"))
            cases.append(("chain_lengths", "synchronizers not listed",
                          [*python, script("chain_lengths"), "--def", args.placed], "neither scan flops"))
            layout = truncate(args.placed, os.path.join(folder, "truncated.def"))
            cases.append(("chain_lengths", "layout cut short",
                          [*python, script("chain_lengths"), "--def", layout], "has no end|can't read"))
        if case("utilization"):
            layout = damage_macros(args.floorplan, os.path.join(build, "utilization", "damaged.def"))
            cases.append(("utilization", "two macros removed from the floorplan",
                          [*python, script("utilization"), "--floorplan", layout, "--def", args.placed],
                          "not within 1 point"))
            layout = damage_outline(args.placed, os.path.join(build, "utilization", "widened.def"))
            cases.append(("utilization", "die widened after the floorplan",
                          [*python, script("utilization"), "--floorplan", args.floorplan, "--def", layout],
                          "differs from the floorplan"))
            cases.append(("utilization", "core not of the frozen size",
                          [*python, script("utilization"), "--floorplan", args.floorplan, "--def", args.placed,
                           "--frozen-core", "431.00 85.86"], "not the frozen"))
        if case("candidate_rate"):
            folder = os.path.join(build, "candidate_rate")
            logs = damage_figure(args.bench, os.path.join(folder, "raised"))
            cases.append(("candidate_rate", "worst case raised to 333",
                          [*python, script("candidate_rate"), "--logs", logs], "above 320"))
            logs = damage_figure_line(args.bench, os.path.join(folder, "garbled"))
            cases.append(("candidate_rate", "figure line garbled",
                          [*python, script("candidate_rate"), "--logs", logs], "can't read"))
            cases.append(("candidate_rate", "missing logs",
                          [*python, script("candidate_rate"), "--logs", absent + "/run.*.log"], "no bench log"))
        if case("clock_slew"):
            folder = os.path.join(build, "clock_slew")
            garbled = damage_slew_limit(args.constraints, os.path.join(folder, "garbled"),
                                        "set_max_transition 60ps -clock_path [all_clocks]")
            cases.append(("clock_slew", "limit with a unit",
                          [*python, script("clock_slew"), "--constraints", garbled, "--def", args.placed,
                           "--parasitics", absent, "--build", folder, *tool], "can't read"))
            tight = damage_slew_limit(args.constraints, os.path.join(folder, "tight"),
                                      "set_max_transition 60 -clock_path [all_clocks]")
            cases.append(("clock_slew", "60 ps limit on the placed layout",
                          [*python, script("clock_slew"), "--constraints", tight, "--def", args.placed,
                           "--parasitics", "estimate", "--modes", "func", "--corners", "SS", "--build", folder,
                           *tool], "pins over 60 ps"))
            cases.append(("clock_slew", "missing extraction",
                          [*python, script("clock_slew"), "--constraints", tight, "--def", args.placed,
                           "--parasitics", absent, "--build", folder, *tool], "SS.spef is missing"))
    except CheckError as error:
        print(f"selftest: can't make a bad input: {error}", flush=True)
        return 1

    # Run each check on its bad input and expect a failure
    caught = []
    for name, label, arguments, reason in cases:
        print(f"selftest {name}: {label}", flush=True)
        if expect_failure(name, arguments, reason):
            caught.append(f"{name}: {label}")
    print(f"selftest: {len(caught)} of {len(cases)} bad inputs caught", flush=True)
    for name, label, _, _ in cases:
        print(f"selftest: {'caught' if f'{name}: {label}' in caught else 'MISSED'} {name}: {label}", flush=True)
    return 0 if len(caught) == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
