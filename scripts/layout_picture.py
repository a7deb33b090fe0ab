"""Render a DEF with its LEFs to a PNG (klayout -zz -r layout_picture.py -rd def=... -rd lefs=a.lef,b.lef -rd out=x.png)."""
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [path for path in lefs.split(",") if path]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("default-text-size", "0")
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
view.max_hier()
view.add_missing_layers()

# Cell and macro outlines, plus the upper straps for orientation
shown = tuple(layers.split(",")) if "layers" in globals() else ("OUTLINE", "M5", "M6", "M7")
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = any(node.source.startswith(name) or name in node.name for name in shown) and "PIN" not in node.source.upper()
    iterator.next()
view.zoom_fit()
view.save_image(out, int(width) if "width" in globals() else 1400, int(height) if "height" in globals() else 600)
