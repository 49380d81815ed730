#!/usr/bin/env python3
"""Layout check against the floorplan and scan targets"""

import argparse
import os
import re
import sys
from pathlib import Path

PORT_SIDES = [
    ("smp_", "north"),
    ("ref_", "north"),
    ("src_", "north"),
    ("res_", "south"),
    ("clk_core", "east"),
    ("rst_core_n", "east"),
    ("s_axi_", "east"),
    ("clk_axi", "east"),
    ("rst_axi_n", "east"),
    ("test_mode", "east"),
    ("scan_", "east"),
    ("bist_", "east"),
]
TARGET_UTILIZATION = 0.53
TARGET_ASPECT = 5.0
TARGET_CHAINS = 8
TARGET_CHANNEL = 5.0
TOP_SIGNAL_LAYER = 7
MACRO_COUNT = 16
UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE = 0.05
CHANNEL_TOLERANCE = 0.5
CLOCK_PAIR_SPAN = 1.0
CHAIN_SPREAD = 0.05
BUFFER_DEPTH = 64
ROW_HEIGHT = 0.27
MIRRORED = {"FN", "FS", "MY", "MX"}


class LayoutError(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def lef_files(settings_path):
    """Resolve the LEF files named in the settings against the environment."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise LayoutError("FLOW_HOME is not set, so the kit's LEF files cannot be found")
    platform = f"{flow_home}/platforms/asap7"
    names = re.findall(r"\$platform_dir(/lef/\S+\.lef)", Path(settings_path).read_text())
    if not names:
        raise LayoutError("the settings name no LEF files")
    return [platform + name for name in names]


def read_lef(paths):
    """Return the size, class and pin boxes of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                masters[name]["pins"].setdefault(pin, []).append(box)
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def statements(lines):
    """Join DEF lines into statements ending with a semicolon."""
    current = []
    for line in lines:
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []
    if current:
        raise LayoutError("DEF section ends inside a statement")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text().splitlines()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "die": None, "units": None}
    section = None
    body = []
    for line in text:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), int(words[9]),
                                       float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                body = []
        elif words[0] == "END" and words[1] == section:
            parse_section(design, section, body)
            section = None
        else:
            body.append(line)
    if design["die"] is None or design["units"] is None:
        raise LayoutError(f"{path} has no DIEAREA or UNITS")
    if not design["components"]:
        raise LayoutError(f"{path} has no components")
    scale = design["units"]
    design["die"] = [value / scale for value in design["die"]]
    return design


def parse_section(design, section, body):
    scale = design["units"]
    for statement in statements(body):
        words = statement.split()
        if words[0] != "-":
            raise LayoutError(f"cannot read {section} statement: {statement[:80]}")
        name = unescape(words[1])
        if section == "COMPONENTS":
            entry = {"master": words[2], "status": None, "x": None, "y": None, "orient": None, "halo": None}
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if placed:
                entry["status"] = placed.group(1)
                entry["x"] = float(placed.group(2)) / scale
                entry["y"] = float(placed.group(3)) / scale
                entry["orient"] = placed.group(4)
            halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", statement)
            if halo:
                entry["halo"] = [float(value) / scale for value in halo.groups()]
            design["components"][name] = entry
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+)", statement)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            design["pins"].setdefault(name, []).append({
                "layer": layer.group(1) if layer else None,
                "x": float(placed.group(1)) / scale if placed else None,
                "y": float(placed.group(2)) / scale if placed else None,
                "use": use.group(1) if use else "SIGNAL",
            })
        elif section == "NETS":
            connections = [(unescape(a), unescape(b)) for a, b in re.findall(r"\( (\S+) (\S+) \)", statement)]
            design["nets"][name] = connections


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def macro_box(component, size):
    width, height = size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(component, master):
    """Return the side (west or east) on which a macro's signal pins lie once placed."""
    width = master["size"][0]
    centers = [(box[0] + box[2]) / 2 for pin, boxes in master["pins"].items()
               if pin not in ("VDD", "VSS") for box in boxes]
    if not centers:
        raise LayoutError("macro has no signal pins in its LEF")
    mean = sum(centers) / len(centers)
    west = mean < width / 2
    if component["orient"] in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def check_settings(checker, settings):
    """Hold the flow's own settings to the targets."""
    wanted = {"target_utilization": TARGET_UTILIZATION, "aspect_ratio": TARGET_ASPECT,
              "scan_chains": TARGET_CHAINS, "channel_width": TARGET_CHANNEL}
    wrong = [f"{name} is {settings.get(name)}, not {value}" for name, value in wanted.items()
             if settings.get(name) is None or float(settings[name]) != value]
    checker.report("settings", not wrong, "; ".join(wrong) if wrong else
                   "utilization, aspect ratio, channel width and chain count as targeted")


