"""Merge a routed DEF with the cell layouts into one GDS (KLayout)."""

import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, gds_file = sys.argv[1], sys.argv[2]
top_name = os.environ["DESIGN_TOP"]

# The platform's technology gives the layer map. Its LEF paths are relative to the DEF's
# folder, so the LEFs and layouts are named here in full to keep the vias and the macros.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + os.environ.get("MACRO_LEFS", "").split()
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.abspath(path) for path in os.environ["CELL_GDS"].split()]

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: the DEF has no cell {top_name}")

# Masters with no layout of their own (a macro model with no GDS) must be named in GDS_ALLOW_EMPTY.
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY") or "$^")
missing = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not allowed.fullmatch(cell.name))
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {missing[:5]}")

# No time stamps, so that an unchanged layout gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: {gds_file}, {layout.cells() - 1} masters")
