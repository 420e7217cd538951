# ============================================================================
# check_view_gds.py : hand-off GDS against its LEF abstract
# ============================================================================

import re
import sys

import klayout.db as db

TOP = "frag_reasm"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
MACROS = 12
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING = 20
LABEL = 5

failures = 0
passes = 0


def fail(message):
    global failures
    failures += 1
    print("FAIL  gds          " + message)


def passed(message):
    global passes
    passes += 1
    print("pass  gds          " + message)


def verdict():
    if failures or not passes:
        print("check_view_gds: %d failed, %d passed" % (failures, passes))
        sys.exit(1)
    print("check_view_gds: all %d passed" % passes)
    sys.exit(0)


# ----------------------------------------------------------------------------
# LEF pins
# ----------------------------------------------------------------------------
text = open(lef).read()
size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
if not size:
    fail("%s has no SIZE" % lef)
    verdict()
width, height = float(size.group(1)), float(size.group(2))

pins = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 5 and words[0] == "RECT" and layer in METALS:
            shapes.append((layer, [float(value) for value in words[1:5]]))
    pins[name] = shapes
if not pins:
    fail("%s has no pins" % lef)
    verdict()

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [TOP]:
    fail("top cells %s, expected %s alone" % (tops, TOP))
    verdict()
top = layout.cell(TOP)

box = top.dbbox()
if abs(box.left) > 0.005 or abs(box.bottom) > 0.005 \
        or abs(box.right - width) > 0.005 or abs(box.top - height) > 0.005:
    fail("extent %s differs from the LEF size %.3f x %.3f um" % (box, width, height))
else:
    passed("%s spans %.3f x %.3f um as the LEF" % (TOP, width, height))

sram = layout.cell(SRAM)
placed = 0 if sram is None else sum(1 for _ in sram.each_parent_inst())
if sram is None or sram.bbox().empty() or placed != MACROS:
    fail("%s is missing or empty, or placed %d times" % (SRAM, placed))
else:
    passed("%d %s macros with their layout" % (placed, SRAM))

# Every LEF pin has a label of its name and drawn metal under each shape
labels = {}
for layer, number in METALS.items():
    for datatype in (LABEL, 16):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.setdefault(shape.text_string, set()).add(layer)

unlabelled = []
open_pins = []
for name, shapes in pins.items():
    if not shapes:
        continue
    if not labels.get(name, set()) & {layer for layer, _ in shapes}:
        unlabelled.append(name)
    for layer, (x0, y0, x1, y1) in shapes:
        index = layout.find_layer(METALS[layer], DRAWING)
        area = db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
        metal = db.Region() if index is None else db.Region(top.begin_shapes_rec_touching(index, area))
        if not (db.Region(area) - metal).is_empty():
            open_pins.append(name)
            break

if unlabelled:
    fail("%d LEF pins without a label: %s" % (len(unlabelled), unlabelled[:5]))
if open_pins:
    fail("%d LEF pins not covered by drawn metal: %s" % (len(open_pins), open_pins[:5]))
if not unlabelled and not open_pins:
    passed("%d LEF pins labelled and drawn" % len(pins))

verdict()
