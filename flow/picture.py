# Layout picture of a level from its GDS, drawn by KLayout
#
# klayout -zz -r flow/picture.py -rd gds=GDS -rd out=PNG -rd width=PIXELS

import pya

# Routing metal only, upper layers drawn over lower ones: the cells' own
# layers would turn the rows into a grey field at this size, and the top's
# M8 and M9 bump mesh would cover the whole die.
colors = {
    20: 0x7fb3d5, 30: 0x82e0aa, 40: 0xf7dc6f, 50: 0xf0b27a,
    60: 0xec7063, 70: 0xaf7ac5,
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.max_hier()

layout = view.cellview(index).layout()
for number, color in colors.items():
    layer = layout.find_layer(number, 0)
    if layer is None:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (number, index + 1)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

outline = pya.LayerPropertiesNode()
outline.source = "*/*@%d" % (index + 1)
outline.visible = False
view.zoom_fit()

box = view.box()
size = int(width)
height = max(1, int(size * box.height() / box.width()))
view.save_image(out, size, height)
print("wrote %s, %d x %d" % (out, size, height))