def check_floorplan(checker, design, masters, settings):
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    ratio = width / height
    checker.report("outline", width > height and abs(ratio - TARGET_ASPECT) <= ASPECT_TOLERANCE * TARGET_ASPECT,
                   f"die {width:.2f} x {height:.2f} um, aspect {ratio:.2f} (target {TARGET_ASPECT:.0f}:1, "
                   "long side east-west)")

    if not design["rows"]:
        raise LayoutError("floorplan DEF has no rows")
    units = design["units"]
    core = [min(r[0] for r in design["rows"]) / units, min(r[1] for r in design["rows"]) / units,
            max(r[0] + r[2] * r[4] for r in design["rows"]) / units,
            max(r[1] for r in design["rows"]) / units + ROW_HEIGHT]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise LayoutError(f"master {component['master']} of {name} is not in the LEF files")
        if "WELLTAP" in master["class"]:
            continue
        cell_area += master["size"][0] * master["size"][1]
    utilization = cell_area / core_area

    # Hold a frozen outline to its size, inside which utilization may rise; size a new one at the target
    frozen = settings.get("frozen_core", "").strip("{}").split()
    if frozen:
        width, height = (float(value) for value in frozen)
        held = abs(core[2] - core[0] - width) < 0.005 and abs(core[3] - core[1] - height) < 0.005
        checker.report("utilization", held,
                       f"{100 * utilization:.1f}% of the {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
                       f"at the floorplan, the core frozen at {width:.2f} x {height:.2f} um")
    else:
        checker.report("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                       f"{100 * utilization:.1f}% of a {core_area:.0f} um2 core at the floorplan "
                       f"(target {100 * TARGET_UTILIZATION:.0f}%)")
    return core


def check_macros(checker, design, masters, settings, core):
    macro_name = settings["macro_master"]
    master = masters[macro_name]
    channel = TARGET_CHANNEL
    halo = float(settings["macro_halo"])
    macros = sorted((component["x"], name, component) for name, component in design["components"].items()
                    if component["master"] == macro_name)
    checker.report("macro count", len(macros) == MACRO_COUNT, f"{len(macros)} macros of {macro_name}")
    if not macros:
        return []

    boxes = []
    north = True
    for x, name, component in macros:
        if component["status"] != "FIXED":
            checker.report("macro fixed", False, f"{name} is {component['status']}")
        box = macro_box(component, master["size"])
        boxes.append(box)
        if abs(box[3] - core[3]) > 0.3:
            north = False
            checker.report("north row", False, f"{name} top edge at {box[3]:.3f} um, core top at {core[3]:.3f} um")
    if north:
        checker.report("north row", True, f"every macro's top edge lies within 0.3 um of the core top ({core[3]:.2f} um)")

    orientation_ok = True
    channels = []
    for index in range(0, len(macros) - 1, 2):
        left = macros[index][2]
        right = macros[index + 1][2]
        left_side = pin_side(left, master)
        right_side = pin_side(right, master)
        gap = boxes[index + 1][0] - boxes[index][2]
        channels.append(gap)
        facing = left_side == "east" and right_side == "west"
        mirrored = left["orient"] in MIRRORED and right["orient"] not in MIRRORED
        if not (facing and mirrored and abs(gap - channel) <= CHANNEL_TOLERANCE):
            orientation_ok = False
            checker.report("macro pairs", False,
                           f"{macros[index][1]} ({left['orient']}, pins {left_side}) and {macros[index + 1][1]} "
                           f"({right['orient']}, pins {right_side}) with a {gap:.2f} um channel")
    if orientation_ok:
        checker.report("macro pairs", True,
                       f"{len(channels)} mirrored pairs with pins facing channels of "
                       f"{min(channels):.2f} to {max(channels):.2f} um")

    overlap = any(boxes[i][2] > boxes[i + 1][0] for i in range(len(boxes) - 1))
    checker.report("macro overlap", not overlap, "macros overlap" if overlap else "no two macros overlap")

    small = [name for _, name, component in macros if not component["halo"] or min(component["halo"]) < halo - 1e-6]
    checker.report("halos", not small,
                   f"{len(small)} macros lack a {halo} um halo" if small else f"every macro has a {halo} um halo")
    return [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes]


