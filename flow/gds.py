import os
import sys

import klayout.db as db

design = os.environ["DESIGN"]
stage_dir = os.environ["STAGE_DIR"]
macros = os.environ["MACROS"].split()
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
layer_map = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.map")
gds_file = os.path.join(stage_dir, design + ".gds")

lef_files = [
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
]
lef_files += [os.path.join(kit, "libs.ref", "sg13g2_sram", "lef", macro + ".lef") for macro in macros]
cell_gds_files = [os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
cell_gds_files += [os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", macro + ".gds") for macro in macros]


def merge():
    # wires, vias and pins from the DEF, on the kit's stream layers
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = lef_files
    lefdef.read_lef_with_def = False
    lefdef.map_file = layer_map
    lefdef.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(os.path.join(stage_dir, design + ".def"), options)
    top = layout.top_cell()

    # the DEF reader draws each cell from its LEF, and the kit's layout replaces it
    masters = set()
    for path in lef_files:
        with open(path) as lef:
            masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    abstracts = {layout.cell(index).name for index in top.each_child_cell()} & masters
    drawn = set()
    for path in cell_gds_files:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name in abstracts:
                target = layout.cell(cell.name)
                target.clear()
                target.copy_tree(cell)
                drawn.add(cell.name)

    missing = sorted(abstracts - drawn)
    if missing:
        sys.exit("gds: no layout for " + ", ".join(missing))
    # no dates in the stream, so that the same layout gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(gds_file, save_options)
    print("gds: %d cells drawn from the kit, top cell %s" % (len(drawn), top.name))


def picture(image_file):
    # the top level's signal metal, with cells as frames
    import klayout.lay as lay

    view = lay.LayoutView()
    view.load_layout(gds_file, True)
    view.load_layer_props(os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.lyp"))
    metals = {8, 10, 30, 50, 67}
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        node.visible = node.source_layer in metals and node.source_datatype == 0
        layers.next()
    view.max_hier_levels = 1
    view.zoom_fit()
    view.save_image(image_file, 1000, 715)


if len(sys.argv) > 1:
    picture(sys.argv[1])
else:
    merge()
