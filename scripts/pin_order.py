#!/usr/bin/env python3
# Pin order of a level

import argparse
import csv
import re
import sys


def fail(text):
    print(f"pin_order: FAIL, {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
if not units or not die or not pins:
    fail(f"{args.def_file} lacks its units, die area or pins")
scale = float(units.group(1))
x_low, y_low, x_high, y_high = (int(value) for value in die.groups())

# Read each signal pin's first shape and place
rows = []
for entry in re.split(r"\n\s*- ", "\n" + pins.group(1)):
    if not entry.strip():
        continue
    name = entry.split()[0]
    if "+ SPECIAL" in entry or re.search(r"\+ USE (POWER|GROUND)", entry):
        continue
    layer = re.search(r"\+ LAYER (\S+)", entry)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
    direction = re.search(r"\+ DIRECTION (\S+)", entry)
    if not layer or not place:
        fail(f"pin {name} has no layer or place")
    x, y = int(place.group(1)), int(place.group(2))
    distances = {"west": x - x_low, "east": x_high - x, "south": y - y_low, "north": y_high - y}
    edge = min(distances, key=distances.get)
    rows.append([name, direction.group(1) if direction else "", edge, layer.group(1), x / scale, y / scale])
if not rows:
    fail(f"{args.def_file} has no signal pin")

# Number the pins along each edge, west to east and south to north
table = []
for edge in ("north", "south", "west", "east"):
    along = 4 if edge in ("north", "south") else 5
    members = sorted((row for row in rows if row[2] == edge), key=lambda row: (row[along], row[0]))
    for order, row in enumerate(members, 1):
        table.append([row[0], row[1], edge, order, row[3], f"{row[4]:.3f}", f"{row[5]:.3f}"])

with open(args.out, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["pin", "direction", "edge", "order", "layer", "x_um", "y_um"])
    writer.writerows(table)
counts = ", ".join(f"{edge} {sum(1 for row in table if row[2] == edge)}" for edge in ("north", "south", "west", "east"))
print(f"pin_order: wrote {args.out}, {len(table)} pins ({counts})")
