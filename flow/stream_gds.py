# GDS stream of the routed block

import os
import sys

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
macros = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

# Stop with an exit code of 1, since KLayout exits with 0 on a message alone
def fail(message):
    print(f"stream: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# Paths come from the command line as -rd def=FILE -rd gds=FILE -rd top=NAME
def_file = os.path.abspath(def_file)  # noqa: F821 (set by -rd)
gds_file = os.path.abspath(gds_file)  # noqa: F821
top_name = top  # noqa: F821

# Read the DEF with absolute LEF paths and the kit's layer map, so that pins land on the pin datatype with
# their labels beside them
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.lef_files = [os.path.join(cells, "lef", "sg13g2_tech.lef"), os.path.join(cells, "lef", "sg13g2_stdcell.lef")] + \
    [os.path.join(srams, "lef", name + ".lef") for name in macros]
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_pins = True
config.produce_labels = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_via_geometry = True

print(f"stream: reading {def_file}", flush=True)
layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top_name)
if top_cell is None:
    fail(f"the DEF has no cell {top_name}")

# Replace the abstracts of the cells and SRAMs by the kit's layouts
for path in [os.path.join(cells, "gds", "sg13g2_stdcell.gds")] + [os.path.join(srams, "gds", name + ".gds") for name in macros]:
    if not os.path.isfile(path):
        fail(f"missing {path}")
    print(f"stream: reading {path}", flush=True)
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    layout.read(path, merge)

# Every cell that the top places must have a layout. Some leaf cells inside the kit's SRAMs are empty there too.
empty = sorted({instance.cell.name for instance in top_cell.each_inst() if instance.cell.is_empty()})
if empty:
    fail(f"{len(empty)} cells have no layout, first {empty[0]}")

# Keep only the top and what it places
for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != top_name]:
    layout.delete_cell_rec(index)

# Write without time stamps, so that the same layout always gives the same file
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"stream: wrote {gds_file} with {len(list(top_cell.called_cells()))} cells under {top_name}", flush=True)
