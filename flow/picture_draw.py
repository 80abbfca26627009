# ============================================================================
# picture_draw.py : small PNG of the boxes of a placed level
# ============================================================================
import pya
style = [("M9", 0xe8b0b0, 1), ("M8", 0xf0d890, 1), ("blockage", 0x30a030, 5),
         ("cell", 0x3868c8, 0), ("flop", 0x60a8f0, 0), ("tap", 0xa0a0a0, 0),
         ("bank", 0x505050, 10), ("partition", 0x805020, 10), ("die", 0x000000, 1)]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for number, (name, color, pattern) in enumerate(style):
    layers[name] = layout.layer(pya.LayerInfo(number + 1, 0, name))
with open(boxes) as handle:
    for line in handle:
        kind, x0, y0, x1, y1 = line.split()
        top.shapes(layers[kind]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))
view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
shown = view.cellview(index).layout()
for name, color, pattern in style:
    props = pya.LayerPropertiesNode()
    props.source_layer_index = shown.find_layer(pya.LayerInfo(style.index((name, color, pattern)) + 1, 0, name))
    props.source_cellview = index
    props.fill_color = color
    props.frame_color = color if pattern != 10 else 0x000000
    props.dither_pattern = pattern
    props.width = 2 if pattern == 10 else 1
    view.insert_layer(view.end_layers(), props)
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out_file, int(width), int(height))
print("Wrote " + out_file)
