import argparse

import klayout.db as db

# PIN SHAPES AS METAL
# The flow streams a block's pins on the pin purpose alone (datatype 251), so a wire of the level
# above that ends on a pin would touch no drawn metal of the block. Each pin shape of the top cell
# is copied to the drawn purpose of its layer (datatype 0).
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE or top.shapes(index).is_empty():
        continue
    drawn = layout.layer(info.layer, DRAWN_DATATYPE)
    top.shapes(drawn).insert(top.shapes(index))
    copied += top.shapes(index).size()
if copied == 0:
    raise SystemExit("gds_pins: no pin shape in the top cell of " + args.gds)
layout.write(args.out)
print("gds_pins: %d pin shapes copied to drawn metal in %s" % (copied, args.out))
