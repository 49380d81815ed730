#!/usr/bin/env python3
# Metal revision of the ID register

import argparse
import json
import os
import re
import shlex
import subprocess
import time

from check_common import RTL_KIT_CELLS, CheckError, kit_models, run, shown_path, step
from scan_shift import write_models

NAME = "metal_revision"
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
REGISTERS = os.path.join(ROOT, "rtl", "lwe_axi_regs.sv")
DESIGN = os.path.join(ROOT, "design.json")
BENCH = os.path.join(ROOT, "tests", "revision_tb.sv")
MODELS = ["fakeram_256x64.sv", "ICGx1_ASAP7_75t_R.sv"]
BITS = 8

# Release byte 04 with metal revision 00
RELEASE_ID = 0x4C57_0400

# Tie cell and output pin of each level
TIES = {"high": ("TIEHIx1", "H"), "low": ("TIELOx1", "L")}
TWIN = {"high": "low", "low": "high"}
TIE_NAME = re.compile(r"u_axi_regs[./]gen_revision\[(\d+)\][./]u_bit[./]u_tie_(high|low)")

# Comments and attributes, escaped and plain names, based numbers, anything else
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S",
                   re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic"}


def plain(name):
    # Compare escaped names by their text
    return re.sub(r"\\(.)", r"\1", name[1:]) if name.startswith("\\") else name


def statements(text):
    # Yield each statement as a list of (token, start, end)
    current = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith(("//", "/*", "(*")):
            continue
        if token == "endmodule":
            if current:
                yield current
            current = []
            continue
        current.append((token, match.start(), match.end()))
        if token == ";":
            yield current
            current = []
    if current:
        yield current


def instance(statement):
    # Split a cell instance into its master, name and connections (pin, tokens of the expression)
    tokens = [token for token, _, _ in statement]
    if len(tokens) < 4 or not re.match(r"[A-Za-z_\\]", tokens[0]) or tokens[0] in DECLARATIONS | {"module", "assign"}:
        return None
    at = 1
    if tokens[at] == "#":
        depth = 0
        for at in range(2, len(tokens)):
            depth += {"(": 1, ")": -1}.get(tokens[at], 0)
            if depth == 0:
                break
        at += 1
    if at + 1 >= len(tokens) or tokens[at + 1] != "(":
        return None
    master, name = tokens[0], plain(tokens[at])
    connections = []
    depth = 0
    pin = None
    position = 0
    for index in range(at + 1, len(statement)):
        token = statement[index][0]
        if token == "(":
            depth += 1
            if depth == 2 and pin is not None:
                connections.append((pin, []))
            continue
        if token == ")":
            depth -= 1
            if depth == 1:
                pin = None
            continue
        if depth == 1 and token == ".":
            pin = statement[index + 1][0]
            continue
        if depth == 1 and token == ",":
            position += 1
            continue
        if depth == 1 and pin is None and token != ";":
            if not connections or connections[-1][0] != str(position):
                connections.append((str(position), []))
            connections[-1][1].append(statement[index])
        elif depth >= 2 and connections:
            connections[-1][1].append(statement[index])
    return master, name, connections


def read_localparam(text, name, width, shown):
    found = re.findall(rf"localparam\s+logic\s*\[(\d+):0\]\s*{name}\s*=\s*(\d+)'([hbd])([0-9a-fA-F_]+)\s*;", text)
    if len(found) != 1:
        raise CheckError(f"{len(found)} definitions of {name} in {shown}, 1 expected")
    high, size, base, digits = found[0]
    if int(high) + 1 != width or int(size) != width:
        raise CheckError(f"{name} in {shown} is not {width} bits wide")
    return int(digits.replace("_", ""), {"h": 16, "b": 2, "d": 10}[base])


