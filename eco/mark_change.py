# Metal revision 1 marked on a layout picture

import csv
import re
import pya

# Read the picture's area and the changed nets' wires and the used cells from the DEF
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not die:
    raise RuntimeError(f"no DIEAREA in {def_file}")
area = [int(die.group(1)) / units - float(margin), int(die.group(2)) / units - float(margin),
        int(die.group(3)) / units + float(margin), int(die.group(4)) / units + float(margin)]
with open(changes_file) as handle:
    rows = [line for line in handle if not line.startswith("#")]
used = {row["instance"].replace("\\", "") for row in csv.DictReader(rows) if row["kind"] != "logic"}
with open(nets_file) as handle:
    changed = set(handle.read().split())

places = {}
pattern = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", re.M)
for match in pattern.finditer(text):
    name = match.group(1).replace("\\", "")
    if name in used:
        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
missing = used - set(places)
if missing:
    raise RuntimeError(f"no place in {def_file} for {sorted(missing)[:5]}")

# Collect the segments of each changed net
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
segments = []
for match in re.finditer(r"\n\s*- (\S+) (.*?);", text[start:end], re.S):
    if match.group(1) not in changed or "+ ROUTED" not in match.group(2):
        continue
    routing = match.group(2)[match.group(2).index("+ ROUTED") + 8:]
    for path in routing.split("NEW"):
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path.split("RECT")[0])
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else int(x) / units
            y = previous[1] if y == "*" else int(y) / units
            if previous is not None:
                segments.append((previous, (x, y)))
            previous = (x, y)

# Draw the new wires and frame the cells in use
image = pya.QImage(png_in)
width, height = image.width(), image.height()
scale_x = width / (area[2] - area[0])
scale_y = height / (area[3] - area[1])


def point(x, y):
    return pya.QPoint(round((x - area[0]) * scale_x), round(height - (y - area[1]) * scale_y))


painter = pya.QPainter(image)
pen = pya.QPen(pya.QColor(255, 255, 0))
pen.setWidth(3)
painter.setPen(pen)
for first, second in segments:
    painter.drawLine(point(*first), point(*second))
pen = pya.QPen(pya.QColor(0, 255, 255))
pen.setWidth(3)
painter.setPen(pen)
for x, y in places.values():
    corner = point(x - 1.0, y + 1.3)
    painter.drawRect(pya.QRect(corner.x, corner.y, round(2.0 * scale_x + 2), round(2.3 * scale_y + 2)))
painter.end()
image.save(png_out)
print(f"marked {len(segments)} wire segments of {len(changed)} changed nets and {len(places)} cells in {png_out}")
