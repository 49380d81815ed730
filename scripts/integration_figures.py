#!/usr/bin/env python3
# Layout figures of the integration notes

import argparse
import re
import sys
from collections import Counter, defaultdict

from check_common import CheckError
from layout_data import Layout, layout_path, open_text, trace_chains

NAME = "integration_figures"
MACRO_MASTER = "fakeram_256x64"
CLOCK_PORTS = ("clk_core", "clk_axi")
CLOCK_GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")

PORT_GROUPS = [
    ("smp_*", r"smp_"),
    ("ref_*", r"ref_"),
    ("src_*", r"src_"),
    ("res_*", r"res_"),
    ("clk_core", r"clk_core$"),
    ("rst_core_n", r"rst_core_n$"),
    ("s_axi_*", r"s_axi_"),
    ("clk_axi", r"clk_axi$"),
    ("rst_axi_n", r"rst_axi_n$"),
    ("test_mode", r"test_mode$"),
    ("scan_en", r"scan_en$"),
    ("scan_in*", r"scan_in\["),
    ("scan_out*", r"scan_out\["),
    ("bist_start", r"bist_start$"),
    ("bist_done", r"bist_done$"),
    ("bist_fail", r"bist_fail$"),
]

MACRO_BITS = [
    (r"u_ref_tile\.gen_bank\\?\[(\d)\\?\]\.u_sram\.u_macro", 0),
    (r"u_src_buffer\.gen_bank\\?\[(\d)\\?\]\.u_sram\.u_macro", 8),
    (r"u_coef_store\.gen_copy\\?\[(\d)\\?\]\.u_sram\.u_macro", 12),
]


def plain(name):
    return name.replace("\\", "")


def read_pin_shapes(path, units):
    """Return each pin's layer and absolute rectangles, in um."""
    with open_text(path) as handle:
        text = handle.read()
    start = re.search(r"^PINS\s+(\d+)\s*;", text, re.M)
    end = text.find("END PINS")
    if not start or end < 0:
        raise CheckError(f"{path}: no PINS section")
    shapes = {}
    for statement in text[start.end():end].split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not place:
            raise CheckError(f"{path}: pin {name} is not placed")
        if place.group(3) != "N":
            raise CheckError(f"{path}: pin {name} has orientation {place.group(3)}, which this script can't read")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        rects = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            rects.append((layer, (origin_x + int(x0)) / units, (origin_y + int(y0)) / units,
                          (origin_x + int(x1)) / units, (origin_y + int(y1)) / units))
        if not rects:
            raise CheckError(f"{path}: pin {name} has no shape")
        shapes[name] = rects
    if len(shapes) != int(start.group(1)):
        raise CheckError(f"{path}: PINS says {start.group(1)}, {len(shapes)} read")
    return shapes, text


def edge_of(rect, die):
    _, x0, y0, x1, y1 = rect
    if y1 >= die[3] - 1e-3:
        return "north"
    if y0 <= die[1] + 1e-3:
        return "south"
    if x1 >= die[2] - 1e-3:
        return "east"
    if x0 <= die[0] + 1e-3:
        return "west"
    return "inside"


def report_pins(shapes, die):
    print("\nport groups: edge, layers, span along the edge (um), pins")
    grouped = set()
    for label, pattern in PORT_GROUPS:
        names = [name for name in shapes if re.match(pattern, name)]
        if not names:
            raise CheckError(f"no pin matches {label}")
        grouped.update(names)
        rects = [rect for name in names for rect in shapes[name]]
        edges = sorted({edge_of(rect, die) for rect in rects})
        layers = sorted({rect[0] for rect in rects})
        if edges in (["north"], ["south"]):
            low = min(rect[1] for rect in rects)
            high = max(rect[3] for rect in rects)
            axis = "x"
        else:
            low = min(rect[2] for rect in rects)
            high = max(rect[4] for rect in rects)
            axis = "y"
        counts = Counter(rect[0] for rect in rects)
        split = ", ".join(f"{layer} {counts[layer]}" for layer in layers)
        print(f"  {label:12s} {'/'.join(edges):6s} {split:16s} {axis} {low:8.3f} to {high:8.3f}  {len(names)} pins")
    stray = sorted(set(shapes) - grouped - {"VDD", "VSS"})
    if stray:
        raise CheckError(f"{len(stray)} pins in no group (first: {stray[0]})")


