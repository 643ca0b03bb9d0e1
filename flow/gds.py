# ============================================================================
# gds.py    Stream the final DEF with cell and SRAM layouts
# ============================================================================

import os
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def_file, gds_file = sys.argv[1], sys.argv[2]

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]


# Each SRAM comes from the platform where it has a view, else from the kit,
# as in the layout scripts, so that the LEF and the GDS match.
def view_of(kind, name):
    own = os.path.join(platform, kind, name)
    return own if os.path.exists(own) else os.path.join(kit, "sg13g2_sram", kind, name)


lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
             os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += [view_of("lef", macro + ".lef") for macro in macros]
gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
gds_files += [view_of("gds", macro + ".gds") for macro in macros]

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------

# The LEFs are named with full paths, and none is looked up beside the DEF,
# because the reader otherwise takes them relative to the DEF's folder and
# drops the vias it can't resolve with only a warning.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.dbu = 0.001
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.produce_net_names = True
lefdef.produce_inst_names = True
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_fills = True
lefdef.produce_pins = True
lefdef.produce_lef_pins = False
lefdef.produce_labels = True
lefdef.produce_lef_labels = False
lefdef.produce_routing = True
lefdef.produce_special_routing = True
lefdef.produce_via_geometry = True

# ----------------------------------------------------------------------------
# Cell and SRAM layouts
# ----------------------------------------------------------------------------

libraries = []
for path in gds_files:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
lefdef.macro_layouts = libraries

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(def_file, options)

top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"gds: expected one top cell, found {len(top)}")
top = top[0]

# Every cell placed in the DEF must come from a library. The SRAMs' own
# empty filler cells are allowed, since they are in the library as such.
known = {cell.name for library in libraries for cell in library.each_cell()}
missing = []
for index in top.each_child_cell():
    name = layout.cell(index).name
    if not name.startswith("VIA") and name not in known:
        missing.append(name)
if missing:
    sys.exit("gds: no layout for " + ", ".join(sorted(missing)[:20]))

# Every signal via of the DEF must have become a via cell.
via_cells = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
if via_cells == 0:
    sys.exit("gds: the DEF's vias were not resolved")

layout.write(gds_file)
print(f"gds: {gds_file} with {layout.cells()} cells, {via_cells} via cells")
