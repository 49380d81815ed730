#!/usr/bin/env python3
# Spares near the loop decision and the limit crossing

import argparse
import math
import re

from check_common import CheckError, run, step
from layout_data import BUFFER, INVERTER, Layout, kit_lefs, layout_path, read_lef_cells, read_lef_sizes
from spare_cells import read_plan

NAME = "spare_uses"
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^spare_\d+_(low|high)$")

# One-cell joins of the decision (more = X and not limit_reached, with X = found and kept_count > 1) with the
# compare register. Its scan flop gives only QN, which is already not limit_reached, so an AND of X and QN makes
# the decision, and every other polarity costs an inverter. Each row names the pins that take X and QN, and
# what stays on a tie.
JOINS = [
    ("and2", "A = X, B = QN", "more"),
    ("ao21", "A1 = X, A2 = QN, B stays on its tie-low", "more"),
    ("mux2", "A1 = X, A2 = QN, B1 and B2 stay on their tie-low", "more"),
    ("oa21", "B = X, A1 = QN, A2 moved from its tie-high to the cluster's tie-low", "more"),
    ("nand2", "A = X, B = QN, for a reader that takes the inverted decision", "not more"),
]
# Joins that need the compare in true polarity, so an inverter on QN ahead of them
TWO_CELLS = [("nor2", "A = X inverted, B = QN inverted", "more"),
             ("or2", "A = X inverted, B = QN inverted", "not more")]
REPEATERS = ["bufx4", "buf"]


def plain(name):
    return name.replace("\\", "")


def registers(layout, scope, name):
    # Find a register's flops by bit, under the names that synthesis may give them
    pattern = re.compile(rf"^{re.escape(scope)}\.{re.escape(name)}(?:_reg)?(?:\[(\d+)\])?(?:_reg)?(?:\$\S*)?$")
    found = {}
    for inst in layout.components:
        match = pattern.match(plain(inst))
        if match:
            bit = int(match.group(1) or 0)
            if bit in found:
                raise CheckError(f"{scope}.{name} bit {bit} matches both {found[bit]} and {inst}")
            found[bit] = inst
    if not found:
        raise CheckError(f"no register {scope}.{name} in {layout.path}")
    return found


