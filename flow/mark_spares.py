# Spare clusters marked on a layout picture

import re
import pya

# Read the picture's area, which is the die with a margin, and the spare cells' places from the DEF
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not die:
    raise RuntimeError(f"no DIEAREA in {def_file}")
area = [int(die.group(1)) / units - float(margin), int(die.group(2)) / units - float(margin),
        int(die.group(3)) / units + float(margin), int(die.group(4)) / units + float(margin)]
clusters = {}
revision = []
pattern = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", re.M)
for match in pattern.finditer(text):
    name = match.group(1)
    x, y = int(match.group(3)) / units, int(match.group(4)) / units
    if name.startswith("spare_"):
        box = clusters.setdefault(name.split("_")[1], [x, y, x, y])
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x + 1.35), max(box[3], y + 0.27)
    elif ".gen_revision" in name and ".u_tie_" in name:
        revision.append((x, y))
if not clusters:
    raise RuntimeError(f"no spare cells in {def_file}")

# Draw a frame around each cluster and the revision ties
image = pya.QImage(png_in)
width, height = image.width(), image.height()
scale_x = width / (area[2] - area[0])
scale_y = height / (area[3] - area[1])
painter = pya.QPainter(image)
pen = pya.QPen(pya.QColor(255, 0, 0))
pen.setWidth(3)
painter.setPen(pen)
for x0, y0, x1, y1 in list(clusters.values()) + [(x - 0.5, y - 0.5, x + 0.7, y + 0.8) for x, y in revision]:
    left = (x0 - 1.0 - area[0]) * scale_x
    right = (x1 + 1.0 - area[0]) * scale_x
    top = height - (y1 + 1.0 - area[1]) * scale_y
    bottom = height - (y0 - 1.0 - area[1]) * scale_y
    painter.drawRect(pya.QRect(round(left), round(top), round(right - left), round(bottom - top)))
painter.end()
image.save(png_out)
print(f"marked {len(clusters)} spare clusters and {len(revision)} revision ties in {png_out}")
