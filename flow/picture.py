# ============================================================================
# picture.py : small PNG of a layout
# ============================================================================
import pya

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#000000")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(out_file, int(width), int(height))
print("Wrote " + out_file)
