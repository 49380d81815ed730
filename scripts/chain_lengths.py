#!/usr/bin/env python3
# Scan chain lengths

import argparse
import fnmatch
import re

from check_common import CheckError, run, step
from layout_data import Layout, layout_path, SCAN_FLOP, trace_chains

NAME = "chain_lengths"
PLAIN_FLOP = re.compile(r"^(DFF|SDFL|ASYNC)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--unchained", nargs="*", default=[], help="instance patterns of the flops left out of the chains")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--spread", type=float, default=5.0, help="allowed spread of lengths in percent")
    args = parser.parse_args()

    # Read the layout and trace every chain
    layout = Layout(layout_path(args.def_path, NAME))
    chains = trace_chains(layout, args.chains)

    # Report each chain
    misses = []
    for chain in chains:
        index = chain["chain"]
        line = f"chain {index}: {len(chain['flops'])} flops, {len(chain['latches'])} lockup latches, ends at {chain['end']}"
        step(NAME, line)
        if chain["end"] != f"scan_out[{index}]":
            misses.append(f"chain {index} ends at {chain['end']}")

    # Check that every scan flop is in exactly one chain
    stitched = [flop for chain in chains for flop in chain["flops"]]
    scan_flops = {inst for inst, master in layout.components.items() if SCAN_FLOP.match(master)}
    if len(stitched) != len(set(stitched)):
        misses.append("a scan flop is in more than one chain")
    left_out = scan_flops - set(stitched)
    if left_out:
        misses.append(f"{len(left_out)} scan flops are in no chain (first: {sorted(left_out)[0]})")

    # Check that only the listed synchronizers stay unscanned
    plain = sorted(inst for inst, master in layout.components.items() if PLAIN_FLOP.match(master))
    allowed = [inst for inst in plain if any(fnmatch.fnmatchcase(inst, pattern) for pattern in args.unchained)]
    step(NAME, f"{len(plain)} flops without scan, {len(allowed)} of them listed as left out")
    if len(allowed) != len(plain):
        stray = [inst for inst in plain if inst not in allowed]
        misses.append(f"{len(stray)} flops are neither scan flops nor listed as left out (first: {stray[0]})")

    # Compare the lengths
    lengths = [len(chain["flops"]) for chain in chains]
    if min(lengths) == 0:
        raise CheckError("a chain has no flop")
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
    step(NAME, f"{len(stitched)} of {len(scan_flops)} scan flops in {len(chains)} chains, "
               f"{min(lengths)} to {max(lengths)} flops, spread {spread:.2f}% (limit {args.spread:.0f}%)")
    if spread > args.spread:
        misses.append(f"lengths {min(lengths)} to {max(lengths)} differ by {spread:.2f}%")
    if misses:
        raise CheckError("; ".join(misses))
    return f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {spread:.2f}% apart, in {args.def_path}"


if __name__ == "__main__":
    run(NAME, main)
