# Layout picture of a DEF: klayout -zz -r layout_picture.py -rd def_file=FILE -rd lefs="FILE ..." -rd png=FILE
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_regions = True
config.region_layer = "REGIONS (1002/0)"
config.produce_via_geometry = False
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView()
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
view.max_hier()

# Cells, macros (their M3 obstruction), regions, the reserved M7 bands and the pins
styles = {
    "M7.BLK": (0x9fd8d8, 0xcdeeee, 0),
    "M3": (0x555555, 0x9a9a9a, 0),
    "OUTLINE": (0x2f5d8a, 0xb9cde2, 1),
    "REGIONS": (0xd08a1f, 0xd08a1f, 3),
    "M4.PIN": (0xc0392b, 0xc0392b, 0),
    "M5.PIN": (0xc0392b, 0xc0392b, 0),
    "M6.PIN": (0xc0392b, 0xc0392b, 0),
}
# A routed layout shows its M7 and M6 wires in place of the cells
if "routed" in globals():
    styles = {
        "M6": (0xb8c4d0, 0xdde3ea, 0),
        "M7.BLK": (0x9fd8d8, 0xcdeeee, 0),
        "M3.OBS": (0x555555, 0x9a9a9a, 0),
        "M7": (0xd35400, 0xd35400, 0),
        "REGIONS": (0xd08a1f, 0xd08a1f, 3),
        "M4.PIN": (0xc0392b, 0xc0392b, 0),
        "M5.PIN": (0xc0392b, 0xc0392b, 0),
        "M6.PIN": (0xc0392b, 0xc0392b, 0),
    }

view.clear_layers()
for name, (frame, fill, dither) in styles.items():
    found = [info for info in layout.layer_infos() if info.name == name]
    if not found:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{found[0].layer}/{found[0].datatype}@1"
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
view.save_image(png, 1400, 760)
