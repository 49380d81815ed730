#!/usr/bin/env python3
# Spare cells and metal revision

import argparse
import math
import os
import re

from check_common import CheckError, run, step
from layout_data import (BUFFER, INVERTER, SCAN_FLOP, Layout, kit_lefs, layout_path, open_text, read_lef_cells,
                         read_lef_sizes, trace_chains)

NAME = "spare_cells"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PORTS = ("clk_core", "clk_axi")
SCAN_ENABLE = "scan_en"
REVISION_CELL = "u_axi_regs.gen_revision\\[{bit}\\].u_bit.u_tie_{level}"
REVISION_SCOPE = "u_axi_regs."


def settings_value(text, name, path):
    # Take the last top-level set of a name, braces removed
    found = list(re.finditer(rf"^set {name}[ \t]+", text, re.M))
    if not found:
        return None
    at = found[-1].end()
    if text[at:at + 1] != "{":
        return text[at:].split("\n", 1)[0].split(";", 1)[0].strip()
    depth = 0
    for index in range(at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[at + 1:index]
    raise CheckError(f"{path}: the value of {name} has no closing brace")


def tcl_list(text, what):
    items = []
    index = 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            return items
        start = index
        if text[index] == "{":
            depth = 0
            while index < len(text):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                if depth == 0:
                    break
                index += 1
            if depth:
                raise CheckError(f"can't read {what}: unbalanced braces")
            items.append(text[start + 1:index])
            index += 1
            if index < len(text) and not text[index].isspace():
                raise CheckError(f"can't read {what}: '{text[start:index + 1].strip()}'")
        else:
            while index < len(text) and not text[index].isspace():
                index += 1
            word = text[start:index]
            if any(mark in word for mark in '{}"'):
                raise CheckError(f"can't read {what}: '{word}'")
            items.append(word)


def numbers(text, what):
    try:
        return [float(word) for word in tcl_list(text, what)]
    except ValueError:
        raise CheckError(f"can't read {what}: '{text.strip()}' is not a list of numbers")


def read_mix(text, name, path):
    # Read the kind, cell, count and tie of every row of a cluster
    words = tcl_list(text, name)
    if not words or len(words) % 4:
        raise CheckError(f"{path}: {name} is not a list of kind, cell, count and tie")
    kinds = []
    for index in range(0, len(words), 4):
        kind, cell, count, tie = words[index:index + 4]
        if not count.isdigit() or tie not in ("low", "high", "-") or not re.fullmatch(r"[A-Za-z0-9]+", kind):
            raise CheckError(f"{path}: can't read the {name} row '{' '.join(words[index:index + 4])}'")
        if kind in (row[0] for row in kinds):
            raise CheckError(f"{path}: {name} lists {kind} twice")
        kinds.append((kind, cell, int(count), tie))
    return kinds


def read_plan(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()

    def value(name):
        found = settings_value(text, name, path)
        if found is None:
            raise CheckError(f"{path} does not set {name}")
        return found

    # Number the cluster centres group by group, column by column, row by row
    centres = []
    for number, group in enumerate(tcl_list(value("spare_grid"), "spare_grid")):
        parts = tcl_list(group, f"group {number} of spare_grid")
        if len(parts) != 2:
            raise CheckError(f"{path}: group {number} of spare_grid has {len(parts)} parts, not columns and rows")
        columns = numbers(parts[0], f"the columns of group {number} of spare_grid")
        rows = numbers(parts[1], f"the rows of group {number} of spare_grid")
        centres += [(x, y) for x in columns for y in rows]
    if not centres:
        raise CheckError(f"{path}: spare_grid holds no cluster")

    band = read_mix(value("spare_cluster"), "spare_cluster", path)
    channel = read_mix(value("spare_channel_cluster"), "spare_channel_cluster", path)
    try:
        channels = int(value("macro_channels"))
        spread = float(value("spare_spread"))
        margin = float(value("core_margin"))
        chains = int(value("scan_chains"))
        channel_width = float(value("channel_width"))
        reach = {name: settings_value(text, name, path) for name in ("spare_reach", "spare_reach_channel")}
        reach = {name: None if bound is None else float(bound) for name, bound in reach.items()}
    except ValueError as error:
        raise CheckError(f"{path}: {error}")
    return {"centres": centres, "mixes": {"band": band, "channel": channel}, "channels": channels,
            "spread": spread, "margin": margin, "chains": chains, "channel_width": channel_width,
            "macro": value("macro_master"), "reach": reach}


def pin_side(paths, master):
    # Find the edge of a macro that holds its signal pins, from the middle of their shapes in the LEF
    xs, width = [], None
    for path in paths:
        inside, signal = False, False
        with open_text(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    inside = len(words) > 1 and words[1] == master
                elif not inside:
                    continue
                elif words[0] == "SIZE":
                    width = float(words[1])
                elif words[0] == "PIN":
                    signal = True
                elif words[0] == "USE" and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                    signal = False
                elif words[0] == "OBS":
                    signal = False
                elif words[0] == "RECT" and signal:
                    xs.append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1:
                    inside = inside and words[1] != master
                    signal = False
    if width is None or not xs:
        raise CheckError(f"no signal pin shapes of {master} in the kit's LEF")
    middle = sum(xs) / len(xs)
    if abs(middle - width / 2) < width / 4:
        raise CheckError(f"the signal pins of {master} are not along its west or east edge")
    return "west" if middle < width / 2 else "east"


def find_channels(layout, macros, sizes, side, channel_width):
    # Pair each macro whose pins face east with the nearest macro east of it whose pins face west
    boxes = []
    for inst, master in sorted(macros.items()):
        location = layout.locations.get(inst)
        if location is None:
            raise CheckError(f"{layout.path}: macro {inst} is not placed")
        x, y, orientation = location[0] / layout.units, location[1] / layout.units, location[2]
        if orientation not in ("N", "S", "FN", "FS"):
            raise CheckError(f"{layout.path}: macro {inst} is turned {orientation}, so its pin side is unknown")
        mirrored = orientation in ("S", "FN")
        facing = {"west": "east", "east": "west"}[side[master]] if mirrored else side[master]
        width, height = sizes[master]
        boxes.append((inst, x, y, x + width, y + height, facing))
    channels = []
    for inst, _, low, east_edge, high, facing in boxes:
        if facing != "east":
            continue
        across = [(other_west - east_edge, other, other_west, max(low, other_low), min(high, other_high))
                  for other, other_west, other_low, _, other_high, other_facing in boxes
                  if other_facing == "west" and 0 < other_west - east_edge <= 2 * channel_width
                  and min(high, other_high) > max(low, other_low)]
        if across:
            _, other, west_edge, bottom, top = min(across)
            channels.append({"west": inst, "east": other, "box": (east_edge, bottom, west_edge, top)})
    return sorted(channels, key=lambda channel: channel["box"][0])


def read_revision(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"\bMETAL_REVISION\s*=\s*(\d+)'([bdhBDH])([0-9a-fA-F_]+)\s*;", text)
    if not found:
        raise CheckError(f"{path}: no METAL_REVISION value")
    width, base, digits = found.groups()
    value = int(digits.replace("_", ""), {"b": 2, "d": 10, "h": 16}[base.lower()])
    if value >> int(width):
        raise CheckError(f"{path}: METAL_REVISION {found.group(0)} does not fit its width")
    return int(width), value


def output_pin(cells, master, what):
    outputs = [pin for pin, direction in cells[master]["pins"].items() if direction == "OUTPUT"]
    if len(outputs) != 1:
        raise CheckError(f"{master} of {what} has {len(outputs)} output pins")
    return outputs[0]


def trace_back(layout, cells, connected, net, passes):
    # Follow a net back through buffers to a port or the first other cell
    for _ in range(64):
        drivers = []
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN":
                if layout.directions.get(pin) in ("INPUT", "INOUT"):
                    drivers.append((inst, pin))
            elif cells.get(layout.components.get(inst), {"pins": {}})["pins"].get(pin) == "OUTPUT":
                drivers.append((inst, pin))
        if len(drivers) != 1:
            return None, None, f"net {net} with {len(drivers)} drivers"
        inst, pin = drivers[0]
        if inst == "PIN":
            return pin, None, f"port {pin}"
        master = layout.components[inst]
        if not passes(master):
            return None, master, f"{inst} ({master})"
        inputs = [name for name, direction in cells[master]["pins"].items() if direction == "INPUT"]
        if len(inputs) != 1 or connected.get((inst, inputs[0])) is None:
            return None, master, f"{inst} ({master}) without a single connected input"
        net = connected[(inst, inputs[0])]
    return None, None, f"more than 64 buffers before net {net}"


def first(items, count=1):
    shown = ", ".join(str(item) for item in items[:count])
    return shown + (f" and {len(items) - count} more" if len(items) > count else "")


def cell_box(layout, sizes, name):
    # Give a placed cell's box in um
    x, y, orientation = layout.locations[name]
    width, height = sizes[layout.components[name]]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / layout.units, y / layout.units, x / layout.units + width, y / layout.units + height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--rtl", default="rtl/lwe_axi_regs.sv", help="source of METAL_REVISION")
    parser.add_argument("--spread", type=float, default=5.0, help="allowed spread of chain lengths in percent")
    parser.add_argument("--revision-pair", type=float, default=2.0, help="largest distance of a revision bit's ties (um)")
    parser.add_argument("--channel-middle", type=float, default=3.0,
                        help="largest distance of a channel cluster's middle from the channel's middle height (um)")
    parser.add_argument("--area-share", type=float, default=1.5,
                        help="largest spare share of the standard cell area in percent")
    parser.add_argument("--map", help="write the spare cells as a CSV table for the integration notes")
    args = parser.parse_args()

    # Read the plan, the kit and the layout
    plan = read_plan(args.settings)
    width, revision = read_revision(args.rtl)
    lefs = kit_lefs()
    cells = read_lef_cells(lefs)
    sizes = read_lef_sizes(lefs)
    layout = Layout(layout_path(args.def_path, NAME))
    connected = layout.pin_connections()
    units = layout.units
    misses = []

    mixes = {area: {kind: (cell, count, tie) for kind, cell, count, tie in rows}
             for area, rows in plan["mixes"].items()}
    for area, kinds in mixes.items():
        for kind, (cell, _, _) in kinds.items():
            if cell not in cells or cell not in sizes:
                raise CheckError(f"spare kind {kind} of the {area} cluster: {cell} is not in the kit's LEF")
    band_count, channel_count = len(plan["centres"]), plan["channels"]
    clusters = [mixes["band"]] * band_count + [mixes["channel"]] * channel_count
    for area, setting, count in (("band", "spare_cluster", band_count), ("channel", "spare_channel_cluster",
                                                                          channel_count)):
        step(NAME, f"plan: {count} {area} clusters ({setting}) of "
                   + ", ".join(f"{number} {kind}" for kind, (_, number, _) in mixes[area].items()))
    step(NAME, f"plan: clusters 00 to {band_count - 1:02d} in the band, {band_count:02d} to "
               f"{band_count + channel_count - 1:02d} in the macro pin channels west to east, "
               f"{plan['spread']:.1f} um around each centre")

    # Find the core origin
    x0, y0, _, _ = layout.core_box()
    die_x, die_y = layout.die[0], layout.die[1]
    if abs(x0 - die_x - plan["margin"]) > 0.001 or abs(y0 - die_y - plan["margin"]) > 0.001:
        misses.append(f"the rows start at ({x0:.3f}, {y0:.3f}) um, not at the die origin plus core_margin "
                      f"{plan['margin']:.3f}")
    step(NAME, f"core origin ({x0:.3f}, {y0:.3f}) um")

    # Sort the cells into spares, macros and standard cells
    macros, standard = {}, []
    for inst, master in layout.components.items():
        if PHYSICAL.match(master):
            continue
        if master not in cells or master not in sizes:
            raise CheckError(f"{layout.path}: no LEF cell {master} ({inst})")
        if cells[master]["class"].startswith("BLOCK"):
            macros[inst] = master
        elif not inst.startswith("spare_"):
            standard.append(inst)

    # Find the macro pin channels
    memories = {inst: master for inst, master in macros.items() if master == plan["macro"]}
    side = {master: pin_side(lefs, master) for master in set(memories.values())}
    channels = find_channels(layout, memories, sizes, side, plan["channel_width"])
    for number, channel in enumerate(channels):
        left, bottom, right, top = channel["box"]
        step(NAME, f"channel {number}: {channel['west']} and {channel['east']}, x {left - x0:.2f} to "
                   f"{right - x0:.2f} um, y {bottom - y0:.2f} to {top - y0:.2f} um in the core")
    if len(channels) != channel_count:
        misses.append(f"{len(channels)} macro pin channels in the layout, macro_channels is {channel_count}")

    # Place each cluster's centre, on the grid in the band and at the middle of its channel
    centres = [(x0 + x, y0 + y) for x, y in plan["centres"]]
    for channel in channels[:channel_count]:
        left, bottom, right, top = channel["box"]
        centres.append(((left + right) / 2, (bottom + top) / 2))

    # Find the tie cell of each level in each mix
    drivers = {}
    for area, kinds in mixes.items():
        drivers[area] = {}
        for kind, (cell, _, tie) in kinds.items():
            if tie != "-":
                continue
            level = {"TIEHIGH": "high", "TIELOW": "low"}.get(cells[cell]["class"].split()[-1])
            if level is None or level in drivers[area]:
                raise CheckError(f"spare kind {kind} of the {area} cluster: {cell} is not the only tie cell of its level")
            drivers[area][level] = (kind, output_pin(cells, cell, kind))
        for kind, (_, _, tie) in kinds.items():
            if tie != "-" and tie not in drivers[area]:
                raise CheckError(f"spare kind {kind} of the {area} cluster is tied {tie}, and that cluster holds no "
                                 f"tie {tie} cell")

    # Hold each cluster to the plan
    planned = {}
    for cluster, kinds in enumerate(clusters):
        for kind, (_, count, _) in kinds.items():
            for index in range(count):
                planned[f"spare_{cluster:02d}_{kind}_{index}"] = (cluster, kind)
    spares = {name for name in layout.components if name.startswith("spare_")}
    missing = sorted(set(planned) - spares)
    extra = sorted(spares - set(planned))
    wrong, far, loose, unplaced_spares = [], [], {}, []
    for cluster, kinds in enumerate(clusters):
        counts, farthest = [], 0.0
        for kind, (cell, count, _) in kinds.items():
            names = [name for index in range(count) if (name := f"spare_{cluster:02d}_{kind}_{index}") in spares]
            masters = sorted({layout.components[name] for name in names})
            counts.append(f"{kind} {len(names)} {'/'.join(masters) or '-'}")
            for name in names:
                if layout.components[name] != cell:
                    wrong.append(f"{name} is {layout.components[name]}")
                status = layout.status.get(name, "no placement")
                if status != "FIXED":
                    loose.setdefault(status, []).append(name)
                location = layout.locations.get(name)
                if location is None:
                    unplaced_spares.append(name)
                    continue
                if cluster >= len(centres):
                    continue
                cx, cy = centres[cluster]
                distance = math.hypot(location[0] / units - cx, location[1] / units - cy)
                farthest = max(farthest, distance)
                if distance > plan["spread"]:
                    far.append(f"{name} {distance:.2f} um")
        where = (f"({centres[cluster][0] - x0:.1f}, {centres[cluster][1] - y0:.1f})" if cluster < len(centres)
                 else "without a channel")
        step(NAME, f"cluster {cluster:02d} at {where}: " + ", ".join(counts) + f", farthest {farthest:.2f} um")
    if missing:
        misses.append(f"{len(missing)} planned spare cells are missing ({first(missing, 3)})")
    if extra:
        misses.append(f"{len(extra)} spare cells are not in the plan ({first(extra, 3)})")
    if wrong:
        misses.append(f"{len(wrong)} spare cells of the wrong master ({first(wrong)})")
    if far:
        misses.append(f"{len(far)} spare cells farther than {plan['spread']:.1f} um from their centre ({first(far)})")
    for status, names in sorted(loose.items()):
        misses.append(f"{len(names)} spare cells are {status}, not FIXED ({first(names)})")

    # Hold each channel cluster inside its channel and at its middle height
    outside, off_middle = [], []
    for number, channel in enumerate(channels[:channel_count]):
        cluster = band_count + number
        left, bottom, right, top = channel["box"]
        boxes = {name: cell_box(layout, sizes, name) for name, (owner, _) in planned.items()
                 if owner == cluster and name in spares and layout.locations.get(name)}
        if not boxes:
            step(NAME, f"cluster {cluster:02d}: no placed cell in channel {number}")
            continue
        out = [name for name, (cell_left, cell_bottom, cell_right, cell_top) in sorted(boxes.items())
               if cell_left < left - 0.001 or cell_right > right + 0.001
               or cell_bottom < bottom - 0.001 or cell_top > top + 0.001]
        middle = (min(box[1] for box in boxes.values()) + max(box[3] for box in boxes.values())) / 2
        offset = middle - (bottom + top) / 2
        step(NAME, f"cluster {cluster:02d} in channel {number}: {len(boxes) - len(out)} of {len(boxes)} cells inside, "
                   f"middle at y {middle - y0:.2f} um, {offset:+.2f} um from the channel's middle")
        if out:
            outside.append(f"cluster {cluster:02d} has {first(out)} outside channel {number}")
        if abs(offset) > args.channel_middle:
            off_middle.append(f"cluster {cluster:02d} {offset:+.2f} um")
    if outside:
        misses.append(f"{len(outside)} channel clusters are not inside their macro pin channel ({first(outside)})")
    if off_middle:
        misses.append(f"{len(off_middle)} channel clusters are more than {args.channel_middle:.1f} um from the "
                      f"channel's middle height ({first(off_middle)})")

    # Sum the spare and standard cell area
    spare_area = sum(sizes[layout.components[name]][0] * sizes[layout.components[name]][1] for name in spares)
    standard_area = spare_area + sum(sizes[layout.components[name]][0] * sizes[layout.components[name]][1]
                                     for name in standard)
    placed_spares = len(spares & set(planned))
    share = 100.0 * spare_area / standard_area if standard_area else 0.0
    step(NAME, f"total: {len(clusters)} clusters, {placed_spares} spare cells, {spare_area:.2f} um2, "
               f"{share:.2f}% of {standard_area:.0f} um2 of standard cells (limit {args.area_share:.1f}%)")
    if share > args.area_share:
        misses.append(f"the spare cells take {share:.2f}% of the standard cell area, over {args.area_share:.1f}%")

    # Find the macro row
    row_bottom = min((cell_box(layout, sizes, inst)[1] for inst in macros), default=None)
    row_left = min((cell_box(layout, sizes, inst)[0] for inst in macros), default=None)
    row_right = max((cell_box(layout, sizes, inst)[2] for inst in macros), default=None)

    # Measure the reach from every standard cell to the nearest centre
    reach = {"band": [0, 0.0, None, None], "channel": [0, 0.0, None, None]}
    unplaced = []
    for inst in standard:
        location = layout.locations.get(inst)
        if location is None:
            unplaced.append(inst)
            continue
        x, y = location[0] / units, location[1] / units
        area = "channel" if row_bottom is not None and y > row_bottom and row_left <= x <= row_right else "band"
        distance, cluster = min((abs(x - cx) + abs(y - cy), index) for index, (cx, cy) in enumerate(centres))
        record = reach[area]
        record[0] += 1
        if distance > record[1]:
            record[1:] = [distance, inst, cluster]
    if unplaced:
        misses.append(f"{len(unplaced)} standard cells are not placed ({first(unplaced)})")
    if row_bottom is not None:
        step(NAME, f"macro row from y {row_bottom - y0:.2f} um, x {row_left - x0:.2f} to {row_right - x0:.2f} um "
                   "in the core")
    for area, setting in (("band", "spare_reach"), ("channel", "spare_reach_channel")):
        count, distance, inst, cluster = reach[area]
        bound = plan["reach"][setting]
        where = f"{inst} to cluster {cluster:02d}" if inst else "no cell"
        limit = f"limit {bound:.1f} um" if bound is not None else f"no {setting} in the settings"
        step(NAME, f"reach in the {'macro pin channels' if area == 'channel' else 'logic band and ends'}: "
                   f"{count} cells, farthest {distance:.2f} um ({where}, Manhattan, cell origin), {limit}")
        if bound is None:
            misses.append(f"{args.settings} does not set {setting}, the bound of the {area} reach")
        elif distance > bound:
            misses.append(f"{inst} is {distance:.2f} um from the nearest cluster, over {setting} {bound:.1f} um")

    # Check that spare inputs are tied and outputs open
    untied, live = [], []
    tie_nets = {}
    flops = []
    for name in sorted(set(planned) & spares):
        cluster, kind = planned[name]
        area = "band" if cluster < band_count else "channel"
        cell, _, tie = mixes[area][kind]
        tie_level = {driver_kind: level for level, (driver_kind, _) in drivers[area].items()}
        pins = cells[layout.components[name]]["pins"] if layout.components[name] in cells else {}
        if tie == "-":
            level = tie_level[kind]
            tie_net = f"spare_{cluster:02d}_{level}"
            pin = drivers[area][level][1]
            tie_nets.setdefault(tie_net, set()).add((name, pin))
            if connected.get((name, pin)) != tie_net:
                untied.append(f"{name}/{pin} drives {connected.get((name, pin)) or 'no net'}, not {tie_net}")
            continue
        if SCAN_FLOP.match(cell):
            flops.append(name)
            tied = ["D"]
        else:
            tied = [pin for pin, direction in pins.items() if direction == "INPUT"]
        tie_net = f"spare_{cluster:02d}_{tie}"
        for pin in tied:
            tie_nets.setdefault(tie_net, set()).add((name, pin))
            if connected.get((name, pin)) != tie_net:
                untied.append(f"{name}/{pin} on {connected.get((name, pin)) or 'no net'}, not {tie_net}")
        if SCAN_FLOP.match(cell):
            continue
        for pin in (pin for pin, direction in pins.items() if direction == "OUTPUT"):
            net = connected.get((name, pin))
            others = [f"{inst}/{other}" for inst, other in layout.nets.get(net, []) if (inst, other) != (name, pin)]
            if others:
                live.append(f"{name}/{pin} on {net} with {first(others)}")
    foreign = []
    for net, expected in sorted(tie_nets.items()):
        if net not in layout.nets:
            continue
        foreign += [f"{net} holds {inst}/{pin}" for inst, pin in layout.nets[net] if (inst, pin) not in expected]
    absent = sorted(net for net in tie_nets if net not in layout.nets)
    step(NAME, f"ties: {sum(len(pins) for pins in tie_nets.values()) - len(untied)} spare pins on {len(tie_nets)} "
               f"tie nets, {len(untied)} not, {len(foreign)} other pins on the tie nets, {len(live)} outputs "
               "connected")
    if untied:
        misses.append(f"{len(untied)} spare inputs or ties not on their tie net ({first(untied)})")
    if absent:
        misses.append(f"{len(absent)} tie nets are missing ({first(absent, 3)})")
    if foreign:
        misses.append(f"{len(foreign)} pins on the tie nets are not the cluster's own spare inputs ({first(foreign)})")
    if live:
        misses.append(f"{len(live)} spare outputs are connected ({first(live)})")

    # Check the spare flops' chains, clocks and scan enable
    chains = None
    try:
        chains = trace_chains(layout, plan["chains"])
    except CheckError as error:
        misses.append(f"the scan chains can't be traced: {error}")
    if chains is not None:
        places = {}
        for chain in chains:
            if chain["end"] != f"scan_out[{chain['chain']}]":
                misses.append(f"chain {chain['chain']} ends at {chain['end']}")
            for flop in chain["flops"]:
                places.setdefault(flop, []).append(chain["chain"])
        lengths = [len(chain["flops"]) for chain in chains]
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float("inf")
        step(NAME, f"chain lengths: {' '.join(str(length) for length in lengths)} flops, spread {spread:.2f}% "
                   f"(limit {args.spread:.0f}%)")
        if spread > args.spread:
            misses.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by {spread:.2f}%")
        last = [chain["flops"][-1] for chain in chains if chain["flops"] and chain["flops"][-1] in flops]
        step(NAME, f"chain ends: {' '.join(chain['flops'][-1] for chain in chains if chain['flops'])}")
        if last:
            misses.append(f"{len(last)} chains end on a spare flop ({first(last)})")
        off = [flop for flop in flops if len(places.get(flop, [])) != 1]
        if off:
            misses.append(f"{len(off)} spare flops are not on exactly one chain "
                          f"({first([f'{flop} on {len(places.get(flop, []))}' for flop in off])})")
    domains = {port: 0 for port in CLOCK_PORTS}
    flop_clocks = {}
    clock_misses, enable_misses = [], []
    for flop in flops:
        net = connected.get((flop, "CLK"))
        port, master, source = trace_back(layout, cells, connected, net,
                                          lambda master: BUFFER.match(master) or INVERTER.match(master))
        if net is None:
            clock_misses.append(f"{flop}/CLK on no net")
        elif port in CLOCK_PORTS:
            domains[port] += 1
            flop_clocks[flop] = port
        elif master and CLOCK_GATE.match(master):
            clock_misses.append(f"{flop}/CLK gated by {source}")
        else:
            clock_misses.append(f"{flop}/CLK traced to {source}")
        net = connected.get((flop, "SE"))
        port, master, source = trace_back(layout, cells, connected, net, lambda master: BUFFER.match(master))
        if net is None or port != SCAN_ENABLE:
            enable_misses.append(f"{flop}/SE on {net or 'no net'}, traced to {source}")
    step(NAME, f"spare flops: {len(flops)}, clocks " + ", ".join(f"{count} on {port}" for port, count in domains.items())
         + f", {len(clock_misses)} not ungated on a clock tree, {len(enable_misses)} off the {SCAN_ENABLE} tree")
    if clock_misses:
        misses.append(f"{len(clock_misses)} spare flops without an ungated clock ({first(clock_misses)})")
    if enable_misses:
        misses.append(f"{len(enable_misses)} spare flops off the {SCAN_ENABLE} tree ({first(enable_misses)})")

    # Trace each revision bit to its tie
    step(NAME, f"metal revision {width}'h{revision:0{(width + 3) // 4}x} from {args.rtl}")
    for bit in range(width):
        value = (revision >> bit) & 1
        ties = {level: REVISION_CELL.format(bit=bit, level=level) for level in ("low", "high")}
        outputs = {}
        for level, inst in ties.items():
            master = layout.components.get(inst)
            wanted = {"low": "TIELOW", "high": "TIEHIGH"}[level]
            if master is None:
                misses.append(f"revision bit {bit}: {inst} is missing")
            elif master not in cells or cells[master]["class"].split()[-1] != wanted:
                misses.append(f"revision bit {bit}: {inst} is {master}, not a tie {level} cell")
            else:
                pin = output_pin(cells, master, inst)
                net = connected.get((inst, pin))
                outputs[level] = (pin, net, [(other, other_pin) for other, other_pin in layout.nets.get(net, [])
                                             if (other, other_pin) != (inst, pin)])
        if len(outputs) != 2:
            continue

        # Hold the bit to its value, the twin open and the pair together
        level, twin = ("high", "low") if value else ("low", "high")
        pin, net, loads = outputs[level]
        _, twin_net, twin_loads = outputs[twin]
        low, high = (layout.locations.get(ties[key]) for key in ("low", "high"))
        distance = math.hypot(low[0] - high[0], low[1] - high[1]) / units if low and high else None
        shown = ", ".join(f"{inst}/{load_pin}" for inst, load_pin in loads) or "none"
        step(NAME, f"revision bit {bit}: value {value}, {ties[level]}/{pin} drives {net or 'no net'}, loads {shown}; "
                   f"twin {len(twin_loads)} loads, "
                   + (f"{distance:.2f} um away" if distance is not None else "not placed"))
        outside = [f"{inst}/{load_pin}" for inst, load_pin in loads
                   if inst == "PIN" or not inst.startswith(REVISION_SCOPE)]
        if not loads:
            misses.append(f"revision bit {bit} should read {value}, but {ties[level]} drives no load")
        elif outside:
            misses.append(f"revision bit {bit}: {ties[level]} drives {first(outside)} outside {REVISION_SCOPE}")
        if twin_loads:
            misses.append(f"revision bit {bit} should read {value}, but its twin {ties[twin]} drives "
                          f"{first([f'{inst}/{load_pin}' for inst, load_pin in twin_loads])} on {twin_net}")
        if distance is None:
            misses.append(f"revision bit {bit}: a tie is not placed")
        elif distance > args.revision_pair:
            misses.append(f"revision bit {bit}: its ties stand {distance:.2f} um apart, over {args.revision_pair:.1f} um")

    # Write the map of the spare cells
    if args.map:
        with open(args.map, "w") as table:
            table.write(f"# Generated by make spare_map from {args.def_path}; x and y of each cell's origin from the "
                        f"die origin (um)\n")
            table.write("cluster,centre_x,centre_y,instance,kind,cell,x,y,inputs\n")
            for name in sorted(planned, key=lambda name: (planned[name][0], list(clusters[planned[name][0]])
                                                          .index(planned[name][1]), name)):
                cluster, kind = planned[name]
                location = layout.locations.get(name)
                if location is None or cluster >= len(centres):
                    continue
                cell, _, tie = clusters[cluster][kind]
                if SCAN_FLOP.match(cell):
                    inputs = f"D on spare_{cluster:02d}_{tie}; CLK on {flop_clocks.get(name, 'unknown')}; SI and SE on the chain"
                elif tie == "-":
                    inputs = f"drives spare_{cluster:02d}_{'high' if cells[cell]['class'].endswith('TIEHIGH') else 'low'}"
                else:
                    inputs = f"all on spare_{cluster:02d}_{tie}"
                table.write(f"{cluster:02d},{centres[cluster][0]:.2f},{centres[cluster][1]:.2f},{name},{kind},"
                            f"{cell},{location[0] / units:.3f},{location[1] / units:.3f},{inputs}\n")
        step(NAME, f"wrote the spare map to {args.map}")

    if misses:
        raise CheckError("; ".join(misses))
    return (f"{band_count} band and {channel_count} channel clusters of {placed_spares} FIXED spare cells "
            f"({share:.2f}% of the standard cell area), inputs tied and outputs open, {len(flops)} flops on the chains "
            f"and the {' and '.join(CLOCK_PORTS)} trees, reach {reach['band'][1]:.1f} um in the band and "
            f"{reach['channel'][1]:.1f} um in the macro pin channels, revision {revision:#04x} traced, in {args.def_path}")

if __name__ == "__main__":
    run(NAME, main)
