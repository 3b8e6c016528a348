import pya

platform = "/opt/orfs/flow/platforms/asap7/lef/"
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + name for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef")]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.produce_regions = True
config.region_layer = "REGIONS (201/0)"
config.produce_wiring = False
config.produce_special_wiring = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

# cell and memory outlines and the fences only
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = properties.source_layer in (200, 201)
    view.set_layer_properties(layers, properties)
    layers.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png_file, 2400, 1240)
