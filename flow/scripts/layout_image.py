"""Picture of the placed layout."""

import os
import tempfile

import klayout.db as db
import klayout.lay as lay

build_dir = os.environ["BUILD_DIR"]

# Read the boxes that the flow wrote from the placed database
kinds = {"outline": "#ffffff", "strap": "#c8d8f0", "logic": "#70a060",
         "flop": "#d08030", "macro": "#808080", "pin": "#d02020"}
picture = db.Layout()
picture.dbu = 0.001
cell = picture.create_cell("place")
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds)}
with open(os.path.join(build_dir, "place_boxes.txt")) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        box = db.Box(*map(int, corners))
        if kind == "pin":
            box = box.enlarged(300, 300)
        cell.shapes(layers[kind]).insert(box)

# Draw each kind in its own solid colour
with tempfile.TemporaryDirectory() as scratch:
    gds = os.path.join(scratch, "place.gds")
    picture.write(gds)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(gds, True)
    view.max_hier()
    for node in view.each_layer():
        number = int(node.source.split("/")[0])
        colour = int(list(kinds.values())[number].lstrip("#"), 16)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
    view.zoom_fit()
    image = os.path.join(build_dir, "place.png")
    view.save_image(image, 1000, 1000)
print(f"Wrote {image}")
