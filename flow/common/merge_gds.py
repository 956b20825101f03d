# ===========================================================================
# merge_gds.py : final DEF to GDS with the cell layouts
# ===========================================================================

import fnmatch
import os
import sys

import klayout.db as db

technology = db.Technology()
technology.load(os.environ["LAYER_TECH"])

options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + os.environ["MACRO_LEFS"].split()
lefdef.read_lef_with_def = False

# Cells with a FOREIGN layout are taken from the kit's GDS
lefdef.macro_resolution_mode = 0
lefdef.macro_layout_files = os.environ["CELL_GDS"].split()
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(os.environ["INPUT_DEF"], options)

# The platform has no layout of the SRAMs and register files. Their cells stay
# empty, as in the stock flow, so that sign-off takes them as black boxes,
# judged at their pins against the database. Drawing them from their LEF put
# the abstracts' own pin and supply shapes into the GDS, 24 nm apart, which
# breaks M4.S.2 inside every such cell.
empty_patterns = os.environ.get("EMPTY_CELLS", "").split()


def may_stay_empty(name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in empty_patterns)


# A macro that is a level of this design takes that level's own GDS, which
# holds its cells and wires, in place of its LEF outline.
merge_options = db.LoadLayoutOptions()
merge_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in os.environ.get("MACRO_GDS", "").split():
    name = os.path.splitext(os.path.basename(path))[0]
    if layout.cell(name) is None:
        sys.stderr.write("merge_gds: %s is not placed in this layout\n" % name)
        sys.exit(1)
    layout.read(path, merge_options)
    print("merge_gds: %s taken from %s" % (name, path))

# Every placed cell must now have a layout
missing = []
for cell in layout.each_cell():
    if cell.is_empty() and cell.parent_cells() > 0 and not may_stay_empty(cell.name):
        missing.append(cell.name)
if missing:
    sys.stderr.write("merge_gds: no layout for %d cells, first %s\n" % (len(missing), ", ".join(missing[:5])))
    sys.exit(1)

empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.parent_cells() > 0)
print("merge_gds: %d cells left empty as black boxes: %s" % (len(empty), " ".join(empty)))

# Without time stamps the GDS of a rebuild is the same file, so that the
# level above finds the partition's sign-off run for the GDS it merges.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
temporary = os.environ["OUTPUT_GDS"] + ".tmp"
layout.write(temporary, save)
os.replace(temporary, os.environ["OUTPUT_GDS"])
print("merge_gds: %d cells, top %s, written to %s" % (layout.cells(), layout.top_cell().name, os.environ["OUTPUT_GDS"]))
