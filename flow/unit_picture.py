# Placed cells coloured by unit, for klayout -zz
# Usage: klayout -zz -r flow/unit_picture.py -rd input=MAP.txt -rd output=PICTURE.png [-rd width=1600]
import pya

colours = {
    "u_inbuf": 0x1f77b4, "u_cohere": 0xaec7e8, "u_transform": 0xff7f0e, "u_spectral": 0x2ca02c,
    "u_trip2": 0xd62728, "u_records": 0x9467bd, "u_output": 0x8c564b, "u_ring_node": 0xe377c2,
    "u_registers": 0xe377c2, "u_settings_sync": 0xbcbd22, "u_main_reset": 0x7f7f7f,
    "u_ring_reset": 0x7f7f7f, "macro": 0x404040, "other": 0xe4e4e4,
}
width = int(globals().get("width", "1600"))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("fifer_ros")
layers = {}
for number, unit in enumerate(colours):
    layers[unit] = layout.layer(number + 1, 0)

with open(input) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "die":
            die = pya.Box(*[int(value) for value in fields[1:]])
            outline = layout.layer(100, 0)
            top.shapes(outline).insert(die)
            continue
        unit = fields[0] if fields[0] in colours else "other"
        top.shapes(layers[unit]).insert(pya.Box(*[int(value) for value in fields[1:]]))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).set_cell_name("fifer_ros")
# Cells without a unit's name (most gates after flat synthesis) go last, so they draw beneath
for unit in sorted(layers, key=lambda name: name == "other"):
    layer = layers[unit]
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colours[unit]
    properties.frame_color = colours[unit]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
frame = pya.LayerPropertiesNode()
frame.source = "100/0@1"
frame.frame_color = 0x000000
frame.dither_pattern = 1
view.insert_layer(view.end_layers(), frame)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
box = die.to_dtype(layout.dbu)
height = max(1, round(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(output, width, height)
