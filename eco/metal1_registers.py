# Spare flip-flops of the revision named as the registers of the patched RTL

import argparse
import csv
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the revision's layout")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--reference", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.changes) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    with open(args.reference) as handle:
        reference = handle.read()
    with open(args.netlist) as handle:
        text = handle.read()

    # Give each spare flop that the change list makes a register the name that
    # synthesis gave that register
    renamed = 0
    for row in rows:
        match = re.match(r"register (\S+)$", row["function"])
        if not match or row["pin"] != "D":
            continue
        names = set(re.findall(r"\\(" + re.escape(match.group(1)) + r"\$\S*) ", reference))
        if len(names) != 1:
            sys.exit(f"metal1_registers: {match.group(1)} is {len(names)} registers in {args.reference}")
        text, count = re.subn(r"(\s)" + re.escape(row["instance"]) + r"(\s)",
                              lambda found: found.group(1) + "\\" + names.pop() + " " + found.group(2), text)
        if count != 1:
            sys.exit(f"metal1_registers: {row['instance']} appears {count} times in {args.netlist}")
        renamed += 1
    if renamed == 0:
        sys.exit("metal1_registers: the change list names no register")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"metal1_registers: named {renamed} spare flip-flops as their registers in {args.out}")


if __name__ == "__main__":
    main()