def report_supply(shapes, text, units):
    print("\nsupply pins (M9) and top straps (M8)")
    for net in ("VDD", "VSS"):
        rects = [rect for rect in shapes.get(net, []) if rect[0] == "M9"]
        if not rects:
            raise CheckError(f"{net} has no M9 pin shape")
        centers = sorted((rect[1] + rect[3]) / 2 for rect in rects)
        widths = {round(rect[3] - rect[1], 3) for rect in rects}
        pitches = {round(b - a, 3) for a, b in zip(centers, centers[1:])}
        print(f"  {net} M9: {len(rects)} straps, width {sorted(widths)} um, pitch {sorted(pitches)} um, "
              f"centers x {centers[0]:.3f} to {centers[-1]:.3f}, "
              f"y {min(r[2] for r in rects):.3f} to {max(r[4] for r in rects):.3f}")

    # Find the M8 stripes of each supply net
    start = text.find("SPECIALNETS")
    end = text.find("END SPECIALNETS")
    if start < 0 or end < 0:
        raise CheckError("no SPECIALNETS section")
    for statement in text[start:end].split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in ("VDD", "VSS"):
            continue
        stripes = re.findall(r"M8\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             statement)
        if not stripes:
            raise CheckError(f"{words[1]} has no M8 stripe")
        rows = sorted({int(y0) / units for _, _, y0, _, _ in stripes})
        width = {int(w) / units for w, *_ in stripes}
        x_low = min(int(x0) for _, x0, _, _, _ in stripes) / units
        x_high = max(int(x1) for _, _, _, x1, _ in stripes) / units
        print(f"  {words[1]} M8: {len(rows)} straps, width {sorted(width)} um, centers y {rows}, "
              f"x {x_low:.3f} to {x_high:.3f}")


def report_macros(text, units):
    print("\nmacro row, west to east: BIST_FAIL bit, instance, orientation, x range (um), y range (um), halo (um)")
    found = []
    for match in re.finditer(rf"^\s*-\s+(\S+)\s+{MACRO_MASTER}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)"
                             rf"(?:\s+\+\s+HALO\s+(\d+))?", text, re.M):
        name, x, y, orient, halo = match.groups()
        bit = None
        for pattern, base in MACRO_BITS:
            index = re.fullmatch(pattern, name)
            if index:
                bit = base + int(index.group(1))
        if bit is None:
            raise CheckError(f"macro {name} has no BIST_FAIL bit")
        found.append((int(x) / units, int(y) / units, orient, bit, plain(name), int(halo or 0) / units))
    if len(found) != 16:
        raise CheckError(f"{len(found)} macros found, 16 expected")
    width, height = 16.72, 42.0
    for position, (x, y, orient, bit, name, halo) in enumerate(sorted(found), 1):
        print(f"  {position:2d}  bit {bit:2d}  {name:40s} {orient:3s} x {x:8.3f} to {x + width:8.3f}  "
              f"y {y:6.3f} to {y + height:6.3f}  halo {halo}")


def clock_domains(layout):
    """Map every clock sink to the port whose tree reaches it."""
    connected = layout.pin_connections()
    domain = {}
    for port in CLOCK_PORTS:
        net = layout.pins.get(port)
        if net is None:
            raise CheckError(f"port {port} is missing")
        pending = [net]
        seen = {net}
        while pending:
            current = pending.pop()
            for inst, pin in layout.nets.get(current, []):
                if inst == "PIN":
                    continue
                master = layout.components[inst]
                output = None
                if PASS_THROUGH.match(master) and pin == "A":
                    output = connected.get((inst, "Y"))
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    output = connected.get((inst, "GCLK"))
                elif pin in ("CLK", "clk"):
                    if inst in domain and domain[inst] != port:
                        raise CheckError(f"{inst} is reached from both clock ports")
                    domain[inst] = port
                if output is not None and output not in seen:
                    seen.add(output)
                    pending.append(output)
    return domain


def report_chains(layout):
    print("\nscan chains: length, clock trees in order, lockup latches")
    chains = trace_chains(layout, 8)
    domain = clock_domains(layout)
    lengths = []
    for chain in chains:
        order = []
        counts = Counter()
        for flop in chain["flops"]:
            tree = domain.get(flop)
            if tree is None:
                raise CheckError(f"chain {chain['chain']}: {plain(flop)} is on neither clock tree")
            counts[tree] += 1
            if not order or order[-1] != tree:
                order.append(tree)
        latches = ", ".join(f"{plain(latch)} on {domain.get(latch, 'no clock')}" for latch in chain["latches"]) or "none"
        lengths.append(len(chain["flops"]))
        split = ", ".join(f"{counts[tree]} on {tree}" for tree in order)
        print(f"  chain {chain['chain']}: scan_in[{chain['chain']}] to {chain['end']}, {len(chain['flops'])} flops "
              f"({split}), trees {' then '.join(order)}, lockup latches: {latches}, "
              f"{'inverting' if chain['inverted'] else 'not inverting'}")
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
    print(f"  {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain, spread {spread:.2f}%")
    sinks = Counter(domain.values())
    print(f"  clock sinks: {sinks['clk_core']} on clk_core, {sinks['clk_axi']} on clk_axi")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    # Read the layout
    layout = Layout(layout_path(args.def_path, NAME))
    shapes, text = read_pin_shapes(args.def_path, layout.units)
    die = layout.die
    core = layout.core_box()
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {core[0]:.3f} {core[1]:.3f} "
          f"{core[2]:.3f} {core[3]:.3f}")

    # Report each group of figures
    report_pins(shapes, die)
    report_supply(shapes, text, layout.units)
    report_macros(text, layout.units)
    report_chains(layout)
    print(f"{NAME}: done, from {args.def_path}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"{NAME}: {error}", file=sys.stderr)
        sys.exit(1)
