import argparse
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# A change by metal may redraw these layers in every datatype (drawing, pin, text, fill, resistor mark).
# Every other layer, named in the kit's table or not, is a front-end layer.
METAL = re.compile(r"(Metal[1-5]|Via[1-4]|TopVia[12]|TopMetal[12])$")

# Every placed layout with fill holds these, so a file without them is not the layout.
REQUIRED = ["Activ.drawing", "Activ.filler", "GatPoly.drawing", "GatPoly.filler", "Cont.drawing", "NWell.drawing"]


def fail(message):
    print(f"FAIL: {message}")
    print("check_gds_layers: FAILED")
    sys.exit(1)


def layer_table(path):
    if not os.path.isfile(path):
        fail(f"layer properties {path} do not exist")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        match = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if match and entry.findtext("name"):
            names[(int(match.group(1)), int(match.group(2)))] = entry.findtext("name")
    metals = {name.split(".")[0] for name in names.values() if METAL.match(name.split(".")[0])}
    if len(metals) != 13:
        fail(f"{path} names {len(metals)} of the 13 metal and via layers")
    return names


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} can't be read: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells, one expected")
    return layout


def shapes(layout, key, store):
    # Labels are no mask shapes, and a region takes only polygons, boxes and paths.
    index = layout.find_layer(*key)
    if index is None:
        return None
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


parser = argparse.ArgumentParser()
parser.add_argument("base", help="GDS of the released base layers")
parser.add_argument("eco", help="GDS of the change")
parser.add_argument("--layers", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

started = time.time()
names = layer_table(args.layers)
base = read_layout(args.base)
eco = read_layout(args.eco)
if base.dbu != eco.dbu:
    fail(f"database units differ: {base.dbu} um in the base, {eco.dbu} um in the change")
if base.top_cell().name != eco.top_cell().name:
    fail(f"top cells differ: {base.top_cell().name} in the base, {eco.top_cell().name} in the change")
print(f"base {args.base}\nchange {args.eco}\ntop cell {base.top_cell().name}, read in {time.time() - started:.0f} s")

keys = sorted({(info.layer, info.datatype) for layout in (base, eco)
               for info in (layout.get_info(index) for index in layout.layer_indexes())})
for name in REQUIRED:
    key = next((key for key, value in names.items() if value == name), None)
    for label, layout in (("base", base), ("change", eco)):
        index = layout.find_layer(*key) if key else None
        if index is None or layout.top_cell().begin_shapes_rec(index).at_end():
            fail(f"no {name} shapes in the {label} GDS")

# COMPARISON
# Deep regions keep cells and arrays folded, so identical subtrees cost little.
store = db.DeepShapeStore()
store.threads = args.threads
rows = []
for key in keys:
    name = names.get(key, "not in the layer table")
    kind = "metal" if METAL.match(name.split(".")[0]) else "front-end"
    base_shapes, eco_shapes = shapes(base, key, store), shapes(eco, key, store)
    difference = (base_shapes or db.Region()) ^ (eco_shapes or db.Region())
    area = difference.area() * base.dbu ** 2
    rows.append((name, f"{key[0]}/{key[1]}", kind, base_shapes is not None, eco_shapes is not None,
                 not difference.is_empty(), area))

# TABLE
print(f"{'layer':24} {'gds':7} {'kind':9} {'base':5} {'change':6} {'result':8} {'xor_um2':>12}")
for name, gds, kind, in_base, in_eco, changed, area in rows:
    print(f"{name:24} {gds:7} {kind:9} {'yes' if in_base else 'no':5} {'yes' if in_eco else 'no':6} "
          f"{'changed' if changed else 'same':8} {area:12.3f}")

changed_metal = [row for row in rows if row[2] == "metal" and row[5]]
changed_front = [row for row in rows if row[2] == "front-end" and row[5]]
peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
print(f"{len(rows)} layers and datatypes, {len(changed_metal)} metal and {len(changed_front)} front-end layers changed"
      f" ({time.time() - started:.0f} s, peak {peak:.0f} MB, {args.threads} threads)")
for name, gds, kind, in_base, in_eco, changed, area in changed_front:
    print(f"FAIL: front-end layer {name} ({gds}) differs by {area:.3f} um2")
if changed_front:
    print("check_gds_layers: FAILED")
    sys.exit(1)
print("check_gds_layers: passed")
