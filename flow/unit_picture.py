# Placement picture by unit

import os
import re
import sys
import pya

# Units in legend order, with their module, instance prefixes and color
UNITS = [
    ("u_sample_select.u_solver", "lwe_ls_solver", ["u_sample_select.u_solver."], "#f28e2b"),
    ("u_sample_select", "lwe_sample_select", ["u_sample_select."], "#4e79a7"),
    ("u_cost", "lwe_cost", ["u_cost."], "#e15759"),
    ("u_src_buffer", "lwe_src_buffer", ["u_src_buffer."], "#76b7b2"),
    ("gen_lane[0].u_lane", "lwe_warp_lane", ["gen_lane[0].u_lane."], "#59a14f"),
    ("u_coef_store", "lwe_coef_store", ["u_coef_store."], "#9c755f"),
    ("u_ref_tile", "lwe_ref_tile", ["u_ref_tile."], "#b07aa1"),
    ("u_loop_ctrl", "lwe_loop_ctrl", ["u_loop_ctrl."], "#ff9da7"),
    ("gen_lane[1].u_lane", "lwe_warp_lane", ["gen_lane[1].u_lane."], "#edc948"),
    ("u_axi_regs", "lwe_axi_regs", ["u_axi_regs."], "#17becf"),
    ("u_mbist", "lwe_mbist", ["u_mbist."], "#6a3d9a"),
    ("u_core_reset, u_axi_reset, u_bist_sync", "synchronizers",
     ["u_core_reset.", "u_axi_reset.", "u_bist_sync."], "#ff00ff"),
    ("top level glue", "plaice_lwe", [], "#222222"),
]
FLOW_COLOR = "#c4c4c4"
SPARE_COLOR = "#e31a1c"
OUTLINE_COLOR = "#000000"
CORE_COLOR = "#808080"
TEXT_COLOR = "#000000"

# The router marks its own cells with a DEF SOURCE. The lockup latches come from
# scan_stitch.tcl through odb, which leaves SOURCE unset, so they are known by name.
FLOW_SOURCES = ("DIST", "TIMING", "USER")
FLOW_PREFIXES = ("scan_lockup_",)


def fail(message):
    print(f"unit_picture: {message}", file=sys.stderr)
    sys.exit(1)


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"-rd {name}=... is missing")
    return value


def read_lef_paths(settings_path):
    text = open(settings_path).read().replace("\\\n", " ")
    platform = re.search(r"^set platform_dir (\S+)", text, re.M)
    lefs = re.search(r"^set cell_lefs \[list (.*?)\]", text, re.M)
    if not platform or not lefs:
        fail(f"no platform_dir or cell_lefs in {settings_path}")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    platform_dir = platform.group(1).replace("$::env(FLOW_HOME)", os.environ["FLOW_HOME"])
    return [path.replace("$platform_dir", platform_dir) for path in lefs.group(1).split()]


def read_masters(lef_paths):
    """Return the size (um) and class of every LEF macro and site."""
    masters = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                masters[name] = {"size": None, "class": ""}
            elif name and words[0] == "SIZE" and masters[name]["size"] is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return masters


