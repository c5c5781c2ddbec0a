# Overflow of a global route by region, and the overflowing GCells as boxes for layout_picture.py
import re
import sys
from collections import Counter

report_path, boxes_path, out_path = sys.argv[1:4]

markers = re.findall(r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                     open(report_path).read())
if not markers:
    sys.exit(f"congestion_map: no overflow markers read from {report_path}")

# Regions
# The band lies between the tile rows, the east end east of the tiles and
# the west end west of them; markers over a tile count as over the tiles.
tiles = []
die = None
with open(boxes_path) as boxes:
    lines = boxes.read().splitlines()
for line in lines:
    kind, *numbers = line.split()
    box = tuple(float(number) for number in numbers)
    if kind == "tile":
        tiles.append(box)
    elif kind == "die":
        die = box
if die is None:
    sys.exit(f"congestion_map: no die in {boxes_path}")

tiles_west = min((box[0] for box in tiles), default=die[0])
tiles_east = max((box[2] for box in tiles), default=die[2])
south_top = max((box[3] for box in tiles if box[1] < die[3] / 2), default=die[1])
north_bottom = min((box[1] for box in tiles if box[1] > die[3] / 2), default=die[3])

regions = Counter()
hot = []
for overflow, x0, y0, x1, y1 in markers:
    x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in tiles):
        region = "over the tiles"
    elif x > tiles_east:
        region = "east end"
    elif x < tiles_west:
        region = "west end"
    elif south_top <= y <= north_bottom:
        region = "band"
    else:
        region = "tile channels and edges"
    regions[region] += int(overflow)
    hot.append(f"hot {x0} {y0} {x1} {y1}")

total = sum(regions.values())
print(f"overflow {total} over {len(markers)} GCell edges")
for region, overflow in regions.most_common():
    print(f"  {region:26s} {overflow:8d}  {100 * overflow / total:5.1f} %")

with open(out_path, "w") as out:
    out.write("\n".join([line for line in lines if not line.startswith("cell")] + hot) + "\n")
