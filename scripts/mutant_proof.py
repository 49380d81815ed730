#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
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
from check_common import ROOT, CheckError, run, shown_path, step

NAME = "mutant_proof"
PROOF_DIR = os.path.join(ROOT, "tests", "proofs")
FF_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr",
            "$dffsre", "$ff"}
KEYS = {"title", "draw", "change", "unit", "parameters", "method", "reset_cycles", "timeout_s", "expect", "assume"}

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
    if not os.path.isfile(os.path.join(path, "mutant.patch")):
        raise CheckError(f"{shown_path(path)} has no mutant.patch")
    return proof


def design_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    return design["files"]


def elaborate(work, copy, rtl_files, proof):
    # Read one copy, flatten it, move gated registers onto the clock with an enable, and turn the macros into pins
    parameters = " ".join(f"-G {key}={value}" for key, value in proof.get("parameters", {}).items())
    sources = " ".join(os.path.join(copy, path) for path in rtl_files)
    script = "\n".join([
        f"read_slang {sources} {os.path.join(ROOT, 'tb', 'ICGx1_ASAP7_75t_R.sv')} macro_stub.sv "
        f"--top {proof['unit']} {parameters}",
        f"hierarchy -top {proof['unit']}",
        "proc",
        "flatten",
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


def share_start_state(work, copy):
    # Give every register and latch an input with its starting value
    # Both copies then start from the same arbitrary state, since the miter joins inputs of one name.
    with open(os.path.join(work, f"{copy}.json")) as handle:
        netlist = json.load(handle)
    module = netlist["modules"][copy]
    next_bit = 2 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    owner = {}
    for net_name, net in module["netnames"].items():
        if net_name.startswith("$") or net.get("hide_name"):
            continue
        for offset, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in owner:
                owner[bit] = (net_name, offset)
    initstate = next_bit
    next_bit += 1
    module["ports"]["first_cycle"] = {"direction": "input", "bits": [initstate]}
    module["netnames"]["first_cycle"] = {"hide_name": 0, "bits": [initstate], "attributes": {}}
    registers = 0
    unnamed = 0
    for cell_name, cell in list(module["cells"].items()):
        if cell["type"] not in FF_TYPES:
            continue
        q_bits = cell["connections"]["Q"]
        start_bits = []
        for bit in q_bits:
            if bit in owner:
                net_name, offset = owner[bit]
                port = f"start.{net_name}.{offset}"
            else:
                unnamed += 1
                port = f"start.{cell_name}.{len(start_bits)}"
            if port not in module["ports"]:
                module["ports"][port] = {"direction": "input", "bits": [next_bit]}
                module["netnames"][port] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
                next_bit += 1
            start_bits.append(module["ports"][port]["bits"][0])
        held_bits = list(range(next_bit, next_bit + len(q_bits)))
        next_bit += len(q_bits)
        cell["connections"]["Q"] = held_bits
        module["cells"][f"start_mux.{cell_name}"] = {
            "hide_name": 0, "type": "$mux", "attributes": {},
            "parameters": {"WIDTH": format(len(q_bits), "032b")},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": held_bits, "B": start_bits, "S": [initstate], "Y": q_bits}}
        registers += 1
    with open(os.path.join(work, f"{copy}_start.json"), "w") as handle:
        json.dump(netlist, handle)
    return registers, unnamed


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def write_environment(work, proof, ports):
    # Drive the miter from reset: free inputs on each clock, a start state that both copies share, and the
    # reset asserted for its minimum length
    reset_cycles = proof.get("reset_cycles", 8)
    lines = ["module proof_env (", "  input clk", ");", "", "  reg [7:0] cycles = 8'd0;", "",
             "  always @(posedge clk) if (cycles != 8'd255) cycles <= cycles + 8'd1;", ""]
    connections = []
    names = {}
    for port, width in ports:
        if port == "trigger":
            continue
        if port == "in_clk":
            connections.append(f"    .{escaped(port)}(clk)")
            continue
        if port == "in_first_cycle":
            connections.append(f"    .{escaped(port)}(cycles == 8'd0)")
            continue
        local = re.sub(r"[^A-Za-z0-9_]", "_", port[3:])
        names[port] = local
        kind = "anyconst" if port.startswith("in_start.") else "anyseq"
        lines.append(f"  (* {kind} *) wire [{width - 1}:0] {local};")
        connections.append(f"    .{escaped(port)}({local})")
    if "in_rst" not in names:
        raise CheckError(f"{proof['unit']} has no rst input")
    lines.append(f"  always @* if (cycles < 8'd{reset_cycles}) assume(rst);")
    for text in proof.get("assume", []):
        lines.append(f"  always @* assume({text});")
    lines += ["", "  wire trigger;", "", "  miter u_miter (", ",\n".join(connections + ["    .trigger(trigger)"]),
              "  );", "", f"  always @* if (cycles >= 8'd{reset_cycles}) assert(!trigger);", "endmodule", ""]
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
    for copy in ("gold", "gate"):
        for source in rtl_files:
            target = os.path.join(work, copy, source)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy(os.path.join(ROOT, source), target)
    code, log_path = tool(["patch", "-p1", "-d", "gate", "-i", os.path.join(path, "mutant.patch")], work,
                          "patch.log", 60)
    if code != 0:
        raise CheckError(f"{name}: the mutant does not apply, log in {shown_path(log_path)}")
    changed = subprocess.run(["diff", "-r", "gold", "gate"], cwd=work, capture_output=True, text=True).stdout
    if not changed.strip():
        raise CheckError(f"{name}: the mutant changes nothing")

    for copy in ("gold", "gate"):
        elaborate(work, copy, rtl_files, proof)
    method = proof.get("method", "induct")
    started = time.monotonic()
    if method == "induct":
        verdict = induct(work, name)
    elif method == "pdr":
        verdict = reach(work, name, proof)
    else:
        raise CheckError(f"{name}: method is 'induct' or 'pdr'")
    seconds = time.monotonic() - started
    step(NAME, f"{name}: {verdict} by {method} in {seconds:.0f} s ({proof.get('draw', '')}: "
               f"{proof.get('change', '')})")
    if (verdict == "proved") != (proof["expect"] == "proved"):
        raise CheckError(f"{name}: {verdict}, expected {proof['expect']}")
    return verdict


def reach(work, name, proof):
    # Build the miter with a shared start state
    for copy in ("gold", "gate"):
        registers, unnamed = share_start_state(work, copy)
    step(NAME, f"{name}: {proof['unit']}, {registers} registers a copy ({unnamed} unnamed bits)")
    with open(os.path.join(work, "miter.ys"), "w") as handle:
        handle.write("\n".join(["read_json gold_start.json", "read_json gate_start.json",
                                "miter -equiv -flatten gold gate miter", "hierarchy -top miter", "opt -fine",
                                "opt_clean", "write_rtlil miter.il", "write_json miter.json", "stat"]) + "\n")
    code, log_path = tool(["yosys", "-q", "-l", "miter.log", "miter.ys"], work, "miter.out", 600)
    if code != 0:
        raise CheckError(f"{name}: building the miter failed, log in {shown_path(log_path)}")
    with open(os.path.join(work, "miter.json")) as handle:
        miter = json.load(handle)["modules"]["miter"]
    ports = [(port, len(data["bits"])) for port, data in miter["ports"].items()]
    write_environment(work, proof, ports)

    # Prove from reset with property-directed reachability, which decides or runs out of time
    timeout = proof.get("timeout_s", 600)
    with open(os.path.join(work, "proof.sby"), "w") as handle:
        handle.write("\n".join(["[options]", "mode prove", "", "[engines]", "abc pdr", "",
                                "[script]", "read_rtlil miter.il", "read_verilog -formal -sv proof_env.sv",
                                "prep -top proof_env", "", "[files]", "miter.il", "proof_env.sv", ""]))
    code, log_path = tool(["sby", "-f", "proof.sby"], work, "sby.log", timeout)
    with open(log_path) as handle:
        text = handle.read()
    if "DONE (PASS" in text:
        return "proved"
    if "DONE (FAIL" in text:
        return "refuted"
    raise CheckError(f"{name}: the prover gave no answer (exit {code}), log in {shown_path(log_path)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--only", default="", help="proof names, with commas between them")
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
    os.makedirs(args.build, exist_ok=True)
    failures = []
    counts = {"proved": 0, "refuted": 0, "not proved": 0}
    for path in paths:
        try:
            proof = load_proof(path)
            counts[prove(path, proof, os.path.abspath(args.build))] += 1
        except CheckError as error:
            step(NAME, f"FAIL {error}")
            failures.append(os.path.basename(path))
    if failures:
        raise CheckError(f"{len(failures)} of {len(paths)} proofs failed: {', '.join(failures)}")
    return (f"{counts['proved']} mutants proved equivalent, and {counts['refuted'] + counts['not proved']} "
            f"deliberately wrong ones not proved, of {len(paths)}")


if __name__ == "__main__":
    run(NAME, main)
