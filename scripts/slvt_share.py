#!/usr/bin/env python3
# SLVT share of the cells

import argparse
import re

from check_common import CheckError, run, step
from layout_data import Layout, layout_path

NAME = "slvt_share"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    layout = Layout(layout_path(args.def_path, NAME), nets=False)

    # Count cells by threshold voltage
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    others = {}
    for master in layout.components.values():
        flavor = FLAVOR.search(master)
        if flavor is None:
            others[master] = others.get(master, 0) + 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            counts[flavor.group(1)] += 1
    for master, count in sorted(others.items()):
        if master != "fakeram_256x64":
            raise CheckError(f"{count} instances of {master}, which is neither a kit cell nor the macro")
    cells = sum(counts.values())
    if cells == 0:
        raise CheckError("no standard cells found")

    for flavor, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        step(NAME, f"{label:5s} {counts[flavor]:7d} {100.0 * counts[flavor] / cells:5.1f}%")
    step(NAME, f"{cells} logic cells, {physical} taps, fillers and decaps left out")

    share = 100.0 * counts["SL"] / cells
    if share > args.limit:
        raise CheckError(f"SLVT is {share:.1f}% of {cells} cells, above {args.limit:.0f}%")
    return f"SLVT {counts['SL']} of {cells} cells ({share:.1f}%, limit {args.limit:.0f}%) in {args.def_path}"


if __name__ == "__main__":
    run(NAME, main)
