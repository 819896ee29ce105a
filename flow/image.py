import os
import pya

def_file = os.environ["IMAGE_DEF"]
lef_files = [os.path.abspath(name) for name in os.environ["IMAGE_LEFS"].split()]  # the reader looks for relative paths in the DEF's folder
png_file = os.environ["IMAGE_PNG"]
width = int(os.environ.get("IMAGE_WIDTH", "900"))

# READ
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1      # LEF geometry, as no GDS is loaded
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_obstructions = True

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.load_layout(def_file, options, True)

# LAYERS
# Rails and the lower metals would hide the cells, so only cell outlines, macro blockages on M4,
# pins and the straps from M5 up are drawn.
colours = {
    "OUTLINE": 0x7f9fbf, "M4": 0xc0504d, "M5": 0x8064a2, "M6": 0x4bacc6,
    "M7": 0xf79646, "M8": 0x2c4d75, "M9": 0x772c2a,
}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    source = node.source_name or node.source
    base = source.split(".")[0].split("/")[0].split(" ")[0]
    node.visible = base in colours
    if base in colours:
        node.fill_color = colours[base]
        node.frame_color = colours[base]
        node.dither_pattern = 1 if base == "OUTLINE" else 0
    view.set_layer_properties(iterator, node)
    iterator.next()

view.max_hier()
view.zoom_fit()
box = view.box()
height = int(width * box.height() / max(box.width(), 1e-9))
view.save_image(png_file, width, height)
