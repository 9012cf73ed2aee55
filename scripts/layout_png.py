# Small PNG of a placed level from its DEF, for runs/
#   klayout -zz -r scripts/layout_png.py -rd def_file=DEF -rd lefs="A.lef B.lef" -rd out=PNG
# Memories and slices are drawn dark, standard cells light, pins red.
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
options.lefdef_config = config
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
cells = picture.layer(1, 0)
blocks = picture.layer(2, 0)
pins = picture.layer(3, 0)
die = picture.layer(4, 0)

canvas.shapes(die).insert(top.bbox())
for inst in top.each_inst():
    name = inst.cell.name
    box = inst.bbox()
    if name.startswith("fakeram") or name == "trf_slice":
        canvas.shapes(blocks).insert(box)
    elif not name.startswith(("TAPCELL", "VIA")) and "_ASAP7_" in name:
        canvas.shapes(cells).insert(box)
for index in source.layer_indexes():
    info = source.get_info(index)
    if info.name.endswith(".PIN") and info.name[:2] in ("M3", "M4", "M5", "M7"):
        for shape in top.shapes(index).each():
            canvas.shapes(pins).insert(shape.bbox().enlarged(int(1.0 / source.dbu), int(1.0 / source.dbu)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
view.clear_layers()
styles = [(pins, 0xd62828, 0xd62828, 0), (blocks, 0x3d5a80, 0x1d2d40, 0),
          (cells, 0xb9cde6, 0xb9cde6, 0), (die, 0xffffff, 0x000000, 1)]
for layer, fill, frame, pattern in styles:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 900, int(900 * top.bbox().height() / top.bbox().width()) + 20)
