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
from layout_data import SCAN_FLOP, Layout, kit_lefs, read_lef_cells, trace_chains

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


def free_test_mode(constraints, out_dir):
    # Drop the case analysis of test_mode from a copy of the functional constraints
    os.makedirs(out_dir, exist_ok=True)
    for path in glob.glob(os.path.join(constraints, "*.sdc")):
        shutil.copy(path, out_dir)
    path = os.path.join(out_dir, "func.sdc")
    write(path, replace_once(read(path), "set_case_analysis 0 [get_ports test_mode]\n", "", path))
    return path


def first_macro(placed):
    macros = sorted(name for name, master in Layout(placed, nets=False).components.items()
                    if master == "fakeram_256x64")
    if not macros:
        raise CheckError(f"no macro in {placed}")
    return macros[0]


def move_onto(placed, out, token, onto_token):
    # Move one pin onto another net
    return write(out, move_connection(read(placed), token, onto_token))


def move_port(placed, out, port, onto_token):
    # Move one port onto another net, in its net statement and in its own PINS entry
    text = move_connection(read(placed), f"( PIN {port} )", onto_token)
    begin, _ = net_statement(text, text.find("\nNETS "), onto_token)
    net = text[begin:].split()[1]
    entry = re.compile(rf"(\n    - {re.escape(port)} \+ NET )(\S+)")
    if len(entry.findall(text[:text.find("\nNETS ")])) != 1:
        raise CheckError(f"no single PINS entry of {port} in {placed}")
    return write(out, entry.sub(lambda match: match.group(1) + net, text, count=1))


