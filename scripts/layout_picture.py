# Small PNG of a GDS for the documents: klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd png=FILE [-rd size=480]
import pya

size = int(globals().get("size", 480))
view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# metal layers only, lower ones faint, so that the floorplan reads at a small size
colors = {68: 0x4060c0, 69: 0xc04040, 70: 0x40a040, 71: 0xc08000, 72: 0x8040c0}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    layer = properties.source_layer
    if layer in colors and properties.source_datatype == 20:
        properties.visible = True
        properties.fill_color = colors[layer]
        properties.frame_color = colors[layer]
        properties.dither_pattern = 1
    else:
        properties.visible = False
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
box = view.box()
height = int(size * box.height() / box.width()) if box.width() > 0 else size
view.save_image(png, size, height)
