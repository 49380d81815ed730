#!/usr/bin/env python3
"""Floorplan and pin plan"""

import argparse
import csv
import fnmatch
import json
import math
import re
import sys
from pathlib import Path

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
M4_PITCH = 0.048


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def snap(value, pitch):
    return round(round(value / pitch) * pitch, 3)


def snap_down(value, pitch):
    return round(math.floor(value / pitch + 1e-9) * pitch, 3)


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def find_macros(instances, master):
    """Return the macro instances by role, from their hierarchical names."""
    patterns = {
        "src": r"u_src_buffer\.gen_bank\[(\d+)\]\.u_sram\.u_macro",
        "ref": r"u_ref_tile\.gen_bank\[(\d+)\]\.u_sram\.u_macro",
        "coef": r"u_coef_store\.gen_copy\[(\d+)\]\.u_sram\.u_macro",
    }
    found = {role: {} for role in patterns}
    for row in instances:
        if row["master"] != master:
            continue
        for role, pattern in patterns.items():
            match = re.fullmatch(pattern, row["instance"])
            if match:
                found[role][int(match.group(1))] = row["instance"]
                break
        else:
            sys.exit(f"floorplan: macro {row['instance']} has no place in the row")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--masters", required=True)
    parser.add_argument("--out", required=True, help="folder for floorplan.json, macros.tcl and pin_plan.tcl")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    utilization = float(settings["target_utilization"])
    aspect = float(settings["aspect_ratio"])
    margin = float(settings["core_margin"])
    channel = float(settings["channel_width"])
    halo = float(settings["macro_halo"])
    west_share = float(settings["west_end_share"])
    macro_master = settings["macro_master"]
    flop_map = settings["scan_flop_map"].split()
    flop_map = dict(zip(flop_map[0::2], flop_map[1::2]))
    excluded = settings["scan_excluded"].split()

    masters = {row["master"]: row for row in read_table(args.masters)}
    instances = read_table(args.instances)

    # Sum the cell area from Liberty and the scan flops that will replace the plain ones
    cell_area = 0.0
    scan_extra = 0.0
    flops = 0
    for row in instances:
        master = masters[row["master"]]
        if row["master"] == macro_master:
            continue
        area = float(master["liberty_area"])
        if area < 0:
            area = float(master["width"]) * float(master["height"])
        cell_area += area
        base, _, flavor = row["master"].partition("_ASAP7_75t_")
        if base in flop_map and not any(fnmatch.fnmatchcase(row["instance"], p) for p in excluded):
            twin = masters[f"{flop_map[base]}_ASAP7_75t_{flavor}"]
            scan_extra += float(twin["liberty_area"]) - float(master["liberty_area"])
            flops += 1

    # Size the core from the area and the aspect ratio
    macro_width = float(masters[macro_master]["width"])
    macro_height = float(masters[macro_master]["height"])
    macros = find_macros(instances, macro_master)
    macro_count = sum(len(group) for group in macros.values())
    macro_area = macro_count * macro_width * macro_height
    core_area_target = (cell_area + scan_extra + macro_area) / utilization
    # Solve (width + 2 margin) = aspect (height + 2 margin) with width x height = area, so that the die keeps the ratio
    core_height = (-2 * margin * (aspect - 1) + math.sqrt((2 * margin * (aspect - 1)) ** 2 + 4 * aspect * core_area_target))
    core_height = snap(core_height / (2 * aspect), 2 * ROW_HEIGHT)
    core_width = snap(core_area_target / core_height, SITE_WIDTH)
    if settings.get("frozen_core"):
        core_width, core_height = (float(value) for value in settings["frozen_core"].split())
        print(f"floorplan: the core is frozen at {core_width} x {core_height} um")
    die_width = round(core_width + 2 * margin, 3)
    die_height = round(core_height + 2 * margin, 3)
    print(f"floorplan: cells {cell_area:.1f} um2, scan {scan_extra:.1f} um2 ({flops} flops), "
          f"macros {macro_area:.1f} um2 ({macro_count})")
    print(f"floorplan: core {core_width} x {core_height} um, die {die_width} x {die_height} um")

    # Order the pairs west to east
    lanes = len(macros["coef"]) // 2
    if len(macros["src"]) != 4 or len(macros["ref"]) != 8 or lanes < 1:
        sys.exit(f"floorplan: expected 4 source, 8 reference and 2 per lane coefficient macros, found "
                 f"{len(macros['src'])}, {len(macros['ref'])} and {len(macros['coef'])}")
    groups = [("source", [macros["src"][i] for i in range(4)])]
    groups.append(("lane 0 coefficients", [macros["coef"][0], macros["coef"][1]]))
    groups.append(("reference", [macros["ref"][i] for i in range(8)]))
    for lane in range(1, lanes):
        groups.append((f"lane {lane} coefficients", [macros["coef"][2 * lane], macros["coef"][2 * lane + 1]]))

    # Lay the row out of pairs whose pin sides face a shared channel
    pair_width = 2 * macro_width + channel
    pair_gap = 2 * halo
    pairs = macro_count // 2
    row_span = pairs * pair_width + (pairs - 1) * pair_gap
    free = core_width - row_span
    if free < 0:
        sys.exit(f"floorplan: the core ({core_width} um) cannot hold the macro row ({row_span:.2f} um)")
    x = margin + snap(free * west_share, SITE_WIDTH)
    y = snap_down(margin + core_height - macro_height, M4_PITCH)
    placed = []
    group_spans = []
    for name, members in groups:
        start = x
        for left, right in zip(members[0::2], members[1::2]):
            placed.append({"instance": left, "x": round(x, 3), "y": y, "orient": "MY"})
            right_x = snap(x + macro_width + channel - margin, SITE_WIDTH) + margin
            placed.append({"instance": right, "x": round(right_x, 3), "y": y, "orient": "R0"})
            x = snap(right_x + macro_width + pair_gap - margin, SITE_WIDTH) + margin
        group_spans.append({"group": name, "x0": round(start, 3), "x1": round(x - pair_gap, 3)})
        print(f"floorplan: {name} from {start:.2f} to {x - pair_gap:.2f} um")
    row_x0 = placed[0]["x"]

    # Give each port group its edge and span
    source = group_spans[0]
    reference = group_spans[2]
    pin_regions = [
        ("top", "smp_*", 0.0, row_x0),
        ("top", "src_*", source["x0"], source["x1"]),
        ("top", "ref_*", reference["x0"], reference["x1"]),
        ("bottom", "res_*", source["x0"], source["x1"]),
        ("right", "s_axi_*", 0.0, die_height),
        ("right", "clk_axi rst_axi_n test_mode scan_en scan_in* scan_out* bist_*", 0.0, die_height),
    ]
    # The core clock and reset enter on the east edge beside the AXI clock and reset, two tracks from each, on
    # the same layers and in the same pin shapes, so that the chip reaches all four from outside the outline
    fixed_pins = [
        ("clk_core", "M4", round(die_width - 0.084, 3), 40.128, die_width, 40.152),
        ("rst_core_n", "M6", round(die_width - 0.069, 3), 34.816, die_width, 34.848),
    ]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    plan = {
        "die": [0.0, 0.0, die_width, die_height],
        "core": [margin, margin, round(margin + core_width, 3), round(margin + core_height, 3)],
        "cell_area_um2": round(cell_area, 1),
        "scan_extra_um2": round(scan_extra, 1),
        "macro_area_um2": round(macro_area, 1),
        "target_utilization": utilization,
        "utilization": round((cell_area + scan_extra + macro_area) / (core_width * core_height), 4),
        "aspect_ratio": aspect,
        "channel_um": channel,
        "halo_um": halo,
        "macro_size": [macro_width, macro_height],
        "macros": placed,
        "groups": group_spans,
        "pins": [{"side": s, "ports": p, "from": round(a, 3), "to": round(b, 3)} for s, p, a, b in pin_regions],
        "fixed_pins": [{"port": p, "layer": layer, "box": [x0, y0, x1, y1]} for p, layer, x0, y0, x1, y1 in fixed_pins],
    }
    (out / "floorplan.json").write_text(json.dumps(plan, indent=2) + "\n")

    with open(out / "macros.tcl", "w") as tcl:
        tcl.write("# Macro row\n\n")
        tcl.write(f"set die_area {{0 0 {die_width} {die_height}}}\n")
        tcl.write(f"set core_area {{{' '.join(str(v) for v in plan['core'])}}}\n")
        tcl.write(f"set macro_halo {halo}\n")
        tcl.write("set macro_row {\n")
        for macro in placed:
            tcl.write(f"  {{{macro['instance']} {macro['x']} {macro['y']} {macro['orient']}}}\n")
        tcl.write("}\n")

    with open(out / "pin_plan.tcl", "w") as tcl:
        tcl.write("# Pin plan\n\n")
        tcl.write("set pin_regions {\n")
        for side, ports, low, high in pin_regions:
            tcl.write(f"  {{{side} {{{ports}}} {round(low, 3)} {round(high, 3)}}}\n")
        tcl.write("}\n")
        tcl.write("set fixed_pins {\n")
        for port, layer, x0, y0, x1, y1 in fixed_pins:
            tcl.write(f"  {{{port} {layer} {x0} {y0} {x1} {y1}}}\n")
        tcl.write("}\n")
    print(f"floorplan: wrote {out / 'floorplan.json'}, macros.tcl and pin_plan.tcl")


if __name__ == "__main__":
    main()