def find_ties(text):
    # Find both ties of every bit, with the net on each one's output pin
    ties = {}
    masters = {}
    for statement in statements(text):
        parsed = instance(statement)
        if not parsed:
            continue
        master, name, connections = parsed
        masters[master] = masters.get(master, False) or bool(connections)
        match = TIE_NAME.fullmatch(name)
        if not match:
            continue
        bit, level = int(match.group(1)), match.group(2)
        cell, pin = TIES[level]
        where = f"bit {bit}: u_tie_{level}"
        if (bit, level) in ties:
            raise CheckError(f"{where} appears twice")
        if not re.fullmatch(rf"{cell}_ASAP7_75t_\w+", master):
            raise CheckError(f"{where} is a {master}, expected {cell}")
        expressions = [tokens for connected, tokens in connections if connected == pin]
        if len(expressions) != 1 or len(expressions[0]) != 1 or not re.match(r"[A-Za-z_\\]", expressions[0][0][0]):
            shown = " ".join(token for token, _, _ in expressions[0]) if len(expressions) == 1 else "nothing"
            raise CheckError(f"{where}: pin {pin} is connected to '{shown}', not to a net")
        ties[(bit, level)] = {"name": name, "pin": pin, "net": plain(expressions[0][0][0]),
                              "token": expressions[0][0][0], "readers": []}
    for bit in range(BITS):
        for level in TIES:
            if (bit, level) not in ties:
                raise CheckError(f"bit {bit} has no tie cell u_tie_{level}")
    extra = sorted({bit for bit, _ in ties if bit >= BITS})
    if extra:
        raise CheckError(f"tie cells for revision bits {extra}, only {BITS} expected")
    return ties, masters


def find_readers(text, ties):
    # Collect every connection of each tie net outside its own tie
    nets = {tie["net"]: key for key, tie in ties.items()}
    if len(nets) != len(ties):
        raise CheckError("two revision tie cells share one net")
    for statement in statements(text):
        hits = [(index, nets[plain(token)]) for index, (token, _, _) in enumerate(statement) if plain(token) in nets]
        if not hits:
            continue
        kind = statement[0][0]
        for index, key in hits:
            tie = ties[key]
            where = f"bit {key[0]}: net {tie['token']} of u_tie_{key[1]}"
            if index + 1 < len(statement) and statement[index + 1][0] == "[":
                raise CheckError(f"{where} is read with a select")
            if kind in DECLARATIONS - {"wire"}:
                raise CheckError(f"{where} is declared as a port or register ({kind})")
            if kind == "wire" or kind == "module":
                continue
            if kind == "assign":
                equals = [position for position, (token, _, _) in enumerate(statement) if token == "="]
                if not equals or index < equals[0]:
                    raise CheckError(f"{where} is driven by an assign")
                tie["readers"].append(("assign", "", statement[index]))
                continue
            parsed = instance(statement)
            if not parsed:
                raise CheckError(f"{where}: can't read the statement at offset {statement[0][1]}")
            _, name, connections = parsed
            for pin, tokens in connections:
                if statement[index] in tokens:
                    break
            else:
                raise CheckError(f"{where}: can't find the pin of {name}")
            if name == tie["name"] and pin == tie["pin"]:
                continue
            tie["readers"].append((name, pin, statement[index]))


def plan_changes(text, ties, revision):
    # List the edits that move each bit's readers from the driving tie's net onto its twin's net
    changes = {}
    for bit in range(BITS):
        value = "high" if revision >> bit & 1 else "low"
        driving = [level for level in TIES if ties[(bit, level)]["readers"]]
        if not driving:
            raise CheckError(f"bit {bit}: neither tie's net has a reader, so no metal change can flip it")
        if len(driving) > 1:
            raise CheckError(f"bit {bit}: both ties' nets have readers")
        level = driving[0]
        if level != value:
            raise CheckError(f"bit {bit} is read from u_tie_{level}, while METAL_REVISION sets it {value}")
        tie, twin = ties[(bit, level)], ties[(bit, TWIN[level])]
        changes[bit] = []
        for _, _, (_, start, end) in tie["readers"]:
            # End an escaped name with a space where the old name had none after it
            ending = " " if twin["token"].startswith("\\") and not text[end:end + 1].isspace() else ""
            changes[bit].append((start, end, twin["token"] + ending))
        count = len(tie["readers"])
        step(NAME, f"bit {bit}: {count} reader pin{'s' if count > 1 else ''} on u_tie_{level} (net {tie['token']}), "
                   f"to move to u_tie_{TWIN[level]} (net {twin['token']})")
    return changes


