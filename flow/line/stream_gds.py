import pya

# Streams a routed DEF into GDS, with the layout of every cell and block that it places taken
# from their own GDS files. Run by klayout -zz -r with def_file, out_file, lef_files, gds_files,
# map_file and design given by -rd.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.produce_labels = True
config.produce_pins = True

# Via cells carry the design's name, so that a block's vias keep their own layout in the top.
config.via_cellname_prefix = design + "_VIA_"

# Cells and blocks are left empty here and filled from their GDS below, never from their LEF.
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# A cell that is already filled keeps its layout, so the kit cells inside a block's GDS do not
# add a second copy of themselves.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name in gds_files.split():
    layout.read(name, merge)

missing = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
if missing:
    raise RuntimeError("no GDS for %d cells: %s" % (len(missing), " ".join(missing[:10])))
# cells of the libraries that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(out_file)
print("stream: %s, top cell %s, %d cells" % (out_file, top.name, sum(1 for cell in layout.each_cell())))
