import os
import klayout.db as db
import klayout.lay as lay

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram_lef = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
build = os.environ["TOP_BUILD"]
# placed (default) or final
stage = os.environ.get("TOP_PICTURE_STAGE", "placed")

# LAYOUT
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef",
                                   sram_lef, os.environ["SLICE_VIEWS"] + "/rib_slice.lef"]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = platform + "/sg13g2.map"
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_pin_names = False
options.lefdef_config.produce_cell_outlines = False
view = lay.LayoutView()
view.load_layout(build + "/" + stage + ".def", options, True)
view.load_layer_props(platform + "/sg13g2.lyp")
view.max_hier()
view.set_config("text-visible", "false")

# The TopMetal2 straps cover the whole die and would hide the slices, SRAMs and cells below them.
hidden_layers = {133, 134}
label_datatypes = {1, 25}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer in hidden_layers or properties.source_datatype in label_datatypes:
        properties.visible = False
    layer.next()
view.zoom_fit()

# 800 pixels wide, at the die's own aspect ratio
view.save_image(build + "/" + stage + ".png", 800, 534)
