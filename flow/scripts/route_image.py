"""Picture of the routed layout."""

import os

import klayout.lay as lay

build_dir = os.environ["BUILD_DIR"]

# Draw only the routing metals, each in its own colour, cells down to their metal
metals = {20: "#4060d0", 30: "#40a040", 40: "#d08030", 50: "#c03030", 60: "#9040b0", 70: "#208080"}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.path.join(build_dir, "6_final.gds"), True)
view.max_hier()
for node in view.each_layer():
    layer, datatype = (int(part) for part in node.source.split("@")[0].split("/"))
    node.visible = layer in metals and datatype == 0
    if node.visible:
        colour = int(metals[layer].lstrip("#"), 16)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.transparent = True
view.zoom_fit()
image = os.path.join(build_dir, "final.png")
view.save_image(image, 1200, 1200)
print(f"Wrote {image}")
