#!/usr/bin/env python3
# Scan capture simulation of the layout netlist

import argparse
import os
import re
import shlex
import subprocess

from check_common import CheckError, run, step
from layout_data import Layout, layout_path, trace_chains
from scan_shift import defined_modules, pin_threads, used_masters, write_models

NAME = "scan_capture"
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
MACRO = "fakeram_256x64"
WORD = 64
BYPASS = re.compile(r"^(?P<wrapper>.+)\.bypass_q(?:_reg)?\[(?P<bit>\d+)\](?:\$\S*)?$")
PROBE = "scan_capture_tb.dut."


def plain(name):
    return name.replace("\\", "")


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


def find_bypass(chains, wrappers):
    # Map each bypass flop to its chain and position
    found = {wrapper: {} for wrapper in wrappers}
    strays = []
    for chain in chains:
        for index, flop in enumerate(chain["flops"]):
            match = BYPASS.match(plain(flop))
            if not match:
                continue
            wrapper, bit = match.group("wrapper"), int(match.group("bit"))
            if wrapper not in found or bit >= WORD or bit in found[wrapper]:
                strays.append(plain(flop))
                continue
            found[wrapper][bit] = (chain["chain"], index)
    return found, strays


def probe_name(line, words, count):
    if len(words) != count or not words[1].startswith(PROBE) or not words[1].endswith(".u_capture_probe"):
        raise CheckError(f"can't read the probe line '{line.strip()}'")
    return words[1][len(PROBE):-len(".u_capture_probe")]


def read_log(log_path, macros):
    unload, pins, counts, active = [], {}, {}, []
    with open(log_path) as log:
        for line in log:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNLOAD":
                if len(words) != 4 or int(words[1]) != len(unload) or not all(
                        re.fullmatch(r"[01xXzZ]{8}", word) for word in words[2:]):
                    raise CheckError(f"can't read the sample line '{line.strip()}'")
                unload.append((words[2].lower(), words[3].lower()))
            elif words[0] == "PINS":
                macro = probe_name(line, words, 6)
                fields = [word.lower() for word in words[2:]]
                if [len(field) for field in fields] != [1, 1, 8, WORD] or macro in pins:
                    raise CheckError(f"can't read the probe line '{line.strip()}'")
                pins[macro] = fields
            elif words[0] == "MACRO":
                macro = probe_name(line, words, 7)
                if macro in counts or not all(word.isdigit() for word in words[2:]):
                    raise CheckError(f"can't read the probe line '{line.strip()}'")
                counts[macro] = [int(word) for word in words[2:]]
            elif words[0] == "CE_ACTIVE":
                active.append(line.strip())
    for what, table in (("PINS", pins), ("MACRO", counts)):
        if set(table) != set(macros):
            missing = sorted(set(macros) - set(table))
            extra = sorted(set(table) - set(macros))
            raise CheckError(f"{what} lines name {len(table)} macros, the layout holds {len(macros)}"
                             f" (missing {missing[:3]}, unknown {extra[:3]})")
    return unload, pins, counts, active


def check_enables(counts, active, expected_edges):
    # Every macro idle at every rising edge
    failures = []
    for macro in sorted(counts):
        edges, enabled, unknown, clock_edges, clock_enabled = counts[macro]
        if edges != expected_edges or clock_edges != expected_edges:
            failures.append(f"{macro} sampled {edges} edges and its clock pin rose {clock_edges} times, "
                            f"{expected_edges} expected")
        elif enabled or unknown or clock_enabled:
            failures.append(f"{macro} ce_in 1 at {enabled} and unknown at {unknown} of {edges} edges"
                            f" ({clock_enabled} not 0 at its own clock pin)")
    for line in active[:4]:
        step(NAME, "first active enables: " + line)
    total = sum(count[0] for count in counts.values())
    step(NAME, f"macro enables: {len(counts)} macros, {total} macro edges sampled, "
               f"{len(failures)} macros not idle at every edge")
    for text in failures[:8]:
        step(NAME, "  " + text)
    return failures


def captured_states(chains, unload):
    # Undo the inversions between each flop and scan_out
    states = {}
    unknown = []
    for chain in chains:
        bit = 7 - chain["chain"]
        length = len(chain["flops"])
        for sample in range(length):
            index = length - 1 - sample
            observed = unload[sample][1][bit]
            if observed not in "01":
                unknown.append(plain(chain["flops"][index]))
                states[(chain["chain"], index)] = "x"
                continue
            value = int(observed) ^ 1 ^ chain["inverted"] ^ chain["parities"][index]
            states[(chain["chain"], index)] = str(value)
    return states, unknown


def check_alignment(chains, unload):
    # After its own length, each chain repeats the unload pattern
    misses = []
    for chain in chains:
        bit = 7 - chain["chain"]
        length = len(chain["flops"])
        compared = len(unload) - length
        wrong = sum(1 for index in range(compared)
                    if unload[index][0][bit] not in "01" or
                    unload[index + length][1][bit] != str(int(unload[index][0][bit]) ^ chain["inverted"]))
        if compared <= 0 or wrong:
            misses.append(f"chain {chain['chain']}: {wrong} of {compared} shifted bits wrong")
    return misses