def write_change(text, edits, path):
    pieces = []
    last = 0
    for start, end, replacement in sorted(edits):
        pieces.append(text[last:start])
        pieces.append(replacement)
        last = end
    pieces.append(text[last:])
    with open(path, "w") as handle:
        handle.write("".join(pieces))
    return path


def simulate(sim, label, sources, expected, log_path, timeout, threads, show_command=True):
    arguments = shlex.split(sim) + sources + [f"+expect_id={expected:08x}"]
    if show_command:
        step(NAME, f"{label}: simulating: {' '.join(shlex.quote(word) for word in arguments)}")
    allowed = sorted(os.sched_getaffinity(0))[:threads]
    started = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(arguments, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                    preexec_fn=lambda: os.sched_setaffinity(0, allowed))
    except subprocess.TimeoutExpired:
        raise CheckError(f"{label}: the simulation timed out after {timeout} s, log in {log_path}")
    except OSError as error:
        raise CheckError(f"the simulator could not start: {error}")
    seconds = time.monotonic() - started

    # Judge the run by the bench's verdict
    with open(log_path) as log:
        lines = [line.strip() for line in log if line.startswith("revision_tb: ")]
    for line in lines:
        if line.startswith(("revision_tb: ID read", "revision_tb: FAIL")):
            print(f"{NAME}: {label}: {line}", flush=True)
    failed = [line for line in lines if line.startswith("revision_tb: FAIL")]
    if failed:
        raise CheckError(f"{label}: {failed[0].split(': ', 2)[2]}, log in {log_path}")
    if result.returncode != 0:
        with open(log_path) as log:
            print("\n".join(log.read().splitlines()[-15:]), flush=True)
        raise CheckError(f"{label}: the simulator exited with {result.returncode}, log in {log_path}")
    if not any(line.startswith("revision_tb: PASS") for line in lines):
        raise CheckError(f"{label}: the bench gave no pass line, log in {log_path}")
    step(NAME, f"{label}: pass in {seconds:.1f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command, as the tool include gives it")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "flow", "final.v"))
    parser.add_argument("--build", required=True)
    parser.add_argument("--expect", default=f"{RELEASE_ID:08x}", help="ID of the RTL and the netlist in hex")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulation")
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    netlist = os.path.abspath(args.netlist)
    shown = os.path.relpath(netlist, ROOT) if netlist.startswith(ROOT + os.sep) else args.netlist
    cell_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    for path in (REGISTERS, DESIGN, BENCH, netlist):
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")

    # Hold the register file's ID to the expected one
    if not re.fullmatch(r"(0x)?[0-9a-fA-F_]{1,10}", args.expect):
        raise CheckError(f"can't read --expect {args.expect}")
    expected = int(args.expect.replace("_", ""), 16)
    with open(REGISTERS) as handle:
        registers = handle.read()
    registers_shown = shown_path(REGISTERS)
    release = read_localparam(registers, "ID_RELEASE", 24, registers_shown)
    revision = read_localparam(registers, "METAL_REVISION", BITS, registers_shown)
    step(NAME, f"ID_RELEASE 0x{release:06x}, METAL_REVISION 0x{revision:02x} in {registers_shown}; "
               f"expecting 0x{expected:08x}, and 0x{expected ^ ((1 << BITS) - 1):08x} with every revision bit changed")
    if release << 8 | revision != expected:
        raise CheckError(f"{registers_shown} sets ID 0x{release << 8 | revision:08x}, expected 0x{expected:08x}")

    # Take the RTL files and the macro and clock gate models from the design file
    with open(DESIGN) as handle:
        design = json.load(handle)
    design_shown = shown_path(DESIGN)
    rtl = [os.path.join(ROOT, name) for name in design["files"]]
    if os.path.realpath(REGISTERS) not in (os.path.realpath(path) for path in rtl):
        raise CheckError(f"{registers_shown} is not in the file list of {design_shown}")
    models = []
    for model in MODELS:
        found = [name for name in design["bench"]["files"] if os.path.basename(name) == model]
        if len(found) != 1:
            raise CheckError(f"{len(found)} files {model} in the bench of {design_shown}, 1 expected")
        models.append(os.path.join(ROOT, found[0]))
    for path in rtl + models:
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
    step(NAME, f"RTL: {len(rtl)} files of {design_shown}")

    # Find the ties and their readers in the netlist
    started = time.monotonic()
    with open(netlist) as handle:
        text = handle.read()
    ties, masters = find_ties(text)
    find_readers(text, ties)
    step(NAME, f"found {2 * BITS} revision tie cells in {shown} ({time.monotonic() - started:.1f} s)")

    # Plan the metal change of each bit
    changes = plan_changes(text, ties, revision)
    moved = sum(len(edits) for edits in changes.values())

    # Collect the sources of each simulation
    unit_file = os.path.join(build, "timescale.sv")
    with open(unit_file, "w") as unit:
        unit.write(f"`timescale {design['bench']['timescale']}\n")
    cells = write_models(build, cell_dir)
    with open(cells) as handle:
        modelled = set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M)) | {"fakeram_256x64"}
    missing = sorted(master for master in masters if master not in modelled)
    unconnected = [master for master in missing if not masters[master]]
    connected = [master for master in missing if masters[master]]
    if connected:
        raise CheckError(f"no model for {', '.join(connected)} in {shown}")

    # Give the fill, decoupling and tap cells, which connect nothing, empty models
    physical = os.path.join(build, "physical_cells.v")
    with open(physical, "w") as handle:
        handle.writelines(f"module {master};\nendmodule\n" for master in unconnected)
    if unconnected:
        step(NAME, f"empty models for {len(unconnected)} cells without connections: {', '.join(unconnected)}")
    gates = [cells, physical, models[0]]

    # Read ID from the RTL and the netlist
    simulate(args.sim, "RTL", [unit_file] + rtl + models + [BENCH] + kit_models(RTL_KIT_CELLS), expected,
             os.path.join(build, "rtl.log"), args.timeout, args.threads)
    simulate(args.sim, "netlist", gates + [netlist, BENCH], expected,
             os.path.join(build, "netlist.log"), args.timeout, args.threads)

    # Flip every bit in one copy
    changed = write_change(text, [edit for edits in changes.values() for edit in edits],
                           os.path.join(build, "metal_change.v"))
    step(NAME, f"moved {moved} reader pins in {changed}")
    simulate(args.sim, "all bits changed", gates + [changed, BENCH], expected ^ ((1 << BITS) - 1),
             os.path.join(build, "metal_change.log"), args.timeout, args.threads)

    # Flip each bit alone, so that two bits with their ties swapped are told apart
    single = os.path.join(build, "metal_bit.v")
    for bit in range(BITS):
        write_change(text, changes[bit], single)
        simulate(args.sim, f"bit {bit} changed", gates + [single, BENCH], expected ^ (1 << bit),
                 os.path.join(build, f"metal_bit{bit}.log"), args.timeout, args.threads, show_command=bit == 0)
    return (f"ID 0x{expected:08x} on the RTL of {design_shown} and on {shown}; the readers of each of the {BITS} "
            f"revision bits ({moved} pins) moved to the twin tie flip exactly that bit, alone and all together")


if __name__ == "__main__":
    run(NAME, main)
