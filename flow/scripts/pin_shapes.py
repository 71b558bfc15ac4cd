# Pin shapes of a block's GDS copied from the pin datatype (16) to the drawing one (20), so that
# the top's wires, which end on drawing shapes, reach them.
import pya

METAL_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
copied = 0
for layer in METAL_LAYERS:
    pin = layout.find_layer(layer, PIN_DATATYPE)
    if pin is None:
        continue
    drawing = layout.layer(layer, DRAWING_DATATYPE)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1
# No time stamps, so that the same layout always gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"pin_shapes: {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")