def middle_spare(layout, flops):
    # Pick a spare gate or flop from the middle of the clusters
    names = sorted(name for name, master in layout.components.items() if name.startswith("spare_")
                   and bool(SCAN_FLOP.match(master)) == flops and not master.startswith("TIE"))
    if not names:
        raise CheckError(f"no spare {'flops' if flops else 'gates'} in {layout.path}")
    return names[len(names) // 2]


def remove_spare(placed, out):
    # Delete one spare gate and its connections
    layout = Layout(placed)
    spare = middle_spare(layout, False)
    text = read(placed)
    line = re.search(rf"\n    - {re.escape(spare)} [^;]*;", text)
    text = text.replace(line.group(0), "", 1)
    count = int(re.search(r"\nCOMPONENTS (\d+) ;", text).group(1))
    text = replace_once(text, f"\nCOMPONENTS {count} ;", f"\nCOMPONENTS {count - 1} ;", placed)
    for inst, pin in layout.pin_connections():
        if inst == spare:
            text = drop_connection(text, f"( {spare} {pin} )")
    return write(out, text), spare


def connect_spare_output(placed, out, spare=None):
    # Add one spare gate's output to the D net of a working flop
    layout = Layout(placed)
    spare = spare or middle_spare(layout, False)
    if spare not in layout.components:
        raise CheckError(f"no spare {spare} in {placed}")
    pins = read_lef_cells(kit_lefs())[layout.components[spare]]["pins"]
    pin = next(name for name, direction in pins.items() if direction == "OUTPUT")
    flop = next(name for name, master in sorted(layout.components.items())
                if SCAN_FLOP.match(master) and not name.startswith("spare_"))
    token = f"( {spare} {pin} )"
    text = read(placed)
    if (spare, pin) in layout.pin_connections():
        text = drop_connection(text, token)
    begin, end = net_statement(text, text.find("\nNETS "), f"( {flop} D )")
    text = text[:begin] + text[begin:end].replace(f"( {flop} D )", f"( {flop} D ) {token}", 1) + text[end:]
    return write(out, text), f"{spare}/{pin}", flop


def unchain_spare_flop(placed, out):
    # Join the nets around one spare flop of chain 2 and leave its SI open
    layout = Layout(placed)
    chain = trace_chains(layout, 8)[2]
    flop = next((name for name in chain["flops"] if name.startswith("spare_")), None)
    if flop is None:
        raise CheckError(f"no spare flop on chain 2 of {placed}")
    connected = layout.pin_connections()
    text = read(placed)
    for inst, pin in layout.nets[connected[(flop, "QN")]]:
        if (inst, pin) != (flop, "QN"):
            text = move_connection(text, f"( {inst} {pin} )", f"( {flop} SI )")
    return write(out, drop_connection(text, f"( {flop} SI )")), flop


def swap_revision_ties(placed, out, bit):
    # Swap the outputs of one revision bit's ties
    low = f"( u_axi_regs.gen_revision\\[{bit}\\].u_bit.u_tie_low L )"
    high = f"( u_axi_regs.gen_revision\\[{bit}\\].u_bit.u_tie_high H )"
    text = read(placed)
    nets = text.find("\nNETS ")
    body = text[nets:]
    if body.count(low) + body.count(high) == 0:
        raise CheckError(f"no tie of revision bit {bit} is connected in {placed}")
    body = body.replace(low, "\0").replace(high, low).replace("\0", high)
    return write(out, text[:nets] + body)


def gate_spare_clock(placed, out):
    # Move one spare flop's clock behind a clock gate
    layout = Layout(placed)
    flop = middle_spare(layout, True)
    connected = layout.pin_connections()
    gate = next((name for name, master in sorted(layout.components.items())
                 if master.startswith("ICG") and (name, "GCLK") in connected), None)
    if gate is None:
        raise CheckError(f"no clock gate drives a net in {placed}")
    return write(out, move_connection(read(placed), f"( {flop} CLK )", f"( {gate} GCLK )")), flop, gate


def loosen_spare(placed, out, shift):
    # Place one spare gate as PLACED, or move it by shift um
    layout = Layout(placed)
    spare = middle_spare(layout, False)
    text = read(placed)
    line = re.search(rf"\n    - {re.escape(spare)} [^;]*;", text).group(0)
    if shift:
        x, y = layout.locations[spare][:2]
        moved = line.replace(f"( {x} {y} )", f"( {x + round(shift * layout.units)} {y} )", 1)
    else:
        moved = line.replace("+ FIXED", "+ PLACED", 1)
    if moved == line:
        raise CheckError(f"can't change the placement of {spare}: '{line.strip()}'")
    return write(out, text.replace(line, moved, 1)), spare


def drop_settings(settings, out, names):
    # Delete the given settings from a copy
    lines = [line for line in read(settings).split("\n") if not any(line.startswith(f"set {name} ") for name in names)]
    return write(out, "\n".join(lines))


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


def revision_tie(text, bit):
    # Find the tie of one revision bit whose net has readers
    for level, pin, constant in (("low", "L", "1'b0"), ("high", "H", "1'b1")):
        tie = re.search(rf"\\u_axi_regs\.gen_revision\[{bit}\]\.u_bit\.u_tie_{level}\s*\(\s*\.{pin}\s*\(\s*"
                        r"(\\\S+|[\w$]+)\s*\)\s*\)\s*;", text)
        if not tie:
            raise CheckError(f"no u_tie_{level} of revision bit {bit}")
        readers = re.compile(r"\(\s*" + re.escape(tie.group(1)) + r"(?=[\s)])\s*\)")
        if readers.search(text[:tie.start()]) or readers.search(text[tie.end():]):
            return tie, readers, constant
    raise CheckError(f"neither tie of revision bit {bit} has a reader")


def fold_revision_bit(netlist, out, bit):
    # Tie the readers of one revision bit to a constant, as synthesis does without the keep attributes
    text = read(netlist)
    tie, readers, constant = revision_tie(text, bit)
    folded = f"({constant})"
    return write(out, readers.sub(folded, text[:tie.start()]) + tie.group(0) + readers.sub(folded, text[tie.end():]))


def swap_revision_bits(netlist, out, first, second):
    # Swap the readers of two revision bits, which the change of all bits at once can't see
    text = read(netlist)
    ties = [revision_tie(text, bit) for bit in (first, second)]
    (tie_a, readers_a, _), (tie_b, readers_b, _) = sorted(ties, key=lambda found: found[0].start())
    pieces = [text[:tie_a.start()], text[tie_a.end():tie_b.start()], text[tie_b.end():]]
    net_a, net_b = tie_a.group(1), tie_b.group(1)
    pieces = [readers_b.sub("(@A@)", readers_a.sub("(@B@)", piece)) for piece in pieces]
    pieces = [piece.replace("@A@", net_a + " ").replace("@B@", net_b + " ") for piece in pieces]
    return write(out, pieces[0] + tie_a.group(0) + pieces[1] + tie_b.group(0) + pieces[2])


def cluster_cells(layout, cluster):
    members = sorted(name for name in layout.components if name.startswith(f"spare_{cluster:02d}_"))
    if not members:
        raise CheckError(f"no spare cluster {cluster:02d} in {layout.path}")
    return members


def remove_cluster(placed, out, cluster):
    # Delete every cell of one spare cluster and its connections
    layout = Layout(placed)
    members = cluster_cells(layout, cluster)
    text = read(placed)
    for name in members:
        line = re.search(rf"\n    - {re.escape(name)} [^;]*;", text)
        text = text.replace(line.group(0), "", 1)
    count = int(re.search(r"\nCOMPONENTS (\d+) ;", text).group(1))
    text = replace_once(text, f"\nCOMPONENTS {count} ;", f"\nCOMPONENTS {count - len(members)} ;", placed)
    for inst, pin in layout.pin_connections():
        if inst in members:
            text = drop_connection(text, f"( {inst} {pin} )")
    return write(out, text), len(members)


def move_cluster(placed, out, cluster, shift_x, shift_y):
    # Move every cell of one spare cluster by the given distances in um
    layout = Layout(placed, nets=False)
    text = read(placed)
    for name in cluster_cells(layout, cluster):
        line = re.search(rf"\n    - {re.escape(name)} [^;]*;", text).group(0)
        x, y = layout.locations[name][:2]
        moved = line.replace(f"( {x} {y} )", f"( {x + round(shift_x * layout.units)} "
                                             f"{y + round(shift_y * layout.units)} )", 1)
        if moved == line:
            raise CheckError(f"can't move {name}: '{line.strip()}'")
        text = text.replace(line, moved, 1)
    return write(out, text)


def move_spare_input(placed, out, spare, pin, onto):
    # Move one spare input onto the D net of a working flop, or onto a named net
    layout = Layout(placed)
    if (spare, pin) not in layout.pin_connections():
        raise CheckError(f"{spare}/{pin} is on no net in {placed}")
    if onto is None:
        flop = next(name for name, master in sorted(layout.components.items())
                    if SCAN_FLOP.match(master) and not name.startswith("spare_"))
        onto_token = f"( {flop} D )"
    else:
        if not layout.nets.get(onto):
            raise CheckError(f"no net {onto} in {placed}")
        onto_token = "( {} {} )".format(*layout.nets[onto][0])
    return write(out, move_connection(read(placed), f"( {spare} {pin} )", onto_token))


def rename_setting(settings, out, old, new):
    # Change one line of a copy of the settings
    return write(out, replace_once(read(settings), old, new, settings))


def checkout_copy(out_dir, old, new):
    # Copy the scripts, RTL, benches and design file, and change one line of the register file of the copy
    if os.path.isdir(out_dir):
        shutil.rmtree(out_dir)
    for name in ("scripts", "rtl", "tb"):
        shutil.copytree(os.path.join(ROOT, name), os.path.join(out_dir, name),
                        ignore=shutil.ignore_patterns("__pycache__"))
    os.makedirs(os.path.join(out_dir, "tests"))
    shutil.copy(os.path.join(ROOT, "tests", "revision_tb.sv"), os.path.join(out_dir, "tests"))
    shutil.copy(os.path.join(ROOT, "design.json"), out_dir)
    path = os.path.join(out_dir, "rtl", "lwe_axi_regs.sv")
    write(path, replace_once(read(path), old, new, path))
    return os.path.join(out_dir, "scripts", "metal_revision.py")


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


def expect_pass(name, arguments):
    print(f"selftest {name}: {' '.join(shlex.quote(word) for word in arguments)}", flush=True)
    result = subprocess.run(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = result.stdout.splitlines()
    verdict = [line for line in lines if line.startswith(f"FAIL {name}:") or line.startswith(f"PASS {name}:")]
    print(f"selftest {name}: " + (verdict[-1] if verdict else "no verdict line"), flush=True)
    if result.returncode != 0 or not verdict or not verdict[-1].startswith("PASS"):
        print("\n".join(lines[-20:]))
        print(f"selftest {name}: the good input did not pass", flush=True)
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist of the layout")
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
        if case("port_paths"):
            folder = os.path.join(build, "port_paths")
            macro = first_macro(args.placed)
            common = ["--parasitics", "estimate", "--sdc", os.path.join(args.constraints, "func.sdc"), *tool]
            command = lambda layout, key, *extra: [*python, script("port_paths"), "--def", layout, *common,
                                                   "--build", os.path.join(folder, key), *extra]
            layout = move_onto(args.placed, os.path.join(folder, "enable.def"), f"( {macro} ce_in )",
                               "( PIN smp_valid )")
            print(f"selftest port_paths: ce_in of {macro} moved onto smp_valid", flush=True)
            cases.append(("port_paths", "one macro enabled by smp_valid", command(layout, "enable"),
                          r"[1-9]\d* timed and \d+ untimed paths from inputs to macro pins \(first smp_valid "))
            layout = move_port(args.placed, os.path.join(folder, "read.def"), "res_valid",
                               f"( {macro} rd_out[0] )")
            print(f"selftest port_paths: res_valid moved onto rd_out[0] of {macro}", flush=True)
            cases.append(("port_paths", "res_valid driven by a macro", command(layout, "read"),
                          r"[1-9]\d* timed and \d+ untimed paths from macro outputs to outputs.*"
                          r"not driven by a register.*res_valid \(other:"))
            layout = move_port(args.placed, os.path.join(folder, "through.def"), "res_valid",
                               "( PIN smp_valid )")
            print("selftest port_paths: res_valid moved onto smp_valid", flush=True)
            cases.append(("port_paths", "res_valid fed by smp_valid", command(layout, "through"),
                          r"[1-9]\d* timed and \d+ untimed paths from inputs to outputs.*"
                          r"res_valid \(port:smp_valid\)"))
            sdc = free_test_mode(args.constraints, os.path.join(folder, "constraints"))
            cases.append(("port_paths", "test_mode left free",
                          [*python, script("port_paths"), "--def", args.placed, "--parasitics", "estimate",
                           "--sdc", sdc, *tool, "--build", os.path.join(folder, "free")],
                          r"0 timed and [1-9]\d* untimed paths from inputs to macro pins \(first test_mode "))
            cases.append(("port_paths", "clock gate names that match nothing",
                          command(args.placed, "gates", "--gate-pattern", "*.u_sram.u_absent_gate"),
                          "found 0 macro clock gates"))
            cases.append(("port_paths", "missing layout", command(absent + ".def", "absent"), "is missing"))
            cases.append(("port_paths", "missing timer",
                          [*python, script("port_paths"), "--def", args.placed, "--parasitics", "estimate",
                           "--sdc", common[3], "--layout-tool", absent, "--build", os.path.join(folder, "timer")],
                          "could not start"))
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
        if case("spare_cells"):
            folder = os.path.join(build, "spare_cells")
            plan = ["--settings", os.path.join(ROOT, "flow", "settings.tcl"),
                    "--rtl", os.path.join(ROOT, "rtl", "lwe_axi_regs.sv")]
            command = lambda layout: [*python, script("spare_cells"), "--def", layout, *plan]
            layout, spare = remove_spare(args.placed, os.path.join(folder, "removed.def"))
            print(f"selftest spare_cells: {spare} removed", flush=True)
            cases.append(("spare_cells", "one spare gate removed", command(layout),
                          rf"1 planned spare cells are missing \({spare}\)"))
            layout, output, flop = connect_spare_output(args.placed, os.path.join(folder, "output.def"))
            print(f"selftest spare_cells: {output} added to the D net of {flop}", flush=True)
            cases.append(("spare_cells", "spare output on a working net", command(layout),
                          rf"1 spare outputs are connected \({re.escape(output)} on "))
            layout, flop = unchain_spare_flop(args.placed, os.path.join(folder, "unchained.def"))
            print(f"selftest spare_cells: {flop} taken off chain 2", flush=True)
            cases.append(("spare_cells", "spare flop off its chain", command(layout),
                          rf"1 spare flops are not on exactly one chain \({flop} on 0\)"))
            layout = swap_revision_ties(args.placed, os.path.join(folder, "revision.def"), 3)
            print("selftest spare_cells: outputs of the two ties of revision bit 3 swapped", flush=True)
            cases.append(("spare_cells", "revision bit 3 on its twin tie", command(layout),
                          r"revision bit 3 should read \d, but its twin"))
            layout, flop, gate = gate_spare_clock(args.placed, os.path.join(folder, "gated.def"))
            print(f"selftest spare_cells: CLK of {flop} moved behind {gate}", flush=True)
            cases.append(("spare_cells", "spare flop behind a clock gate", command(layout),
                          rf"{flop}/CLK gated by {re.escape(gate)}"))
            layout, spare = loosen_spare(args.placed, os.path.join(folder, "placed.def"), 0)
            cases.append(("spare_cells", "one spare gate PLACED", command(layout),
                          rf"1 spare cells are PLACED, not FIXED \({spare}\)"))
            layout, spare = loosen_spare(args.placed, os.path.join(folder, "moved.def"), 10.0)
            cases.append(("spare_cells", "one spare gate moved 10 um", command(layout),
                          rf"farther than [\d.]+ um from their centre \({spare} "))
            settings = drop_settings(os.path.join(ROOT, "flow", "settings.tcl"), os.path.join(folder, "settings.tcl"),
                                     ("spare_reach", "spare_reach_channel"))
            cases.append(("spare_cells", "reach bounds missing from the settings",
                          [*python, script("spare_cells"), "--def", args.placed, "--settings", settings,
                           "--rtl", plan[3]], "does not set spare_reach,"))
            layout = truncate(args.placed, os.path.join(folder, "truncated.def"))
            cases.append(("spare_cells", "layout cut short", command(layout), "has no end|can't read"))
            cases.append(("spare_cells", "missing layout", command(absent + ".def"), "is missing"))

            # Damage the new kinds and the channel clusters
            cases.append(("spare_cells", "placed layout as built", command(args.placed), None))
            layout, count = remove_cluster(args.placed, os.path.join(folder, "no_channel_cluster.def"), 47)
            print(f"selftest spare_cells: the {count} cells of channel cluster 47 removed", flush=True)
            cases.append(("spare_cells", "channel cluster 47 removed", command(layout),
                          rf"{count} planned spare cells are missing \(spare_47_"))
            for spare in ("spare_48_ao21_0", "spare_20_mux2_0"):
                layout, output, flop = connect_spare_output(args.placed, os.path.join(folder, f"{spare}.def"), spare)
                print(f"selftest spare_cells: {output} added to the D net of {flop}", flush=True)
                cases.append(("spare_cells", f"output of {spare} on a working net", command(layout),
                              rf"1 spare outputs are connected \({re.escape(output)} on "))
            layout = move_spare_input(args.placed, os.path.join(folder, "input.def"), "spare_49_oa21_0", "B", None)
            print("selftest spare_cells: spare_49_oa21_0/B moved onto the D net of a working flop", flush=True)
            cases.append(("spare_cells", "input of spare_49_oa21_0 on a working net", command(layout),
                          r"1 spare inputs or ties not on their tie net \(spare_49_oa21_0/B on "))
            layout = move_spare_input(args.placed, os.path.join(folder, "neighbour.def"), "spare_30_and2_0", "A",
                                      "spare_31_low")
            print("selftest spare_cells: spare_30_and2_0/A moved onto spare_31_low", flush=True)
            cases.append(("spare_cells", "input of spare_30_and2_0 on the tie of cluster 31", command(layout),
                          r"spare_30_and2_0/A on spare_31_low, not spare_30_low.*"
                          r"1 pins on the tie nets are not the cluster's own spare inputs \(spare_31_low holds "
                          r"spare_30_and2_0/A\)"))
            layout = move_cluster(args.placed, os.path.join(folder, "east.def"), 51, 6.0, 0.0)
            print("selftest spare_cells: channel cluster 51 moved 6 um east", flush=True)
            cases.append(("spare_cells", "channel cluster 51 moved out of its channel", command(layout),
                          r"1 channel clusters are not inside their macro pin channel \(cluster 51 has spare_51_"))
            layout = move_cluster(args.placed, os.path.join(folder, "north.def"), 52, 0.0, 10.8)
            print("selftest spare_cells: channel cluster 52 moved 10.8 um north", flush=True)
            cases.append(("spare_cells", "channel cluster 52 moved to the north end of its channel", command(layout),
                          r"1 channel clusters are more than 3.0 um from the channel's middle height \(cluster 52 "))
            settings = os.path.join(ROOT, "flow", "settings.tcl")
            changed = rename_setting(settings, os.path.join(folder, "nine_channels", "settings.tcl"),
                                     "set macro_channels 8\n", "set macro_channels 9\n")
            cases.append(("spare_cells", "settings with nine macro channels",
                          [*python, script("spare_cells"), "--def", args.placed, "--settings", changed,
                           "--rtl", plan[3]], "8 macro pin channels in the layout, macro_channels is 9"))
            changed = rename_setting(settings, os.path.join(folder, "no_channel_mix", "settings.tcl"),
                                     "set spare_channel_cluster {", "set spare_channel_group {")
            cases.append(("spare_cells", "channel mix missing from the settings",
                          [*python, script("spare_cells"), "--def", args.placed, "--settings", changed,
                           "--rtl", plan[3]], "does not set spare_channel_cluster"))
            cases.append(("spare_cells", "spare area limit lowered to 1.0%",
                          [*command(args.placed), "--area-share", "1.0"], r"of the standard cell area, over 1.0%"))
        if case("spare_uses"):
            folder = os.path.join(build, "spare_uses")
            text = read(args.placed)
            renamed = re.sub(r"\bu_sample_select\.limit_reached\b", "u_sample_select.stop_flag", text)
            if renamed == text:
                raise CheckError(f"no u_sample_select.limit_reached in {args.placed}")
            layout = write(os.path.join(folder, "renamed.def"), renamed)
            cases.append(("spare_uses", "stop compare renamed",
                          [*python, script("spare_uses"), "--def", layout, "--settings",
                           os.path.join(ROOT, "flow", "settings.tcl")], "no register u_sample_select.limit_reached"))
        if case("metal_revision"):
            folder = os.path.join(build, "metal_revision")

            # Take the release byte from the register file, and damage copies towards release 01
            registers = read(os.path.join(ROOT, "rtl", "lwe_axi_regs.sv"))
            found = re.search(r"ID_RELEASE = 24'h4C57_([0-9A-Fa-f]{2});", registers)
            if not found or int(found.group(1), 16) == 1:
                raise CheckError("no ID_RELEASE of a release other than 01 in rtl/lwe_axi_regs.sv")
            release = int(found.group(1), 16)
            release_id = f"0x4c57{release:02x}00"
            common = ["--sim", args.sim, "--build", folder, "--threads", str(args.threads)]
            netlist = fold_revision_bit(args.netlist, os.path.join(folder, "folded.v"), 3)
            print(f"selftest metal_revision: readers of revision bit 3 tied to a constant in {netlist}", flush=True)
            cases.append(("metal_revision", "revision bit 3 folded to a constant",
                          [*python, script("metal_revision"), "--netlist", netlist, *common],
                          "bit 3: neither tie's net has a reader"))
            netlist = swap_revision_bits(args.netlist, os.path.join(folder, "swapped.v"), 2, 3)
            print(f"selftest metal_revision: readers of revision bits 2 and 3 swapped in {netlist}", flush=True)
            cases.append(("metal_revision", "revision bits 2 and 3 swapped",
                          [*python, script("metal_revision"), "--netlist", netlist, *common],
                          r"bit 2 changed: ID 0x\w+, expected"))
            cases.append(("metal_revision", "wrong expected ID",
                          [*python, script("metal_revision"), "--netlist", args.netlist, "--expect", "0", *common],
                          rf"sets ID {release_id}, expected 0x00000000"))
            cases.append(("metal_revision", "missing netlist",
                          [*python, script("metal_revision"), "--netlist", absent + ".v", *common], "is missing"))

            # Give copies of the checkout another ID, in the register file and in the read path
            copy = checkout_copy(os.path.join(folder, "release_01"), found.group(0), "ID_RELEASE = 24'h4C57_01;")
            print(f"selftest metal_revision: ID_RELEASE 0x4C5701 in the checkout copy of {copy}", flush=True)
            cases.append(("metal_revision", "register file of release 01",
                          [*python, copy, "--netlist", args.netlist, *common],
                          rf"sets ID 0x4c570100, expected {release_id}"))
            copy = checkout_copy(os.path.join(folder, "read_01"), "ADDR_ID: read_value = {ID_RELEASE, metal_revision};",
                                 f"ADDR_ID: read_value = {{ID_RELEASE ^ 24'h0000{release ^ 1:02x}, metal_revision}};")
            print(f"selftest metal_revision: ID read as release 01 in the checkout copy of {copy}", flush=True)
            cases.append(("metal_revision", "ID read path giving release 01",
                          [*python, copy, "--netlist", args.netlist, *common],
                          rf"RTL: ID 0x4c570100, expected {release_id}"))
    except CheckError as error:
        print(f"selftest: can't make a bad input: {error}", flush=True)
        return 1

    # Run each check on its bad inputs and expect a failure, and on its good inputs and expect a pass
    outcomes = []
    for name, label, arguments, reason in cases:
        print(f"selftest {name}: {label}", flush=True)
        if reason is None:
            outcome = "passed" if expect_pass(name, arguments) else "NOT PASSED"
        else:
            outcome = "caught" if expect_failure(name, arguments, reason) else "MISSED"
        outcomes.append((name, label, reason is None, outcome))
    bad = [outcome for _, _, good, outcome in outcomes if not good]
    good = [outcome for _, _, good, outcome in outcomes if good]
    print(f"selftest: {bad.count('caught')} of {len(bad)} bad inputs caught, {good.count('passed')} of {len(good)} "
          "good inputs passed", flush=True)
    for name, label, _, outcome in outcomes:
        print(f"selftest: {outcome} {name}: {label}", flush=True)
    return 0 if bad.count("caught") + good.count("passed") == len(outcomes) else 1

if __name__ == "__main__":
    sys.exit(main())