def expected_word(fields):
    # Fold the request at the macro pins into the bypass word, bit 8 left open
    _, write_enable, address, data = fields
    data_bits = data[::-1]
    address_bits = address[::-1]
    word = []
    for bit in range(WORD):
        if bit < 8:
            sources = (data_bits[bit], address_bits[bit])
        elif bit == 8:
            word.append(None)
            continue
        elif bit == 9:
            sources = (data_bits[bit], write_enable)
        else:
            sources = (data_bits[bit],)
        if any(source not in "01" for source in sources):
            word.append("x")
        else:
            word.append(str(sum(int(source) for source in sources) % 2))
    return word


def check_bypass(found, pins, states):
    failures = []
    flops = 0
    for wrapper in sorted(found):
        bits = found[wrapper]
        if sorted(bits) != list(range(WORD)):
            failures.append(f"{wrapper}: {len(bits)} of {WORD} bypass_q flops in the chains")
            continue
        flops += WORD
        expected = expected_word(pins[wrapper + ".u_macro"])
        if "x" in expected:
            failures.append(f"{wrapper}: the request at the macro pins is unknown before the capture edge")
            continue
        wrong = []
        for bit in range(WORD):
            value = states[bits[bit]]
            if expected[bit] is None:
                if value not in "01":
                    wrong.append("bit 8 unknown")
            elif value != expected[bit]:
                wrong.append(f"bit {bit} {value}, {expected[bit]} expected")
        if wrong:
            failures.append(f"{wrapper}: {len(wrong)} bits wrong ({', '.join(wrong[:4])})")
    return failures, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, as the tool include gives it")
    parser.add_argument("--layout-tool", required=True, help="layout tool command that writes the netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--margin", type=int, default=64, help="cycles unloaded beyond the longest chain")
    parser.add_argument("--seed", type=int, default=23)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    cell_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")

    # Trace the chains and find the macros
    def_path = layout_path(args.def_path, NAME)
    layout = Layout(def_path)
    chains = trace_chains(layout, args.chains)
    longest = max(len(chain["flops"]) for chain in chains)
    step(NAME, f"{len(chains)} chains of {min(len(chain['flops']) for chain in chains)} to {longest} flops, "
               f"{sum(len(chain['latches']) for chain in chains)} lockup latches")
    macros = sorted(plain(name) for name, master in layout.components.items() if master == MACRO)
    if not macros:
        raise CheckError(f"no {MACRO} instance in {def_path}")
    wrappers = [macro.rsplit(".", 1)[0] for macro in macros]
    if any(not macro.endswith(".u_macro") for macro in macros):
        raise CheckError(f"a macro instance is not named u_macro in its wrapper: {macros}")
    found, strays = find_bypass(chains, wrappers)
    step(NAME, f"{len(macros)} macros, {sum(len(bits) for bits in found.values())} bypass_q flops found in the chains")
    if strays:
        raise CheckError(f"bypass_q flops outside the macro wrappers or repeated: {', '.join(strays[:4])}")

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

    # Load, capture once and unload in four states from an unknown start
    load_cycles = longest + 8
    unload_cycles = longest + args.margin
    log_path = os.path.join(build, "capture.log")
    bench = [os.path.join(ROOT, "tests", name) for name in ("scan_capture_probe.sv", "scan_capture_tb.sv")]
    command(shlex.split(args.sim) + [cells, memory_model, netlist, *bench, f"+load_cycles={load_cycles}",
                                     f"+unload_cycles={unload_cycles}", f"+pattern_seed={args.seed}"],
            log_path, args.timeout, "simulating", args.threads)
    unload, pins, counts, active = read_log(log_path, macros)
    if len(unload) != unload_cycles:
        raise CheckError(f"{len(unload)} of {unload_cycles} unload samples in {log_path}")
    step(NAME, f"read {len(unload)} unload samples and the pins of {len(pins)} macros")

    # Check the enables, the alignment, the unknowns and the bypass words
    failures = []
    enable_failures = check_enables(counts, active, load_cycles + unload_cycles + 2)
    if enable_failures:
        failures.append(f"{len(enable_failures)} macros not idle at every edge")

    misses = check_alignment(chains, unload)
    for text in misses:
        step(NAME, "  " + text)
    step(NAME, f"unload alignment: {len(chains) - len(misses)} of {len(chains)} chains repeat scan_in "
               f"after their traced length")
    if misses:
        failures.append("scan_out does not repeat scan_in after the traced length on " +
                        ", ".join(text.split(":")[0] for text in misses))

    states, unknown = captured_states(chains, unload)
    step(NAME, f"unknown after capture: {len(unknown)} of {len(states)} flops")
    for name in unknown[:8]:
        step(NAME, "  unknown " + name)
    if unknown:
        failures.append(f"{len(unknown)} flops unknown after the capture")

    bypass_failures, flops = check_bypass(found, pins, states)
    step(NAME, f"bypass words: {len(found) - len(bypass_failures)} of {len(found)} wrappers hold the folded "
               f"request ({flops} flops compared), bit 8 checked only for a known value because the chip "
               f"enable request before it is forced low reaches no macro pin")
    for text in bypass_failures[:8]:
        step(NAME, "  " + text)
    if bypass_failures:
        failures.append(f"{len(bypass_failures)} wrappers without the expected bypass word")

    if failures:
        raise CheckError("; ".join(failures) + f", in {def_path}")
    return (f"{len(macros)} macros idle in test mode, {len(states)} flops known after the capture, "
            f"{flops} bypass flops equal to the request at their macro (bit 8 known only), in {def_path}")


if __name__ == "__main__":
    run(NAME, main)
