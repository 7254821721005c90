# Pin shapes on the drawing datatype

import sys

import klayout.db as db

# sky130 routing layers: GDS layer numbers, pin datatype and drawing datatype
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def fail(message):
    print(f"gds_pins: {message}")
    sys.exit(1)


# Read the layout named on the command line (-rd gds=FILE)
try:
    path = gds
except NameError:
    fail("no layout given, run with -rd gds=FILE")

layout = db.Layout()
layout.read(path)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{path} has {len(tops)} top cells, expected one")
top = tops[0]

# Copy the top cell's pin shapes to the drawing datatype of their metal
# The router of a top level above this block connects only to drawn metal.
copied = 0
for name, number in METALS.items():
    pin_layer = layout.find_layer(number, PIN_DATATYPE)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING_DATATYPE)
    shapes = top.shapes(pin_layer)
    count = 0
    for shape in shapes.each():
        top.shapes(drawing_layer).insert(shape)
        count += 1
    if count:
        print(f"gds_pins: {count} pin shapes of {name} copied to datatype {DRAWING_DATATYPE}")
    copied += count

if copied == 0:
    fail(f"no pin shapes on datatype {PIN_DATATYPE} in {top.name}")

layout.write(path)
print(f"gds_pins: {copied} pin shapes in {path}")
