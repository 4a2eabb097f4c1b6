import pya

# klayout -zz -r picture.py -rd gds=LEVEL.gds -rd lyp=LAYERS.lyp -rd out=IMAGE.png -rd width=PIXELS -rd metals="M2 M3 M4"
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# signal and supply metal in colours of their own, sparse fill, so macros, channels and buses stand out
colours = {"M2": 0x4a90d9, "M3": 0x3aa655, "M4": 0xd94a4a, "M5": 0xe0a020, "M6": 0x9b59b6, "M7": 0x17a2b8}
for layer in view.each_layer():
    metal = layer.name.split()[-2] if len(layer.name.split()) >= 2 else ""
    layer.visible = layer.name.endswith("drawing") and metal in metals.split()
    if layer.visible:
        layer.fill_color = colours[metal]
        layer.frame_color = colours[metal]
        layer.dither_pattern = 0
        layer.width = 0
view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
size = int(width)
view.save_image(out, size, int(size * box.height() / box.width()))
