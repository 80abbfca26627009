# ============================================================================
# picture_place.py : small PNG of a placed level, cells and macros
# ============================================================================
import pya
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE"
config.produce_pins = False
config.produce_obstructions = False
config.produce_routing = False
config.produce_via_geometry = False
config.produce_labels = False
config.produce_special_routing = True
view = pya.LayoutView()
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.read(def_file, options)
top = layout.top_cell()
view.select_cell(top.cell_index(), index)

# Macros get a layer of their own; cells keep their outline only.
outline = layout.find_layer("OUTLINE")
macro = layout.layer(pya.LayerInfo(100, 0, "MACRO"))
for name in ("ocl_sampler", "fakeram_256x128"):
    cell = layout.cell(name)
    if cell is None:
        continue
    cell.shapes(outline).clear()
    for inst in top.each_inst():
        if inst.cell.name == name:
            top.shapes(macro).insert(inst.bbox())
top.shapes(outline).clear()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()
style = {"OUTLINE": (0x2050b0, 0), "MACRO": (0x404040, 1), "BLOCKAGE": (0x20a020, 5), "M9": (0xd04040, 1), "M8": (0xe0a000, 1)}
for layer_index in layout.layer_indexes():
    name = layout.get_info(layer_index).name
    if name not in style:
        continue
    color, pattern = style[name]
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layer_index
    props.source_cellview = index
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(top.dbbox())
view.save_image(out_file, int(width), int(height))
print("Wrote " + out_file)
