# Layout picture for klayout -zz
# Usage: klayout -zz -r flow/picture.py -rd input=X.gds|X.def -rd output=Y.png [-rd lefs="A.lef B.lef"]
#        [-rd layers=Z.lyp] [-rd width=1600]
import pya

width = int(globals().get("width", "1600"))
options = pya.LoadLayoutOptions()
if input.endswith(".def"):
    lefdef = options.lefdef_config
    lefdef.lef_files = globals().get("lefs", "").split()
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = True
    lefdef.produce_special_routing = False
    options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(input, options, True)
if globals().get("layers"):
    view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = view.active_cellview().cell.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(output, width, height)