def check_keepouts(checker, design, masters, keepouts):
    intruders = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or "WELLTAP" in master["class"] or component["x"] is None:
            continue
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + master["size"][0], y0 + master["size"][1]
        for box in keepouts:
            if x0 < box[2] - 1e-6 and x1 > box[0] + 1e-6 and y0 < box[3] - 1e-6 and y1 > box[1] + 1e-6:
                intruders.append(name)
                break
    checker.report("keep-outs", not intruders,
                   f"{len(intruders)} cells inside macro halos, such as {intruders[:3]}" if intruders
                   else "no cell inside a macro or its halo")


def check_pins(checker, design):
    die = design["die"]
    misplaced = []
    unplaced = []
    counted = 0
    for name, shapes in design["pins"].items():
        if shapes[0]["use"] in ("POWER", "GROUND"):
            continue
        side = next((side for prefix, side in PORT_SIDES if name.startswith(prefix)), None)
        if side is None:
            misplaced.append(f"{name} has no planned side")
            continue
        shape = shapes[0]
        if shape["x"] is None:
            unplaced.append(name)
            continue
        actual = {abs(shape["y"] - die[3]): "north", abs(shape["y"] - die[1]): "south",
                  abs(shape["x"] - die[2]): "east", abs(shape["x"] - die[0]): "west"}
        nearest = actual[min(actual)]
        if nearest != side:
            misplaced.append(f"{name} on the {nearest} edge, planned {side}")
        counted += 1
    checker.report("pin sides", not misplaced and not unplaced,
                   "; ".join(misplaced[:5] + [f"{len(unplaced)} pins unplaced"] * bool(unplaced))
                   if misplaced or unplaced else f"{counted} signal pins on their planned edges")

    # Each core pin stands beside its AXI twin, so that the chip reaches both clocks and both resets together
    for port, twin in (("clk_core", "clk_axi"), ("rst_core_n", "rst_axi_n")):
        shape = design["pins"].get(port, [{"y": None}])[0]
        other = design["pins"].get(twin, [{"y": None}])[0]
        ok = shape["y"] is not None and other["y"] is not None and abs(shape["y"] - other["y"]) <= CLOCK_PAIR_SPAN
        checker.report(f"{port} beside {twin}", ok,
                       f"y {shape['y']} um against {other['y']} um, {CLOCK_PAIR_SPAN} um allowed"
                       if shape["y"] is not None and other["y"] is not None else f"{port} or {twin} is missing")


