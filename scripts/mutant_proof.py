#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.setrecursionlimit(20000)
from check_common import ROOT, CheckError, run, shown_path, step

NAME = "mutant_proof"
PROOF_DIR = os.path.join(ROOT, "tests", "proofs")
FF_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr",
            "$dffsre", "$ff"}
KEYS = {"title", "draw", "change", "unit", "parameters", "method", "reset_cycles", "timeout_s", "expect", "assume",
        "compare_when", "environment", "models", "sources", "separate", "invariants", "engine", "depth",
        "every_reset", "constraint_proofs"}
MACRO_DATA_PINS = ("addr_in", "we_in", "wd_in")

# A macro is a black box here. The proof compares every pin that the unit drives into it and feeds both copies
# the same read data, which covers any contents that the macro could hold.
MACRO_STUB = """(* blackbox *)
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule
"""


# SymbiYosys already gives pdr the anytime schedule (-l), which moves between outputs on time limits, so a
# proof's course then depends on the machine's load. A second -l turns the schedule off, and the same model
# takes the same steps in every run.
PDR_ENGINE = "abc pdr -l"


def tool(command, cwd, log_name, timeout):
    # Run one tool step and keep its log
    log_path = os.path.join(cwd, log_name)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError as error:
        raise CheckError(f"{command[0]} could not start: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, log in {shown_path(log_path)}")
    return result.returncode, log_path


def load_proof(path):
    with open(os.path.join(path, "proof.toml"), "rb") as handle:
        proof = tomllib.load(handle)
    unknown = set(proof) - KEYS
    if unknown:
        raise CheckError(f"{shown_path(path)}/proof.toml has unknown keys {sorted(unknown)}")
    for key in ("title", "unit", "expect"):
        if key not in proof:
            raise CheckError(f"{shown_path(path)}/proof.toml lacks '{key}'")
    if proof["expect"] not in ("proved", "not proved"):
        raise CheckError(f"{shown_path(path)}/proof.toml: expect is 'proved' or 'not proved'")
    if proof.get("method") == "property":
        if "assert" not in proof.get("environment", ""):
            raise CheckError(f"{shown_path(path)}/proof.toml: a property proof asserts in its environment")
        if os.path.exists(os.path.join(path, "mutant.patch")):
            raise CheckError(f"{shown_path(path)}: a property proof takes no mutant.patch")
    elif not os.path.isfile(os.path.join(path, "mutant.patch")):
        raise CheckError(f"{shown_path(path)} has no mutant.patch")
    for model in proof.get("models", []):
        if not os.path.isfile(os.path.join(PROOF_DIR, model)):
            raise CheckError(f"{shown_path(path)}/proof.toml: no model {model} in {shown_path(PROOF_DIR)}")
    for source in proof.get("sources", []) + proof.get("constraint_proofs", []):
        if not os.path.isfile(os.path.join(path, source)):
            raise CheckError(f"{shown_path(path)} has no {source}")
    proof["path"] = path
    return proof


def design_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    return design["files"]


def elaborate(work, copy, rtl_files, proof):
    # Read one copy, flatten it, move gated registers onto the clock with an enable, and turn the macros into pins
    parameters = " ".join(f"-G {key}={value}" for key, value in proof.get("parameters", {}).items())
    sources = " ".join([os.path.join(copy, path) for path in rtl_files] +
                       [os.path.join(proof["path"], path) for path in proof.get("sources", [])])
    script = "\n".join([
        f"read_slang {sources} {os.path.join(ROOT, 'tb', 'ICGx1_ASAP7_75t_R.sv')} macro_stub.sv "
        f"--ignore-assertions --top {proof['unit']} {parameters}",
        f"hierarchy -top {proof['unit']}",
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "formalff -declockgate",
        "opt_clean",
        "expose -evert t:fakeram_256x64",
        f"rename {proof['unit']} {copy}",
        f"write_json {copy}.json",
    ]) + "\n"
    with open(os.path.join(work, f"{copy}.ys"), "w") as handle:
        handle.write(script)
    code, log_path = tool(["yosys", "-q", "-l", f"{copy}.log", f"{copy}.ys"], work, f"{copy}.out", 600)
    if code != 0:
        raise CheckError(f"reading the {copy} copy failed, log in {shown_path(log_path)}")
    single_clock(work, copy)


