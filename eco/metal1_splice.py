# Wires of the changed nets spliced into the rewired DEF

import argparse
import re
import sys


def net_section(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return start, end


def net_entries(body):
    entries = {}
    for match in re.finditer(r"\n\s*- (\S+) .*?;", body, re.S):
        entries[match.group(1)] = match.group(0)
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rewired", required=True, help="DEF after the change, other nets with their wires")
    parser.add_argument("--routed", required=True, help="DEF in which the changed nets were routed")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.rewired) as handle:
        rewired = handle.read()
    with open(args.routed) as handle:
        routed = handle.read()
    with open(args.changed) as handle:
        changed = handle.read().split()
    start, end = net_section(rewired)
    body = rewired[start:end]
    before = net_entries(body)
    after = net_entries(routed[slice(*net_section(routed))])

    # Take each changed net's entry, pins and wires, from the routed DEF
    spliced = 0
    for name in changed:
        if name not in before or name not in after:
            sys.exit(f"metal1_splice: net {name} is missing from a DEF")
        if before[name].split("+")[0].split() != after[name].split("+")[0].split():
            sys.exit(f"metal1_splice: net {name} has other pins in the routed DEF")
        if "+ ROUTED" in before[name]:
            sys.exit(f"metal1_splice: net {name} already has wires in {args.rewired}")
        body = body.replace(before[name], after[name], 1)
        spliced += "+ ROUTED" in after[name]

    # Every other net must keep its entry as it is
    for name, entry in net_entries(body).items():
        if name not in changed and entry != before[name]:
            sys.exit(f"metal1_splice: net {name} changed")
    with open(args.out, "w") as handle:
        handle.write(rewired[:start] + body + rewired[end:])
    print(f"metal1_splice: {spliced} of {len(changed)} changed nets with their new wires in {args.out}")


if __name__ == "__main__":
    main()