def read_def(path):
    """Return the DEF units, die, rows and placed components."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"no UNITS, DIEAREA or COMPONENTS in {path}")
    rows = [(match.group(1), *(int(value) for value in match.groups()[1:])) for match in re.finditer(
        r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)]

    components = []
    unplaced = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", section.group(1)):
        name = match.group(1).replace("\\", "")
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        source = re.search(r"\+\s+SOURCE\s+(\S+)", match.group(3))
        if place is None:
            unplaced.append(name)
            continue
        components.append({"name": name, "master": match.group(2), "x": int(place.group(1)),
                           "y": int(place.group(2)), "orient": place.group(3),
                           "source": source.group(1) if source else None})
    if unplaced:
        fail(f"{len(unplaced)} components are not placed in {path}, the first is {unplaced[0]}")
    return int(units.group(1)), [int(value) for value in die.groups()], rows, components


def unit_of(name):
    for index, (_, _, prefixes, _) in enumerate(UNITS):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    if "." in name:
        fail(f"no unit for {name}, add its prefix to UNITS")
    return len(UNITS) - 1


def add_layer(view, layout, number, color, filled=True, frame_width=1):
    layer = layout.layer(number, 0)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)
    return layer


def add_text(shapes, string, x, y, height, rotate=False):
    """Place a line of text, left aligned at x and centered on y (um), and return its width."""
    text = pya.DText(string, pya.DTrans(pya.DTrans.R90 if rotate else pya.DTrans.R0, x, y))
    text.size = height
    text.halign = pya.HAlign.HAlignLeft
    text.valign = pya.VAlign.VAlignCenter
    shapes.insert(text)

    # Bound the width generously, because the font is proportional and the view gives no text extent
    return 0.85 * height * len(string)


def main():
    def_file = argument("def_file")
    settings = argument("settings")
    png_file = argument("png_file")
    width = int(argument("width", "2000"))

    # Read the kit's cell sizes and the placed DEF
    masters = read_masters(read_lef_paths(settings))
    units, die, rows, components = read_def(def_file)
    print(f"read {def_file}: {len(components)} placed components, {len(rows)} rows")
    missing = sorted({cell["master"] for cell in components if masters.get(cell["master"], {}).get("size") is None})
    if missing:
        fail(f"no LEF size for {' '.join(missing[:10])}")
    if not any(cell["source"] in FLOW_SOURCES for cell in components):
        fail(f"no component in {def_file} has a SOURCE of {', '.join(FLOW_SOURCES)}, "
             "so the flow's own cells can't be told apart")

    # Set up a white view with scalable text
    layout = pya.Layout()
    layout.dbu = 1.0 / units
    dbu = layout.dbu
    top = layout.create_cell("units")
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-color", TEXT_COLOR)
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")

    # Add the layers bottom up, so that outlines and text stay on top
    flow_layer = add_layer(view, layout, 1, FLOW_COLOR)
    unit_layers = [add_layer(view, layout, 10 + index, color) for index, (_, _, _, color) in enumerate(UNITS)]
    spare_layer = add_layer(view, layout, 6, SPARE_COLOR)
    cluster_layer = add_layer(view, layout, 7, SPARE_COLOR, filled=False, frame_width=2)
    macro_layer = add_layer(view, layout, 2, OUTLINE_COLOR, filled=False, frame_width=2)
    core_layer = add_layer(view, layout, 3, CORE_COLOR, filled=False)
    die_layer = add_layer(view, layout, 4, OUTLINE_COLOR, filled=False, frame_width=2)
    text_layer = add_layer(view, layout, 5, TEXT_COLOR, filled=False)

    # Sort every cell into its unit or the flow's own cells
    counts = [0] * len(UNITS)
    flow_cells = 0
    left_out = 0
    macros = []
    clusters = {}
    revision_ties = 0
    for cell in components:
        size_x, size_y = masters[cell["master"]]["size"]
        if cell["orient"] in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        box = pya.Box(cell["x"], cell["y"], cell["x"] + round(size_x * units), cell["y"] + round(size_y * units))
        kind = masters[cell["master"]]["class"]
        if kind.startswith("BLOCK"):
            macros.append((cell["name"], box))
        elif kind == "CORE SPACER":
            left_out += 1
        elif cell["name"].startswith("spare_"):
            clusters.setdefault(cell["name"].split("_")[1], pya.Box())
            clusters[cell["name"].split("_")[1]] += box
            top.shapes(spare_layer).insert(box)
        elif ".gen_revision[" in cell["name"] and ".u_tie_" in cell["name"]:
            revision_ties += 1
            top.shapes(spare_layer).insert(box)
            top.shapes(cluster_layer).insert(box.enlarged(round(0.6 * units)))
        elif cell["source"] in FLOW_SOURCES or cell["name"].startswith(FLOW_PREFIXES):
            flow_cells += 1
            top.shapes(flow_layer).insert(box)
        else:
            index = unit_of(cell["name"])
            counts[index] += 1
            top.shapes(unit_layers[index]).insert(box)
    empty = [label for (label, _, _, _), count in zip(UNITS, counts) if count == 0]
    if empty:
        fail(f"no cells found for {', '.join(empty)}")

    # Frame each spare cluster
    for box in clusters.values():
        top.shapes(cluster_layer).insert(box.enlarged(round(1.0 * units)))

    # Draw the die, the core and the macros with their names
    die_box = pya.Box(*die)
    top.shapes(die_layer).insert(die_box)
    core_box = pya.Box()
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        site_x, site_y = (round(size * units) for size in masters[site]["size"])
        core_box += pya.Box(x, y, x + (count_x - 1) * step_x + site_x, y + (count_y - 1) * step_y + site_y)
    top.shapes(core_layer).insert(core_box)

    texts = top.shapes(text_layer)
    label_height = 3.2
    for name, box in macros:
        top.shapes(macro_layer).insert(box)
        lines = name.split(".")[:2]
        for line_index, line in enumerate(lines):
            x = box.center().x * dbu + (line_index - (len(lines) - 1) / 2) * label_height * 1.5
            add_text(texts, line, x, box.bottom * dbu + 2.0, label_height, rotate=True)

    # Write the legend below the die, each column as wide as its longest line
    text_height = 2.8
    line_pitch = 5.0
    swatch = 3.2
    column_gap = 6.0
    rows_per_column = 5
    left = die_box.left * dbu
    title_y = die_box.bottom * dbu - 6.0
    title = f"plaice_lwe placed cells by unit ({os.path.basename(def_file)}). Macro names leave out .u_sram.u_macro"
    right = left + add_text(texts, title, left, title_y, text_height)

    entries = [(f"{label} ({module}) {count:,}", layer)
               for (label, module, _, _), count, layer in zip(UNITS, counts, unit_layers)]
    entries.append((f"added by the flow: taps, buffers, tie cells, lockups {flow_cells:,}", flow_layer))
    spare_cells = sum(1 for cell in components if cell["name"].startswith("spare_"))
    entries.append((f"spare clusters (framed) {len(clusters)}, {spare_cells:,} cells; "
                    f"metal revision ties {revision_ties}", spare_layer))
    if left_out:
        entries.append((f"fill and decap cells, left out {left_out:,}", None))
    x = left
    for first in range(0, len(entries), rows_per_column):
        column_width = 0
        for row, (label, layer) in enumerate(entries[first:first + rows_per_column]):
            y = title_y - line_pitch * (row + 1)
            if layer is not None:
                swatch_box = pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2).to_itype(dbu)
                top.shapes(layer).insert(swatch_box)
                top.shapes(core_layer).insert(swatch_box)
            text_width = add_text(texts, label, x + swatch + 1.5, y, text_height)
            column_width = max(column_width, swatch + 1.5 + text_width)
        x += column_width + column_gap
    right = max(right, x - column_gap)
    bottom = title_y - line_pitch * (rows_per_column + 0.5)

    # Save the drawing with a small margin
    view.max_hier()
    drawing = (top.dbbox() + pya.DPoint(right, bottom)).enlarged(3.0, 3.0)
    height = round(width * drawing.height() / drawing.width())
    view.zoom_box(drawing)
    view.save_image_with_options(png_file, width, height, 0, 3, 0, drawing, False)

    for (label, _, _, _), count in zip(UNITS, counts):
        print(f"unit {label}: {count} cells")
    print(f"macros {len(macros)}, flow cells {flow_cells}, spare clusters {len(clusters)}, "
          f"revision ties {revision_ties}, fill left out {left_out}")
    print(f"wrote {png_file} ({width} x {height})")


main()
