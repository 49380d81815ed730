# Wires of the revision against release 1.2

import argparse
import re
import sys


def net_entries(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = {}
    for match in re.finditer(r"\n\s*- (\S+) .*?;", text[start:end], re.S):
        entries[match.group(1)] = match.group(0)
    return entries


def wiring(entry):
    at = entry.find("+ ROUTED")
    return entry[at:] if at >= 0 else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final DEF of release 1.2")
    parser.add_argument("--revision", required=True, help="final DEF of the revision")
    parser.add_argument("--changed", required=True, help="nets that the change rewired")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = net_entries(args.base)
    revision = net_entries(args.revision)
    with open(args.changed) as handle:
        changed = set(handle.read().split())
    if not base or not revision:
        sys.exit("metal1_wires: a DEF has no NETS section")

    # Sort every net whose wires differ into changed and others
    new = sorted(name for name in revision if name not in base)
    removed = sorted(name for name in base if name not in revision)
    moved = sorted(name for name in revision if name in base and wiring(revision[name]) != wiring(base[name]))
    others = [name for name in moved if name not in changed]
    lines = [
        f"nets of release 1.2: {len(base)}, of the revision: {len(revision)}",
        f"new nets: {len(new)}, removed nets: {len(removed)}",
        f"nets of release 1.2 with other wires: {len(moved)}, {len(moved) - len(others)} of them changed by the list",
        f"nets that the router moved to make way: {len(others)}",
    ]
    lines += [f"moved {name}" for name in others]
    lines += [f"removed {name}" for name in removed]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:4]))


if __name__ == "__main__":
    main()
