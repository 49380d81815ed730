#!/usr/bin/env python3
# Floorplan and final utilization

import argparse
import re

from check_common import CheckError, run, step
from layout_data import Layout, kit_lefs, layout_path, read_lef_sizes

NAME = "utilization"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def utilization(layout, sizes):
    # Sum the cell and macro area
    cell_area = 0.0
    macro_area = 0.0
    for inst, master in layout.components.items():
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            raise CheckError(f"{layout.path}: no LEF size for {master} ({inst})")
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macro_area += width * height
        else:
            cell_area += width * height
    x0, y0, x1, y1 = layout.core_box()
    core_area = (x1 - x0) * (y1 - y0)
    return cell_area, macro_area, core_area, 100.0 * (cell_area + macro_area) / core_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="layout to compare with the floorplan")
    parser.add_argument("--target", type=float, default=53.0)
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--frozen-core", help="width and height of the frozen core in um; the target then no longer applies")
    args = parser.parse_args()

    sizes = read_lef_sizes(kit_lefs())

    # Check the floorplan against the target
    start = Layout(layout_path(args.floorplan, NAME), nets=False)
    cells, macros, core, floorplan = utilization(start, sizes)
    step(NAME, f"floorplan: cells {cells:.0f} um2, macros {macros:.0f} um2, core {core:.0f} um2, {floorplan:.2f}%")

    # Report the final figure
    layout = Layout(layout_path(args.def_path, NAME), nets=False)
    cells, macros, core, final = utilization(layout, sizes)
    step(NAME, f"layout: cells {cells:.0f} um2, macros {macros:.0f} um2, core {core:.0f} um2, {final:.2f}%")

    # Check that the outline has not moved since the floorplan
    misses = []
    if layout.die != start.die or layout.core_box() != start.core_box():
        misses.append(f"the die or core of {args.def_path} differs from the floorplan's "
                      f"({layout.die} against {start.die})")
    # Hold a frozen core to its size, or size a new one at the target
    if args.frozen_core:
        width, height = (float(value) for value in args.frozen_core.split())
        x0, y0, x1, y1 = start.core_box()
        if abs(x1 - x0 - width) > 0.005 or abs(y1 - y0 - height) > 0.005:
            misses.append(f"the core is {x1 - x0:.2f} x {y1 - y0:.2f} um, not the frozen {width:.2f} x {height:.2f} um")
        rule = f"core frozen at {width:.2f} x {height:.2f} um"
    else:
        if abs(floorplan - args.target) > args.tolerance:
            misses.append(f"floorplan utilization {floorplan:.2f}% is not within {args.tolerance:.0f} point of "
                          f"{args.target:.0f}%")
        rule = f"target {args.target:.0f} +/- {args.tolerance:.0f}"
    if misses:
        raise CheckError("; ".join(misses) + f" (layout {final:.2f}%)")
    return f"floorplan {floorplan:.2f}% ({rule}), {final:.2f}% in {args.def_path} on the same outline"


if __name__ == "__main__":
    run(NAME, main)