def single_clock(work, copy):
    # Require one clock, and compare each macro clock pin by the enable that its gate latches
    # A gate's latch takes its enable while the clock is low, so the macro sees an edge exactly when the
    # enable was high before it. The latch is replaced by its enable, which keeps that comparison.
    with open(os.path.join(work, f"{copy}.json")) as handle:
        netlist = json.load(handle)
    module = netlist["modules"][copy]
    clock = module["ports"].get("clk", {}).get("bits")
    if not clock:
        raise CheckError(f"the unit has no clk input")
    alias = {}
    for cell_name, cell in list(module["cells"].items()):
        if cell["type"] == "$dlatch":
            for q_bit, d_bit in zip(cell["connections"]["Q"], cell["connections"]["D"]):
                alias[q_bit] = d_bit
            del module["cells"][cell_name]
        elif cell["type"] in ("$memrd", "$memrd_v2") and int(cell["parameters"]["CLK_ENABLE"], 2) == 0:
            continue
        elif "CLK" in cell["connections"] and cell["connections"]["CLK"] != clock:
            raise CheckError(f"{copy}: {cell_name} is clocked by another net than clk")
        elif cell["type"] in ("$adlatch", "$dlatchsr"):
            raise CheckError(f"{copy}: {cell_name} is a latch of a kind that the proof does not take")

    def resolve(bit):
        while bit in alias:
            bit = alias[bit]
        return bit

    # Compare a gated clock by its enable, since clk is no signal in a one-clock proof
    enables = set(alias.values())
    for cell_name, cell in list(module["cells"].items()):
        if cell["type"] not in ("$and", "$_AND_"):
            continue
        pins = [resolve(bit) for bit in cell["connections"]["A"] + cell["connections"]["B"]]
        if len(pins) == 2 and clock[0] in pins:
            other = pins[1] if pins[0] == clock[0] else pins[0]
            if other in enables:
                alias[cell["connections"]["Y"][0]] = other
                del module["cells"][cell_name]

    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = [resolve(bit) for bit in bits]
    for port in module["ports"].values():
        port["bits"] = [resolve(bit) for bit in port["bits"]]
    for net in module["netnames"].values():
        net["bits"] = [resolve(bit) for bit in net["bits"]]
    netlist["modules"] = {copy: module}
    with open(os.path.join(work, f"{copy}.json"), "w") as handle:
        json.dump(netlist, handle)


def owners(module):
    # Name each bit after the first of its named nets, in name order, so that both copies agree
    owner = {}
    for net_name in sorted(module["netnames"]):
        net = module["netnames"][net_name]
        if net_name.startswith("$") or net.get("hide_name"):
            continue
        for offset, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in owner:
                owner[bit] = f"{net_name}.{offset}"
    return owner


def split_registers(module):
    # Give every register bit a cell of its own
    registers = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in FF_TYPES:
            continue
        width = len(cell["connections"]["Q"])
        for index in range(width):
            parameters = dict(cell["parameters"])
            parameters["WIDTH"] = format(1, "032b")
            for key in ("ARST_VALUE", "SRST_VALUE"):
                if key in parameters:
                    parameters[key] = parameters[key][-1 - index]
            connections = {}
            for pin, bits in cell["connections"].items():
                connections[pin] = [bits[index]] if len(bits) == width else list(bits)
            registers[f"{cell_name}.{index}"] = dict(cell, parameters=parameters, connections=connections)
    return registers


class Signatures:
    # Number each bit by the logic that drives it, with register outputs numbered by their class
    def __init__(self, module, registers, copy):
        self.module = module
        self.copy = copy
        self.table = {}
        self.driver = {}
        for port, data in module["ports"].items():
            if data["direction"] == "input":
                for offset, bit in enumerate(data["bits"]):
                    self.driver[bit] = ("input", port, offset)
        for cell_name, cell in module["cells"].items():
            if cell["type"] in FF_TYPES:
                continue
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for offset, bit in enumerate(cell["connections"][pin]):
                        self.driver[bit] = ("cell", cell_name, pin, offset)
        for register_name, register in registers.items():
            self.driver[register["connections"]["Q"][0]] = ("register", register_name)

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def number(self, bit, classes, memo):
        if not isinstance(bit, int):
            return self.intern(("constant", bit))
        if bit in memo:
            return memo[bit]
        source = self.driver.get(bit)
        if source is None:
            value = self.intern(("undriven", self.copy, bit))
        elif source[0] == "input":
            value = self.intern(source)
        elif source[0] == "register":
            value = self.intern(("register", classes[self.copy, source[1]]))
        else:
            cell = self.module["cells"][source[1]]
            inputs = tuple((pin, tuple(self.number(b, classes, memo) for b in bits))
                           for pin, bits in sorted(cell["connections"].items())
                           if cell["port_directions"][pin] == "input")
            value = self.intern(("cell", cell["type"], tuple(sorted(cell["parameters"].items())), inputs,
                                 source[2], source[3]))
        memo[bit] = value
        return value

    def next_state(self, register, classes, memo):
        inputs = tuple((pin, tuple(self.number(b, classes, memo) for b in bits))
                       for pin, bits in sorted(register["connections"].items()) if pin != "Q")
        return (register["type"], tuple(sorted(register["parameters"].items())), inputs)


