# M4 spacing at the SRAMs' pin edge
#
# Sign-off's deck marks M4.S.2 between the fakeram_256x64 abstract's signal pins and its own M4
# supply straps, which the kit's LEF puts 24 nm apart. This check runs the flow's deck on the M4
# shapes of the final GDS and fails on any M4 marker that does not lie in that gap, at the pin
# edge of an SRAM, so that any other M4.S.2 fault of the layout still shows. The deck's other M4
# rules are left to sign-off, which passes them.

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

M4 = (40, 0)
SRAM = "fakeram_256x64"
GAP_UM = 0.048

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--deck", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--damage", action="store_true",
                    help="add an M4 shape 30 nm beside a wire east of the SRAMs, to see the check fail")
args = parser.parse_args()
args.out = os.path.abspath(args.out)
os.makedirs(args.out, exist_ok=True)

# Keep the M4 shapes alone, flat, and find each SRAM's pin edge
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"FAIL inputs: no cell {args.top} in {args.gds}")
m4 = layout.find_layer(*M4)
if m4 is None:
    sys.exit(f"FAIL inputs: no M4 layer in {args.gds}")
sram = layout.cell(SRAM)
edges = []
for instance in top.each_inst():
    if instance.cell.name == SRAM:
        box = instance.bbox().to_dtype(layout.dbu)
        pin_side = instance.dcplx_trans * db.DPoint(0, 0)
        gap_end = instance.dcplx_trans * db.DPoint(GAP_UM, 0)
        edges.append((min(pin_side.x, gap_end.x), max(pin_side.x, gap_end.x), box.bottom, box.top))
if not edges:
    sys.exit(f"FAIL inputs: no {SRAM} in {args.top}")
print(f"pin spacing: {len(edges)} SRAMs, pin edges at x = {', '.join(f'{edge[0]:.3f}' for edge in edges)} um")

region = db.Region(top.begin_shapes_rec(m4))
if args.damage:
    # Copy one M4 shape east of the SRAMs 30 nm beside itself, against the 40 nm rule
    east = max(high for low, high, bottom, top_y in edges) + 30.0
    for polygon in region.each():
        box = polygon.bbox().to_dtype(layout.dbu)
        if box.left > east and box.width() < 1.0:
            region.insert(polygon.moved(polygon.bbox().width() + int(round(0.030 / layout.dbu)), 0))
            print(f"pin spacing: damage, M4 shape at ({box.left:.3f}, {box.bottom:.3f}) um copied 30 nm east of itself")
            break
flat = db.Layout()
flat.dbu = layout.dbu
flat_top = flat.create_cell(args.top)
flat_top.shapes(flat.layer(*M4)).insert(region)
m4_gds = os.path.join(args.out, "m4.gds")
flat.write(m4_gds)
print(f"pin spacing: {region.count()} M4 shapes written to {m4_gds}")

# Run the deck and read its markers
report = os.path.join(args.out, "m4.lyrdb")
run = subprocess.run(["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={m4_gds}", "-rd", f"report_file={report}"],
                     stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
with open(os.path.join(args.out, "deck.log"), "w") as log:
    log.write(run.stdout)
if run.returncode != 0 or not os.path.exists(report) or "ERROR" in run.stdout:
    sys.exit(f"FAIL deck: exit {run.returncode}, see {args.out}/deck.log")


def in_gap(x, y):
    return any(low - 0.001 <= x <= high + 0.001 and bottom <= y <= top_y for low, high, bottom, top_y in edges)


in_gaps = 0
outside = []
others = {}
for item in ElementTree.parse(report).getroot().iter("item"):
    rule = item.findtext("category").strip("'")
    if rule != "M4.S.2":
        others[rule] = others.get(rule, 0) + 1
        continue
    values = " ".join(value.text or "" for value in item.iter("value"))
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", values)]
    points = list(zip(numbers[0::2], numbers[1::2]))
    if points and all(in_gap(x, y) for x, y in points):
        in_gaps += 1
    else:
        outside.append(values)

for rule in sorted(others):
    print(f"INFO {rule}: {others[rule]} markers, not judged here")
print(f"pin spacing: {in_gaps} M4.S.2 markers in the SRAMs' pin gaps, {len(outside)} elsewhere")
for values in outside[:10]:
    print(f"FAIL M4.S.2 {values}")
if outside:
    sys.exit(1)
print("PASS pin spacing: every M4.S.2 marker lies in the gap between an SRAM's pins and its supply straps")
