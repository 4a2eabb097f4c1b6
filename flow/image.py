import pya

# klayout -zz -r image.py -rd layout_file=PLACED.def -rd lefs="TECH.lef CELLS.lef ..." -rd out=IMAGE.png
options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# outlines, blockages, pins and supply straps only
layout = view.active_cellview().layout()
shown = ("OUTLINE", "PLACEMENT_BLOCKAGE", "BLK", "PIN", "M5", "M7", "M4")
for layer in view.each_layer():
    info = layout.get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
    name = info.name if info else ""
    layer.visible = any(word in name for word in shown)
view.zoom_fit()
box = layout.top_cell().dbbox()
view.save_image(out, 1600, int(1600 * box.height() / box.width()))
