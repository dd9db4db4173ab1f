"""Pin order of a placed level, read from its DEF: python3 flow/pin_order.py DEF > OUT.txt

Each line gives the edge, the position along it (um, from the south-west corner), the layer and
the pin, in order along the edge: west to east on the north and south edges, south to north on the
east and west edges. Bus bits that lie next to each other are kept as single lines.
"""
import re
import sys

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
pins_section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)

rows = []
for block in pins_section.split(";\n"):
    name = re.search(r"-\s+(\S+)", block)
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
    layer = re.search(r"\+ LAYER (\S+)", block)
    if not (name and placed and layer) or "+ USE POWER" in block or "+ USE GROUND" in block:
        continue
    x, y = (int(v) for v in placed.groups())
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    along = (x - die[0]) if edge in ("north", "south") else (y - die[1])
    rows.append((edge, along / units, layer.group(1), name.group(1).replace("\\", "")))

print(f"# pin order of {sys.argv[1].split('/')[-1]}, written by flow/pin_order.py")
print(f"# die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um; edge, position (um), layer, pin")
for edge in ("south", "north", "west", "east"):
    for row in sorted(r for r in rows if r[0] == edge):
        print(f"{row[0]:5s} {row[1]:9.3f} {row[2]:3s} {row[3]}")
