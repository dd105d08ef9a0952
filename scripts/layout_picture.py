import pya

# klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd lefs="A.lef B.lef" -rd png=FILE

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell and macro outlines, with the pins and the lowest straps.
shown = ("M4", "M5", "OUTLINE", "PR_bndry")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = any(name in properties.source for name in shown)
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
width = int(globals().get("width", 900))
height = max(200, int(width * box.height() / box.width()) + 40)
view.save_image(png, width, height)