def centre(layout, sizes, inst):
    location = layout.locations.get(inst)
    if location is None:
        raise CheckError(f"{inst} is not placed in {layout.path}")
    width, height = sizes[layout.components[inst]]
    if location[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return location[0] / layout.units + width / 2, location[1] / layout.units + height / 2


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def free_spares(layout, cells, connected):
    # List the spares whose inputs are all on a tie net and whose outputs drive nothing
    spares = {}
    for inst, master in layout.components.items():
        match = SPARE.match(inst)
        if not match or master not in cells:
            continue
        kind = match.group(2)
        pins = cells[master]["pins"]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        if kind == "dff":
            inputs = ["D"]
        tied = all(TIE_NET.match(connected.get((inst, pin), "")) for pin in inputs)
        open_outputs = kind == "dff" or all(
            len(layout.nets.get(connected.get((inst, pin)), [])) <= 1
            for pin, direction in pins.items() if direction == "OUTPUT")
        if tied and open_outputs:
            spares.setdefault(kind, []).append(inst)
    return spares


def nearest(layout, sizes, spares, kind, point):
    found = [(manhattan(centre(layout, sizes, inst), point), inst) for inst in spares.get(kind, [])]
    return min(found) if found else (None, None)


def table(title, header, rows):
    # Print a list-table that can be pasted into a run record
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    print("\n".join(lines) + "\n", flush=True)


def loads(layout, connected, inst, pin):
    net = connected.get((inst, pin))
    return net, [(other, other_pin) for other, other_pin in layout.nets.get(net, []) if (other, other_pin) != (inst, pin)]


def driver(layout, cells, connected, net):
    # Follow a net back through buffers and inverters to the first other cell
    for _ in range(32):
        drivers = [(inst, pin) for inst, pin in layout.nets.get(net, [])
                   if inst != "PIN" and cells.get(layout.components.get(inst), {"pins": {}})["pins"].get(pin) == "OUTPUT"]
        if len(drivers) != 1:
            return None
        inst = drivers[0][0]
        master = layout.components[inst]
        if not (BUFFER.match(master) or INVERTER.match(master)):
            return inst
        net = connected.get((inst, "A"))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--step", type=float, default=40.0, help="distance between points along the crossing (um)")
    args = parser.parse_args()

    # Read the kit, the settings and the layout
    plan = read_plan(args.settings)
    lefs = kit_lefs()
    cells = read_lef_cells(lefs)
    sizes = read_lef_sizes(lefs)
    layout = Layout(layout_path(args.def_path, NAME))
    connected = layout.pin_connections()
    kinds = {kind: cell for mix in plan["mixes"].values() for kind, cell, _, _ in mix}
    for kind in [join[0] for join in JOINS + TWO_CELLS] + REPEATERS:
        if kind not in kinds:
            raise CheckError(f"{args.settings}: no spare kind {kind} in either cluster mix")
    spares = free_spares(layout, cells, connected)
    step(NAME, "free spares: " + ", ".join(f"{len(names)} {kind}" for kind, names in sorted(spares.items())))

    # Find the stop compare and what reads it
    compare = registers(layout, "u_sample_select", "limit_reached")[0]
    compare_at = centre(layout, sizes, compare)
    master = layout.components[compare]
    outputs = [pin for pin, direction in cells[master]["pins"].items() if direction == "OUTPUT"]
    step(NAME, f"stop compare {compare} ({master}) at ({compare_at[0]:.2f}, {compare_at[1]:.2f}) um, "
               f"outputs {', '.join(outputs)}")
    join_rows = []
    for pin in outputs:
        net, readers = loads(layout, connected, compare, pin)
        for reader, reader_pin in readers:
            if reader_pin == "SI":
                step(NAME, f"{pin} on {net} also feeds the scan chain at {reader}/SI")
                continue
            if reader == "PIN":
                join_rows.append([f"port {reader_pin}", "-", "-", "-"])
                continue
            reader_master = layout.components[reader]
            inputs = ", ".join(f"{name} {connected.get((reader, name), '-')}"
                               for name, direction in cells[reader_master]["pins"].items() if direction == "INPUT")
            distance = manhattan(compare_at, centre(layout, sizes, reader))
            step(NAME, f"{pin} on {net} reaches {reader}/{reader_pin} ({reader_master}) {distance:.1f} um away, "
                       f"inputs {inputs}")
            join_rows.append([f"``{plain(reader)}``", reader_master, reader_pin, f"{distance:.1f}"])

    # Find the register behind smp_ready
    ready_net = layout.pins.get("smp_ready")
    ready = driver(layout, cells, connected, ready_net) if ready_net else None
    if ready is None:
        raise CheckError(f"can't trace smp_ready to a single driving cell in {layout.path}")
    distance = manhattan(compare_at, centre(layout, sizes, ready))
    step(NAME, f"smp_ready comes from {ready} ({layout.components[ready]}), {distance:.1f} um from the compare")
    join_rows.append([f"``{plain(ready)}`` (drives ``smp_ready``)", layout.components[ready], "-", f"{distance:.1f}"])
    table("Readers of the stop compare (Manhattan, cell centres)", ["Cell", "Master", "Pin", "Distance (um)"],
          join_rows)

    # Rank the spares that could make the join
    rows, best = [], (None, None)
    for kind, wiring, function in JOINS:
        distance, inst = nearest(layout, sizes, spares, kind, compare_at)
        if inst and function == "more" and (best[0] is None or distance < best[0]):
            best = (distance, inst)
        rows.append([kind, kinds[kind], "1", wiring, function,
                     f"{distance:.1f} (``{inst}``)" if inst else "no free spare"])
    for kind, wiring, function in TWO_CELLS:
        distance, inst = nearest(layout, sizes, spares, kind, compare_at)
        inverter, inverter_inst = nearest(layout, sizes, spares, "inv", compare_at)
        rows.append([kind, kinds[kind], "2", wiring, function,
                     f"{distance:.1f} (``{inst}``), inverter {inverter:.1f}" if inst and inverter_inst
                     else "no free spare"])
    table("Spares that could join the stop compare into the loop decision",
          ["Kind", "Cell", "Cells", "Wiring", "Output", "Nearest free spare (um)"], rows)

    # Measure each leg of the limit crossing
    sources = registers(layout, "u_axi_regs", "max_candidates")
    retimed = registers(layout, "u_sample_select", "retimed_limit")
    if sorted(sources) != sorted(retimed):
        raise CheckError(f"max_candidates has bits {sorted(sources)}, retimed_limit {sorted(retimed)}")
    legs = [("max_candidates", "retimed_limit", bit, sources[bit], retimed[bit]) for bit in sorted(sources)]
    legs += [("retimed_limit", "limit_reached", bit, retimed[bit], compare) for bit in sorted(retimed)]
    rows = []
    for start_name, end_name, bit, start, end in legs:
        start_at, end_at = centre(layout, sizes, start), centre(layout, sizes, end)
        straight = math.dist(start_at, end_at)
        count = max(1, math.ceil(straight / args.step))
        points = [(start_at[0] + (end_at[0] - start_at[0]) * index / count,
                   start_at[1] + (end_at[1] - start_at[1]) * index / count) for index in range(count + 1)]
        worst = {}
        for kind in REPEATERS:
            found = [nearest(layout, sizes, spares, kind, point)[0] for point in points]
            worst[kind] = max(found) if None not in found else None
        shown = {kind: "-" if worst[kind] is None else f"{worst[kind]:.1f}" for kind in REPEATERS}
        step(NAME, f"{start_name}[{bit}] to {end_name}: {straight:.1f} um straight, "
                   f"{manhattan(start_at, end_at):.1f} um Manhattan, {len(points)} points every "
                   f"{straight / count:.1f} um, farthest " + ", ".join(f"{kind} {shown[kind]} um" for kind in REPEATERS))
        rows.append([f"``{start_name}[{bit}]`` to ``{end_name}``", f"{straight:.1f}",
                     f"{manhattan(start_at, end_at):.1f}", str(len(points))] + [shown[kind] for kind in REPEATERS])
    table(f"Limit crossing and the nearest spare repeaters, at points every {args.step:.0f} um or less",
          ["Leg", "Straight (um)", "Manhattan (um)", "Points"]
          + [f"Farthest {kind} (um)" for kind in REPEATERS], rows)
    if best[1] is None:
        raise CheckError("no free spare can make the join in one cell")
    readers = len(join_rows) - 1
    return (f"{plain(compare)} read by {readers} cell{'s' if readers != 1 else ''}, nearest one-cell join {best[1]} "
            f"{best[0]:.1f} um away, {len(legs)} legs of the limit crossing measured in {args.def_path}")


if __name__ == "__main__":
    run(NAME, main)
