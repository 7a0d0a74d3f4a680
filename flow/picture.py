# Layout picture from instance boxes
import os
import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]
kinds = {"logic": (1, 0x90b0d8, 0x90b0d8), "register": (2, 0xc03030, 0xc03030), "macro": (3, 0xe8d070, 0x806020),
         "die": (4, 0xffffff, 0x202020), "spare": (5, 0x10b040, 0x006020)}

# Turn the boxes into shapes, one layer per kind
layout = db.Layout()
top = layout.create_cell("hfu")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in kinds.items()}
with open(boxes) as lines:
    for line in lines:
        kind, *numbers = line.split()
        if kind == "die":
            layout.dbu = 1.0 / float(numbers[4])
            numbers = numbers[:4]
        top.shapes(layers[kind]).insert(db.Box(*map(int, numbers)))
print(f"picture: read {sum(top.shapes(layer).size() for layer in layers.values())} boxes")

# Render them without hierarchy or text
shapes = os.path.splitext(picture)[0] + ".oas"
layout.write(shapes)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(shapes, True)
view.max_hier()
view.add_missing_layers()
colours = {number: (fill, frame) for number, fill, frame in kinds.values()}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current().dup()
    fill, frame = colours[props.source_layer]
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 1 if props.source_layer == 4 else 0
    view.set_layer_properties(iterator, props)
    iterator.next()
view.zoom_box(top.dbbox())
view.save_image(picture, 1600, 420)
os.remove(shapes)
print(f"picture: wrote {picture}")