def pair_copies(work, compare_when):
    # Build one module from both copies, with one register for each pair that provably holds the same value
    # A pair stays shared while both next-state functions are the same logic of the inputs and of shared
    # registers. Both start from the same value, so by induction they never differ.
    modules = {}
    registers = {}
    names = {}
    signatures = {}
    for copy in ("gold", "gate"):
        with open(os.path.join(work, f"{copy}.json")) as handle:
            modules[copy] = json.load(handle)["modules"][copy]
        registers[copy] = split_registers(modules[copy])
        owner = owners(modules[copy])
        names[copy] = {name: owner.get(register["connections"]["Q"][0]) for name, register in
                       registers[copy].items()}
        signatures[copy] = Signatures(modules[copy], registers[copy], copy)
    signatures["gate"].table = signatures["gold"].table
    by_name = {copy: {owner_name: name for name, owner_name in names[copy].items() if owner_name}
               for copy in ("gold", "gate")}
    classes = {}
    for copy in ("gold", "gate"):
        for name, owner_name in names[copy].items():
            paired = owner_name and owner_name in by_name["gold"] and owner_name in by_name["gate"]
            classes[copy, name] = ("pair", owner_name) if paired else (copy, name)
    while True:
        memo = {"gold": {}, "gate": {}}
        split = []
        for owner_name in set(by_name["gold"]) & set(by_name["gate"]):
            gold_name, gate_name = by_name["gold"][owner_name], by_name["gate"][owner_name]
            if classes["gold", gold_name] != ("pair", owner_name):
                continue
            gold_next = signatures["gold"].next_state(registers["gold"][gold_name], classes, memo["gold"])
            gate_next = signatures["gate"].next_state(registers["gate"][gate_name], classes, memo["gate"])
            if gold_next != gate_next:
                split.append((owner_name, gold_name, gate_name))
        if not split:
            break
        for owner_name, gold_name, gate_name in split:
            classes["gold", gold_name] = ("gold", gold_name)
            classes["gate", gate_name] = ("gate", gate_name)

    # Number the gate copy's bits after the gold copy's, and join the inputs and the shared registers
    gold, gate = modules["gold"], modules["gate"]
    offset = 10 + max(bit for module in (gold, gate) for net in module["netnames"].values() for bit in net["bits"]
                      if isinstance(bit, int))
    joined = {}
    for port, data in gate["ports"].items():
        if data["direction"] == "input" and port in gold["ports"]:
            for gate_bit, gold_bit in zip(data["bits"], gold["ports"][port]["bits"]):
                joined[gate_bit] = gold_bit
    for owner_name in by_name["gate"]:
        gate_name = by_name["gate"][owner_name]
        if classes["gate", gate_name][0] == "pair":
            gold_name = by_name["gold"][owner_name]
            joined[registers["gate"][gate_name]["connections"]["Q"][0]] = \
                registers["gold"][gold_name]["connections"]["Q"][0]

    # Read an undefined constant as 0 in both copies, since the prover would otherwise give each copy its own value
    def gold_bit(bit):
        return bit if isinstance(bit, int) or bit in ("0", "1") else "0"

    def gate_bit(bit):
        if not isinstance(bit, int):
            return gold_bit(bit)
        return joined.get(bit, bit + offset)

    next_bit = 2 * offset + 10
    ports = {}
    cells = {}
    netnames = {}
    for port, data in gold["ports"].items():
        if data["direction"] == "input":
            ports[f"in_{port}"] = {"direction": "input", "bits": data["bits"]}

    # Let an input that only the changed copy has take any value
    for port, data in gate["ports"].items():
        if data["direction"] == "input" and port not in gold["ports"]:
            ports[f"in_{port}"] = {"direction": "input", "bits": [gate_bit(bit) for bit in data["bits"]]}
    first_cycle = next_bit
    next_bit += 1
    ports["in_first_cycle"] = {"direction": "input", "bits": [first_cycle]}
    for copy, module, mapped in (("gold", gold, gold_bit), ("gate", gate, gate_bit)):
        for cell_name, cell in module["cells"].items():
            if cell["type"] in FF_TYPES:
                continue
            connections = {pin: [mapped(bit) for bit in bits] for pin, bits in cell["connections"].items()}
            cells[f"{copy}.{cell_name}"] = dict(cell, connections=connections)
        for net_name, net in module["netnames"].items():
            if not net_name.startswith("$"):
                netnames[f"{copy}.{net_name}"] = {"hide_name": 0, "bits": [mapped(bit) for bit in net["bits"]],
                                                   "attributes": {}}

        # Give each register that is kept an input with its starting value, shared by the pair
        for name, register in registers[copy].items():
            if copy == "gate" and classes[copy, name][0] == "pair":
                continue
            owner_name = names[copy][name]
            start = f"in_start.{owner_name}" if owner_name else f"in_start.{copy}.{name}"
            if start not in ports:
                ports[start] = {"direction": "input", "bits": [next_bit]}
                next_bit += 1
            held = next_bit
            next_bit += 1
            connections = {pin: [mapped(bit) for bit in bits] for pin, bits in register["connections"].items()}
            q_bit = connections["Q"][0]
            connections["Q"] = [held]
            register = dict(register, connections=connections)

            # Hold through the register's own output, so that a register without its enable in the first cycle
            # keeps the start value
            if register["type"] == "$dffe":
                loaded = next_bit
                next_bit += 1
                enable_high = int(register["parameters"]["EN_POLARITY"], 2) == 1
                cells[f"{copy}.hold.{name}"] = {
                    "hide_name": 0, "type": "$mux", "attributes": {},
                    "parameters": {"WIDTH": format(1, "032b")},
                    "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                    "connections": {"A": [q_bit] if enable_high else connections["D"],
                                    "B": connections["D"] if enable_high else [q_bit],
                                    "S": connections["EN"], "Y": [loaded]}}
                register = dict(register, type="$dff",
                                parameters={key: value for key, value in register["parameters"].items()
                                            if key != "EN_POLARITY"},
                                port_directions={"CLK": "input", "D": "input", "Q": "output"},
                                connections={"CLK": connections["CLK"], "D": [loaded], "Q": [held]})
            elif register["type"] not in ("$dff", "$sdff", "$adff"):
                raise CheckError(f"{copy}: {name} is a {register['type']}, a register kind that the proof does not "
                                 "take")
            cells[f"{copy}.{name}"] = register
            cells[f"{copy}.start.{name}"] = {
                "hide_name": 0, "type": "$mux", "attributes": {},
                "parameters": {"WIDTH": format(1, "032b")},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": [held], "B": ports[start]["bits"], "S": [first_cycle], "Y": [q_bit]}}

    # Compare every output, those with a condition only while it holds, and show the gold copy's outputs to the
    # conditions
    unknown = set(compare_when) - {port for port, data in gold["ports"].items() if data["direction"] == "output"}
    if unknown:
        raise CheckError(f"compare_when names {sorted(unknown)}, which are no outputs of the unit")
    differences = {"trigger": []}
    for port, data in gold["ports"].items():
        if data["direction"] != "output":
            continue
        width = len(data["bits"])
        ports[f"out_{port}"] = {"direction": "output", "bits": [gold_bit(bit) for bit in data["bits"]]}
        differences.setdefault(f"trigger.{port}" if port in compare_when else "trigger", []).append(next_bit)
        cells[f"compare.{port}"] = {
            "hide_name": 0, "type": "$ne", "attributes": {},
            "parameters": {"A_SIGNED": format(0, "032b"), "B_SIGNED": format(0, "032b"),
                           "A_WIDTH": format(width, "032b"), "B_WIDTH": format(width, "032b"),
                           "Y_WIDTH": format(1, "032b")},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [gold_bit(bit) for bit in data["bits"]],
                            "B": [gate_bit(bit) for bit in gate["ports"][port]["bits"]],
                            "Y": [next_bit]}}
        next_bit += 1
    for trigger, bits in differences.items():
        cells[f"compare.{trigger}"] = {
            "hide_name": 0, "type": "$reduce_or", "attributes": {},
            "parameters": {"A_SIGNED": format(0, "032b"), "A_WIDTH": format(max(1, len(bits)), "032b"),
                           "Y_WIDTH": format(1, "032b")},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": bits or ["0"], "Y": [next_bit]}}
        ports[trigger] = {"direction": "output", "bits": [next_bit]}
        next_bit += 1
    for port, data in ports.items():
        netnames[port] = {"hide_name": 0, "bits": data["bits"], "attributes": {}}
    with open(os.path.join(work, "pair.json"), "w") as handle:
        json.dump({"modules": {"miter": {"attributes": {}, "ports": ports, "cells": cells,
                                         "netnames": netnames}}}, handle)
    shared = sum(1 for (copy, name), kind in classes.items() if copy == "gold" and kind[0] == "pair")
    return len(registers["gold"]), shared


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def write_environment(work, proof, ports):
    # Drive the miter from reset: free inputs on each clock, a start state that both copies share, and every
    # reset asserted for at least its minimum length
    # The counters saturate at that length, which keeps the state space that the prover explores small.
    reset_cycles = proof.get("reset_cycles", 8)
    if not 1 <= reset_cycles <= 200:
        raise CheckError(f"{proof['unit']}: reset_cycles is 1 to 200")
    lines = ["module proof_env (", "  input clk", ");", "", "  reg first_cycle = 1'b1;", "  reg reset_seen = 1'b0;",
             "  reg [7:0] reset_length = 8'd0;", ""]
    connections = []
    names = {}
    triggers = []
    for port, width in ports:
        if port.startswith("trigger"):
            local = re.sub(r"[^A-Za-z0-9_]", "_", port)
            triggers.append((port, local))
            lines.append(f"  wire {local};")
            connections.append(f"    .{escaped(port)}({local})")
            continue
        if port.startswith("out_"):
            local = re.sub(r"[^A-Za-z0-9_]", "_", port[4:])
            lines.append(f"  wire [{width - 1}:0] {local};")
            connections.append(f"    .{escaped(port)}({local})")
            continue
        if port == "in_clk":
            connections.append(f"    .{escaped(port)}(clk)")
            continue
        if port == "in_first_cycle":
            connections.append(f"    .{escaped(port)}(first_cycle)")
            continue
        local = re.sub(r"[^A-Za-z0-9_]", "_", port[3:])
        names[port] = local
        kind = "anyconst" if port.startswith("in_start.") else "anyseq"
        lines.append(f"  (* {kind} *) wire [{width - 1}:0] {local};")
        connections.append(f"    .{escaped(port)}({local})")
    if "in_rst" not in names:
        raise CheckError(f"{proof['unit']} has no rst input")
    lines += ["", "  always @(posedge clk) begin", "    first_cycle <= 1'b0;",
              f"    reset_length <= !rst ? 8'd0 : (reset_length == 8'd{reset_cycles}) ? reset_length : "
              "reset_length + 8'd1;",
              f"    if (rst && reset_length == 8'd{reset_cycles - 1})", "      reset_seen <= 1'b1;", "  end", "",
              "  always @* if (first_cycle) assume(rst);",
              f"  always @* if (reset_length != 8'd0 && reset_length < 8'd{reset_cycles}) assume(rst);"]
    if "environment" in proof:
        lines += ["", proof["environment"].rstrip()]
    for text in proof.get("assume", []):
        if not isinstance(text, str):
            raise CheckError(f"{proof['unit']}: the pdr method takes assumptions as plain expressions")
        lines.append(f"  always @* assume({text});")
    lines += ["", "  miter u_miter (", ",\n".join(connections), "  );", ""]
    for port, local in triggers:
        condition = proof.get("compare_when", {}).get(port[len("trigger."):], "1'b1")
        lines.append(f"  always @* if (reset_seen && ({condition})) assert(!{local});")
    lines += ["endmodule", ""]
    with open(os.path.join(work, "proof_env.sv"), "w") as handle:
        handle.write("\n".join(lines))


def induct(work, name):
    # Match the two copies' signals by name and prove them equal by induction, which holds from any common
    # state and so from reset
    with open(os.path.join(work, "induct.ys"), "w") as handle:
        handle.write("\n".join(["read_json gold.json", "design -stash gold_copy", "read_json gate.json",
                                 "design -stash gate_copy", "design -copy-from gold_copy -as gold gold",
                                 "design -copy-from gate_copy -as gate gate", "equiv_make gold gate matched",
                                 "hierarchy -top matched", "async2sync", "equiv_simple -seq 2",
                                 "equiv_induct -seq 2", "equiv_status -assert"]) + "\n")
    code, log_path = tool(["yosys", "-q", "-l", "induct.log", "induct.ys"], work, "induct.out", 900)
    with open(os.path.join(work, "induct.log")) as handle:
        text = handle.read()
    if code == 0 and "Equivalence successfully proven!" in text:
        return "proved"
    if re.search(r"Of those cells \d+ are proven and [1-9]\d* are unproven", text):
        return "not proved"
    raise CheckError(f"{name}: the induction gave no answer (exit {code}), log in {shown_path(log_path)}")


def prove(path, proof, build):
    name = os.path.basename(path)
    work = os.path.join(build, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    with open(os.path.join(work, "macro_stub.sv"), "w") as handle:
        handle.write(MACRO_STUB)
    rtl_files = design_files()

    # Copy the RTL twice and apply the mutant to the second copy
    # A property proof has no mutant, so its two copies are the same and share every register.
    method = proof.get("method", "induct")
    if method not in ("induct", "pdr", "merge", "property"):
        raise CheckError(f"{name}: method is 'induct', 'pdr', 'merge' or 'property'")
    for copy in ("gold", "gate"):
        for source in rtl_files:
            target = os.path.join(work, copy, source)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy(os.path.join(ROOT, source), target)
    if method != "property":
        code, log_path = tool(["patch", "-p1", "-d", "gate", "-i", os.path.join(path, "mutant.patch")], work,
                              "patch.log", 60)
        if code != 0:
            raise CheckError(f"{name}: the mutant does not apply, log in {shown_path(log_path)}")
        changed = subprocess.run(["diff", "-r", "gold", "gate"], cwd=work, capture_output=True, text=True).stdout
        if not changed.strip():
            raise CheckError(f"{name}: the mutant changes nothing")

    for copy in ("gold", "gate"):
        elaborate(work, copy, rtl_files, proof)
    started = time.monotonic()
    if method == "induct":
        verdict = induct(work, name)
    elif method == "merge":
        verdict = merge(work, name, proof)
    else:
        verdict = reach(work, name, proof)
    seconds = time.monotonic() - started
    about = f"{proof['draw']}: {proof.get('change', '')}" if "draw" in proof else proof["title"]
    step(NAME, f"{name}: {verdict} by {method} in {seconds:.0f} s ({about})")
    if (verdict == "proved") != (proof["expect"] == "proved"):
        raise CheckError(f"{name}: {verdict}, expected {proof['expect']}")
    for sby_file in proof.get("constraint_proofs", []):
        check_constraint(path, work, name, sby_file)
    return verdict


def check_constraint(path, work, name, sby_file):
    # Prove that the unit's driver keeps an assumption, with the proof's own script run from its folder
    started = time.monotonic()
    target = os.path.join(work, os.path.splitext(sby_file)[0])
    code, log_path = tool(["sby", "-f", "-d", target, sby_file], path, os.path.join(work, sby_file + ".log"), 600)
    with open(log_path) as handle:
        text = handle.read()
    if "DONE (PASS" not in text:
        raise CheckError(f"{name}: the constraint proof {sby_file} did not pass (exit {code}), "
                         f"log in {shown_path(log_path)}")
    step(NAME, f"{name}: constraint proof {sby_file} passed in {time.monotonic() - started:.0f} s")


def reach(work, name, proof):
    # Build the miter with a shared start state
    bits, shared = pair_copies(work, proof.get("compare_when", {}))
    step(NAME, f"{name}: {proof['unit']}, {bits} register bits a copy, {shared} of them shared")
    with open(os.path.join(work, "miter.ys"), "w") as handle:
        handle.write("\n".join(["read_json pair.json", "hierarchy -top miter", "opt -fine", "opt_clean",
                                "write_rtlil miter.il", "write_json miter.json", "stat"]) + "\n")
    code, log_path = tool(["yosys", "-q", "-l", "miter.log", "miter.ys"], work, "miter.out", 600)
    if code != 0:
        raise CheckError(f"{name}: building the miter failed, log in {shown_path(log_path)}")
    with open(os.path.join(work, "miter.json")) as handle:
        miter = json.load(handle)["modules"]["miter"]
    ports = [(port, len(data["bits"])) for port, data in miter["ports"].items()]
    write_environment(work, proof, ports)

    # Prove from reset with property-directed reachability, which decides or runs out of time
    timeout = proof.get("timeout_s", 600)
    models = [os.path.join(PROOF_DIR, model) for model in proof.get("models", [])]
    with open(os.path.join(work, "proof.sby"), "w") as handle:
        handle.write("\n".join(["[options]", "mode prove", "", "[engines]", PDR_ENGINE, "",
                                "[script]", "read_rtlil miter.il"] +
                               [f"read_verilog -formal -sv {os.path.basename(model)}" for model in models] +
                               ["read_verilog -formal -sv proof_env.sv", "prep -top proof_env", "", "[files]",
                                "miter.il", "proof_env.sv"] + models + [""]))
    code, log_path = tool(["sby", "-f", "proof.sby"], work, "sby.log", timeout)
    with open(log_path) as handle:
        text = handle.read()
    if "DONE (PASS" in text:
        return "proved"
    if "DONE (FAIL" in text:
        return "refuted"
    raise CheckError(f"{name}: the prover gave no answer (exit {code}), log in {shown_path(log_path)}")


def cut_registers(work, copy):
    # Map every register onto a plain flop, then cut it into a state input and a next-value output
    # A don't-care bit is read as 0 in both copies, so that their identical logic merges
    script = "\n".join([f"read_json {copy}.json", "memory_map", "opt_clean", "async2sync", "dffunmap",
                        "setundef -zero", "opt_clean", f"write_json {copy}_plain.json"]) + "\n"
    with open(os.path.join(work, f"{copy}_plain.ys"), "w") as handle:
        handle.write(script)
    code, log_path = tool(["yosys", "-q", "-l", f"{copy}_plain.log", f"{copy}_plain.ys"], work,
                          f"{copy}_plain.out", 600)
    if code != 0:
        raise CheckError(f"mapping the {copy} copy's registers failed, log in {shown_path(log_path)}")
    with open(os.path.join(work, f"{copy}_plain.json")) as handle:
        netlist = json.load(handle)
    module = netlist["modules"][copy]
    # Key a register bit by the first of its public names, and keep the others for the proof's names
    names = {}
    for net_name, net in module["netnames"].items():
        if net_name.startswith("$") or net.get("hide_name"):
            continue
        for offset, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, set()).add(f"{net_name}#{offset}")
    owner = {bit: min(aliases) for bit, aliases in names.items()}
    keys = []
    aliases = {}
    for cell_name, cell in list(module["cells"].items()):
        if cell["type"] in FF_TYPES - {"$dff"} or "latch" in cell["type"]:
            raise CheckError(f"{copy}: {cell_name} is a {cell['type']}, which the merged proof does not take")
        if cell["type"] != "$dff":
            continue
        for index, (q_bit, d_bit) in enumerate(zip(cell["connections"]["Q"], cell["connections"]["D"])):
            # A register without a public name belongs to its own copy only
            key = owner.get(q_bit, f"{copy}:{cell_name}#{index}")
            aliases[key] = names.get(q_bit, {key})
            module["ports"][f"state:{key}"] = {"direction": "input", "bits": [q_bit]}
            module["ports"][f"next:{key}"] = {"direction": "output", "bits": [d_bit]}
            keys.append(key)
        del module["cells"][cell_name]
    with open(os.path.join(work, f"{copy}_cut.json"), "w") as handle:
        json.dump(netlist, handle)
    ports = {name: (data["direction"], len(data["bits"])) for name, data in module["ports"].items()
             if not name.startswith(("state:", "next:"))}
    return keys, ports, aliases


def separated(names, patterns):
    # A star in a pattern stands for any text
    nets = {name.rsplit("#", 1)[0] for name in names}
    expressions = [re.compile(re.escape(pattern).replace(r"\*", ".*")) for pattern in patterns]
    return any(expression.fullmatch(net) for net in nets for expression in expressions)


def write_merged_environment(work, proof, gold, gate):
    # Share every register that both copies name, unless the proof separates it, and keep the rest per copy
    # Each shared register must get the same next value in both copies, so the merged run follows both copies
    # exactly as long as no assertion fails.
    gold_keys, gold_ports, gold_aliases = gold
    gate_keys, gate_ports, gate_aliases = gate
    outputs = sorted(name for name, (direction, _) in gold_ports.items() if direction == "output")
    if outputs != sorted(name for name, (direction, _) in gate_ports.items() if direction == "output"):
        raise CheckError("the two copies have different outputs")
    inputs = {name: width for ports in (gold_ports, gate_ports) for name, (direction, width) in ports.items()
              if direction == "input"}
    if "rst" not in inputs or "clk" not in inputs:
        raise CheckError(f"{proof['unit']} has no clk or rst input")
    patterns = proof.get("separate", [])
    gate_set = set(gate_keys)
    shared = [key for key in gold_keys
              if key in gate_set and ":" not in key and not separated(gold_aliases[key] | gate_aliases[key], patterns)]
    shared_set = set(shared)
    paired = [key for key in gold_keys if key in gate_set and key not in shared_set and ":" not in key]
    for pattern in patterns:
        if not any(separated(names, [pattern]) for names in list(gold_aliases.values()) + list(gate_aliases.values())):
            raise CheckError(f"no register matches '{pattern}' in separate")
    reset_cycles = proof.get("reset_cycles", 8)

    gold_number = {key: number for number, key in enumerate(gold_keys)}
    gate_number = {key: number for number, key in enumerate(gate_keys)}
    lines = ["module merge_env (", ",\n".join(
        ["  input clk"] + [f"  input [{width - 1}:0] {escaped(name)}" for name, width in sorted(inputs.items())
                           if name != "clk"]), ");", "",
             "  reg [7:0] cycles = 8'd0;", "",
             f"  always @(posedge clk) if (cycles != 8'd{reset_cycles}) cycles <= cycles + 8'd1;", ""]
    index = {}
    for number, key in enumerate(shared):
        index[key] = number
        lines.append(f"  reg s{number};")
    for copy_name, keys in (("gold", gold_keys), ("gate", gate_keys)):
        for number, key in enumerate(keys):
            if key not in shared_set:
                lines.append(f"  reg {copy_name}_r{number};")
    lines.append("")
    for copy_name, keys, ports in (("gold", gold_keys, gold_ports), ("gate", gate_keys, gate_ports)):
        connections = []
        for name, (direction, width) in sorted(ports.items()):
            if direction == "input":
                connections.append(f"    .{escaped(name)}({escaped(name)})")
            else:
                lines.append(f"  wire [{width - 1}:0] {copy_name}_o_{outputs.index(name)};")
                connections.append(f"    .{escaped(name)}({copy_name}_o_{outputs.index(name)})")
        for number, key in enumerate(keys):
            state = f"s{index[key]}" if key in shared_set else f"{copy_name}_r{number}"
            lines.append(f"  wire {copy_name}_n{number};  // {key}")
            connections.append(f"    .{escaped('state:' + key)}({state})")
            connections.append(f"    .{escaped('next:' + key)}({copy_name}_n{number})")
        lines += [f"  {copy_name} u_{copy_name} (", ",\n".join(connections), "  );", ""]

    # Step the registers
    lines.append("  always @(posedge clk) begin")
    for key in shared:
        lines.append(f"    s{index[key]} <= gold_n{gold_number[key]};")
    for copy_name, keys in (("gold", gold_keys), ("gate", gate_keys)):
        for number, key in enumerate(keys):
            if key not in shared_set:
                lines.append(f"    {copy_name}_r{number} <= {copy_name}_n{number};")
    lines += ["  end", ""]

    # Start both copies from one state and hold the reset
    for key in paired:
        lines.append(f"  always @* if (cycles == 8'd0) "
                     f"assume(gold_r{gold_number[key]} == gate_r{gate_number[key]});")
    lines.append(f"  always @* if (cycles < 8'd{reset_cycles}) assume(rst);")
    for number, entry in enumerate(proof.get("assume", [])):
        if isinstance(entry, str):
            lines.append(f"  always @* assume({entry});")
        else:
            # Assume from the first cycle in which the condition holds
            lines += [f"  reg seen{number} = 1'b0;",
                      f"  always @(posedge clk) if ({entry['after']}) seen{number} <= 1'b1;",
                      f"  always @* if (seen{number} || ({entry['after']})) assume({entry['expr']});"]
    if proof.get("every_reset", False):
        # Hold every later reset for the minimum length too
        lines += ["  reg [7:0] reset_run = 8'd0;", "",
                  "  always @(posedge clk) reset_run <= rst ? reset_run + (reset_run != 8'd255) : 8'd0;",
                  f"  always @* if (reset_run != 8'd0 && reset_run < 8'd{reset_cycles}) assume(rst);"]

    # Name a register of one copy in an invariant by its bits, most significant first
    def register(match):
        copy_name, net = match.group(1) or "gold", match.group(2)
        keys, number, aliases = ((gold_keys, gold_number, gold_aliases) if copy_name == "gold"
                                 else (gate_keys, gate_number, gate_aliases))
        offsets = sorted((int(name.rsplit("#", 1)[1]), key) for key in keys for name in aliases[key]
                         if name.rsplit("#", 1)[0] == net)
        if not offsets or [offset for offset, _ in offsets] != list(range(len(offsets))):
            raise CheckError(f"the invariant names '{net}', which is no whole register of the {copy_name} copy")
        bits = [f"s{index[key]}" if key in shared_set else f"{copy_name}_r{number[key]}" for _, key in offsets]
        wire = f"{copy_name}_v{len(named)}"
        named.append(f"  wire [{len(bits) - 1}:0] {wire} = {{{', '.join(reversed(bits))}}};  // {net}")
        return wire

    named = []
    invariants = [re.sub(r"\{(?:(gold|gate):)?([^{}]+)\}", register, text) for text in proof.get("invariants", [])]
    lines += named
    lines.append("")

    # Compare the shared registers and the invariants on every cycle, and the outputs after reset
    for text in invariants:
        lines.append(f"  always @* assert({text});")
    for key in shared:
        lines.append(f"  always @* assert(gold_n{gold_number[key]} == gate_n{gate_number[key]});")
    for number, name in enumerate(outputs):
        macro, _, pin = name.rpartition(".")
        condition = f"cycles >= 8'd{reset_cycles}"
        if macro and pin in MACRO_DATA_PINS:
            # A macro takes its address and data only on a clock edge with ce_in high
            clock = outputs.index(f"{macro}.clk")
            enable = outputs.index(f"{macro}.ce_in")
            condition += f" && gold_o_{clock} && gold_o_{enable}"
        lines.append(f"  always @* if ({condition}) assert(gold_o_{number} == gate_o_{number});")
    lines += ["endmodule", ""]
    with open(os.path.join(work, "merge_env.sv"), "w") as handle:
        handle.write("\n".join(lines))
    return len(shared), len(paired), len(gold_keys) + len(gate_keys) - 2 * len(shared) - 2 * len(paired)


def merge(work, name, proof):
    # Cut both copies' registers and merge the ones that stay equal
    gold = cut_registers(work, "gold")
    gate = cut_registers(work, "gate")
    shared, paired, own = write_merged_environment(work, proof, gold, gate)
    step(NAME, f"{name}: {proof['unit']}, {shared} register bits shared, {paired} separate pairs, "
               f"{own} bits in one copy")

    # Prove from reset by property-directed reachability, or by induction over the invariants
    # Induction needs invariants that are inductive, and its base case searches from reset to depth.
    timeout = proof.get("timeout_s", 600)
    engine = proof.get("engine", "abc pdr")
    if engine == "abc pdr":
        options = ["mode prove"]
    elif engine in ("smtbmc yices", "smtbmc z3"):
        options = ["mode prove", f"depth {proof.get('depth', 4)}"]
    else:
        raise CheckError(f"{name}: engine is 'abc pdr', 'smtbmc yices' or 'smtbmc z3'")
    engines = [PDR_ENGINE if engine == "abc pdr" else engine]
    # The AIG takes no don't-care bits, and the cell maps leave some, which read as 0 in both copies
    mapping = ["techmap", "opt -fast", "setundef -zero"] if engine == "abc pdr" else []
    with open(os.path.join(work, "merge.sby"), "w") as handle:
        handle.write("\n".join(["[options]"] + options + ["", "[engines]"] + engines + ["",
                                "[script]", "read_json gold_cut.json", "read_json gate_cut.json",
                                "read_verilog -formal -sv merge_env.sv", "prep -top merge_env", "flatten",
                                "opt -full"] + mapping +
                               ["", "[files]", "gold_cut.json", "gate_cut.json", "merge_env.sv", ""]))
    code, log_path = tool(["sby", "-f", "merge.sby"], work, "merge_sby.log", timeout)
    with open(log_path) as handle:
        text = handle.read()
    if "DONE (PASS" in text:
        return "proved"
    if "DONE (FAIL" in text:
        return "refuted"
    raise CheckError(f"{name}: the prover gave no answer (exit {code}), log in {shown_path(log_path)}")


def attempt(path, build):
    try:
        return prove(path, load_proof(path), build)
    except CheckError as error:
        step(NAME, f"FAIL {error}")
        return "failed"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--only", default="", help="proof names, with commas between them")
    parser.add_argument("--threads", type=int, default=1, help="proofs run at once")
    args = parser.parse_args()
    for command in ("yosys", "sby", "patch"):
        if shutil.which(command) is None:
            raise CheckError(f"{command} is not on PATH")
    paths = sorted(path for path in glob.glob(os.path.join(PROOF_DIR, "*")) if os.path.isdir(path))
    if args.only:
        wanted = set(args.only.split(","))
        paths = [path for path in paths if os.path.basename(path) in wanted]
        if len(paths) != len(wanted):
            raise CheckError(f"no proof named {sorted(wanted - {os.path.basename(p) for p in paths})}")
    if not paths:
        raise CheckError(f"no proofs under {shown_path(PROOF_DIR)}")
    # Start the proofs with the longest budgets first, so that they don't wait behind short ones
    paths.sort(key=lambda path: -load_proof(path).get("timeout_s", 600))
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    # Run the proofs side by side, since each one waits on a single-threaded prover
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        verdicts = list(pool.map(lambda path: attempt(path, build), paths))
    failures = [os.path.basename(path) for path, verdict in zip(paths, verdicts) if verdict == "failed"]
    if failures:
        raise CheckError(f"{len(failures)} of {len(paths)} proofs failed: {', '.join(failures)}")
    properties = sum(1 for path, verdict in zip(paths, verdicts)
                     if verdict == "proved" and load_proof(path).get("method") == "property")
    return (f"{verdicts.count('proved') - properties} mutants proved equivalent, {properties} properties of driving "
            f"units proved, and {verdicts.count('refuted') + verdicts.count('not proved')} deliberately wrong "
            f"mutants or properties not proved, of {len(paths)}")


if __name__ == "__main__":
    run(NAME, main)
