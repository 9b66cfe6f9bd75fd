# ---------------------------------------------------------------------------
# layout_image.py    PNG of a placed DEF, rendered by KLayout
# ---------------------------------------------------------------------------

# Run as: klayout -zz -r scripts/layout_image.py -rd layout=FILE.def -rd image=FILE.png

import os

import pya

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
    "fakeram7_128x64.lef",
]

# Drawn layers: name, fill, frame, stipple (0 solid, 1 hollow, 5 hatched)
STYLE = [
    ("OUTLINE", 0xff000000, 0xff1c4587, 1),
    ("M4.OBS", 0xffb7b7b7, 0xff666666, 0),
    ("LVTN.OBS", 0xff6fa8dc, 0xff6fa8dc, 0),
    ("SLVTN.OBS", 0xffe06666, 0xffe06666, 0),
    ("M7.BLK", 0xfff6b26b, 0xfff6b26b, 5),
    ("M4.PIN", 0xff38761d, 0xff38761d, 0),
    ("M5.PIN", 0xff38761d, 0xff38761d, 0),
]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(PLATFORM, name) for name in LEFS]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = True
config.produce_lef_pins = True
config.produce_blockages = True
config.produce_pins = True

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.clear_layers()
layout_db = view.cellview(0).layout()
numbers = {}
for index in layout_db.layer_indexes():
    info = layout_db.get_info(index)
    numbers[info.name] = f"{info.layer}/{info.datatype}@1"
for name, fill, frame, stipple in STYLE:
    if name not in numbers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = numbers[name]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = stipple
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(image, 1400, 1000)
