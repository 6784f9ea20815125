# ============================================================================
# gds_merge.py : routed DEF and kit cell layouts into one GDS
# ============================================================================
# Run by KLayout in batch mode with -rd design, lyt, lefs, gds, empty and
# out. lefs and gds are lists separated by spaces, and empty is a pattern of
# the cells that may stay without a layout (macros with no GDS in the kit).

import re
import sys

import pya

lef_files = lefs.split()
gds_files = gds.split()
empty_allowed = re.compile(empty)

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------
# The technology's own LEF list counts from the DEF's folder, and a DEF read
# from elsewhere then loses its vias with no more than a warning. Every LEF
# is given here by its full path instead.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# Placement blockages and regions would land on an unmapped layer of their
# own, which the kit may use for something else.
config.produce_placement_blockages = False
config.produce_regions = False

# Cells come from the kit's GDS, never from their LEF abstracts.
config.macro_resolution_mode = 2
config.macro_layout_files = gds_files
options.lefdef_config = config

layout = pya.Layout()
layout.read(design, options)

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("gds_merge: expected one top cell, found %s" % [cell.name for cell in tops])
top = tops[0]

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        if not empty_allowed.fullmatch(cell.name):
            missing.append(cell.name)
if missing:
    sys.exit("gds_merge: no layout for %s" % ", ".join(sorted(missing)))

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------
# A DEF read without the LEF's via definitions still gives its wires, so a
# layout with wires and no cuts on a routing layer pair is refused.
for name in ["V1", "V2", "V3", "V4", "V5"]:
    found = False
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            found = not top.begin_shapes_rec(index).at_end()
    if not found:
        sys.exit("gds_merge: no cuts on %s" % name)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
# Without time stamps the same layout always gives the same file, which
# sign-off pairs with its run by checksum.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_all_layers()
save.clear_cells()
save.add_cell(top.cell_index())
layout.write(out, save)
print("gds_merge: wrote %s, top cell %s, %d cell layouts" % (out, top.name, len(top.called_cells())))
