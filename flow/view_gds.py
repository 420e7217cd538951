# ============================================================================
# view_gds.py : hand-off GDS with the top pins drawn
# ============================================================================

import sys

import klayout.db as db

TOP = "frag_reasm"
METALS = [68, 69, 70, 71, 72]
PIN = 16
DRAWING = 20


def fail(message):
    print("view_gds: " + message)
    sys.exit(1)


layout = db.Layout()
layout.read(source)

tops = [cell.name for cell in layout.top_cells()]
if tops != [TOP]:
    fail("%s has top cells %s, expected %s alone" % (source, tops, TOP))
top = layout.cell(TOP)

# The merged layout carries the block's pins on the pin datatype only, and
# the routed wire can stop short of the pin shape. A top that connects at
# the pin would then be left open, so every pin shape is also drawn.
copied = 0
for metal in METALS:
    pins = top.shapes(layout.layer(metal, PIN))
    drawing = top.shapes(layout.layer(metal, DRAWING))
    for shape in pins.each(db.Shapes.SAll):
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            drawing.insert(shape)
            copied += 1

for metal in METALS:
    pins = db.Region(top.shapes(layout.layer(metal, PIN)))
    drawn = db.Region(top.shapes(layout.layer(metal, DRAWING)))
    if not (pins - drawn).is_empty():
        fail("pins on %d/%d are not covered by %d/%d" % (metal, PIN, metal, DRAWING))

layout.write(target)
print("view_gds: %s, %d pin shapes drawn" % (target, copied))