def check_layers(checker, design, settings):
    signal = settings["signal_layers"]
    match = re.fullmatch(r"M(\d+)-M(\d+)", signal)
    ok = bool(match) and 1 <= int(match.group(1)) and int(match.group(2)) <= TOP_SIGNAL_LAYER
    checker.report("routing layers", ok, f"signals routed on {signal}, allowed M1 to M{TOP_SIGNAL_LAYER}")
    high = [name for name, shapes in design["pins"].items() if shapes[0]["use"] not in ("POWER", "GROUND")
            and (shapes[0]["layer"] is None or int(shapes[0]["layer"][1:]) > TOP_SIGNAL_LAYER)]
    checker.report("signal pin layers", not high,
                   f"{len(high)} signal pins above M7, such as {high[:3]}" if high else "every signal pin lies on M7 or below")
    supply = {shape["layer"] for name, shapes in design["pins"].items()
              for shape in shapes if shape["use"] in ("POWER", "GROUND")}
    checker.report("supply pins", supply == {"M9"}, f"supply pins on {sorted(supply) or 'no layer'}")


def check_chains(checker, design):
    count = TARGET_CHAINS
    components = design["components"]
    by_pin = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            by_pin[(owner, pin)] = net

    def successors(net, depth=0):
        """Chain elements driven from a net, through buffers and inverters."""
        found = []
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin))
                continue
            master = components[owner]["master"]
            if pin == "SI" and master.startswith("SDFH"):
                found.append(("flop", owner))
            elif pin == "D" and master.startswith("DLL"):
                found.append(("lockup", owner))
            elif pin == "A" and re.match(r"(CK)?(BUF|INV|HB)", master) and depth < BUFFER_DEPTH:
                output = by_pin.get((owner, "Y"))
                if output:
                    found += successors(output, depth + 1)
        return found

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    lengths = []
    seen = set()
    broken = []
    lockups = 0
    for chain in range(count):
        port = f"scan_in[{chain}]"
        net = by_pin.get(("PIN", port))
        if net is None:
            broken.append(f"{port} drives no net")
            continue
        length = 0
        last = None
        while True:
            following = successors(net)
            if len(following) != 1:
                broken.append(f"chain {chain} after {length} flops has {len(following)} successors")
                break
            kind, name = following[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    broken.append(f"chain {chain} ends at {name}")
                break
            if name in seen:
                broken.append(f"chain {chain} loops at {name}")
                break
            seen.add(name)
            if kind == "lockup":
                lockups += 1
                net = by_pin.get((name, "Q"))
            else:
                length += 1
                last = name
                net = by_pin.get((name, "QN"))
            if net is None:
                broken.append(f"chain {chain} stops at {name}, whose output drives no net")
                break
        lengths.append(length)
        if last is not None:
            data = by_pin.get((last, "D"))
            if data and any(owner == "PIN" for owner, _ in design["nets"].get(data, [])):
                broken.append(f"chain {chain} ends on {last}, which samples a port directly")

    checker.report("scan chains", not broken and len(lengths) == count,
                   "; ".join(broken[:4]) if broken else f"{count} chains from scan_in to scan_out, {lockups} lockup latches")
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        checker.report("chain balance", spread <= CHAIN_SPREAD,
                       f"lengths {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.1f}%")
    missing = scan_flops - seen
    checker.report("chain coverage", not missing,
                   f"{len(missing)} scan flops outside every chain, such as {sorted(missing)[:3]}" if missing
                   else f"all {len(scan_flops)} scan flops are in a chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, before placement")
    parser.add_argument("--placed", required=True, help="DEF after placement and repair")
    args = parser.parse_args()

    checker = Checker()
    try:
        settings = read_settings(args.settings)
        masters = read_lef(lef_files(args.settings))
        print(f"reading {args.floorplan}")
        floorplan = read_def(args.floorplan)
        check_settings(checker, settings)
        core = check_floorplan(checker, floorplan, masters, settings)
        print(f"reading {args.placed}")
        placed = read_def(args.placed)
        keepouts = check_macros(checker, placed, masters, settings, core)
        check_keepouts(checker, placed, masters, keepouts)
        check_pins(checker, placed)
        check_layers(checker, placed, settings)
        check_chains(checker, placed)
    except (LayoutError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL read: {type(error).__name__}: {error}")
        return 1
    print(f"{checker.failures} checks failed" if checker.failures else "all layout checks passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
