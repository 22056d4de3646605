# Run by KLayout in batch mode: klayout -zz -rd stream=LIST -rd def_file=DEF -rd gds=OUT -r flow/gds.py
import sys

import pya


def fail(message):
    # KLayout ends with status 0 on sys.exit(text), so the message and the status go apart.
    sys.stderr.write(f"GDS: {message}\n")
    sys.exit(1)


inputs = {"tech": [], "lef": [], "gds": [], "black_box": []}
with open(stream) as handle:  # noqa: F821 (set by -rd)
    for line in handle:
        kind, value = line.split(None, 1)
        if kind not in inputs:
            fail(f"{stream}: unknown entry {kind}")  # noqa: F821
        inputs[kind].append(value.strip())

# LEF AND DEF OPTIONS

technology = pya.Technology()
technology.load(inputs["tech"][0])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = inputs["lef"]
lefdef.read_lef_with_def = False

# Every standard cell comes from its GDS and stays a cell of its own, placed as an instance. A macro without a
# layout stays an empty cell, which sign-off takes as a black box.
cell_libraries = []
for path in inputs["gds"]:
    library = pya.Layout()
    library.read(path)
    cell_libraries.append(library)
lefdef.macro_layouts = cell_libraries
lefdef.macro_resolution_mode = 0
options.lefdef_config = lefdef

# READ AND CHECK

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821 (set by -rd)
top = layout.top_cells()
if len(top) != 1:
    fail(f"the DEF gave {len(top)} top cells")
top = top[0]

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
missing = [name for name in empty if name not in inputs["black_box"]]
if missing:
    fail(f"cells without a layout: {' '.join(missing[:20])}")
if top.is_empty():
    fail("the top cell is empty")

# WRITE

layout.write(gds)  # noqa: F821 (set by -rd)
print(f"GDS: top cell {top.name}, {layout.cells()} cells, black boxes {' '.join(empty) or 'none'}")
