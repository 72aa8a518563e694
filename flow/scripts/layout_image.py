# klayout -zz -r flow/scripts/layout_image.py -rd layout=GDS -rd image=PNG -rd width=W -rd height=H
import pya

view = pya.LayoutView()
view.load_layout(layout, False)
view.clear_layers()

# Routing layers M3 to M6, each in a colour of its own, upper ones on top. The cells
# and M1 and M2 would hide the wiring. An SRAM has no layout and shows as its frame.
for number, color in [(30, 0x60A060), (40, 0x4070D0), (50, 0xD0A020), (60, 0xC05050)]:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % number
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))
