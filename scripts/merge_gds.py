# GDS of a routed DEF: the platform's layer map, with the cells' own layouts kept as instances.
# klayout -zz -r scripts/merge_gds.py -rd design=DEF -rd lyt=LYT -rd lefs=LEF,.. -rd cells=GDS,.. -rd out=GDS [-rd empty=REGEXP]
import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)  # noqa: F821
options = technology.load_layout_options
config = options.lefdef_config

# The reader takes relative paths from the DEF's folder, so every file is named in full.
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in lefs.split(",") if path]  # noqa: F821
config.macro_layout_files = [os.path.abspath(path) for path in cells.split(",") if path]  # noqa: F821
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design, options)  # noqa: F821
top = layout.top_cell()

# A cell without a layout is allowed only where the platform ships none (the SRAM, a black box for sign-off).
allowed = re.compile(empty) if "empty" in globals() and empty else None  # noqa: F821
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_instances() == 0:
        if allowed and allowed.fullmatch(cell.name):
            print(f"no layout for {cell.name}, kept as an empty cell")
        else:
            missing.append(cell.name)
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(out)  # noqa: F821
print(f"wrote {out}: top cell {top.name}, {top.child_instances()} instances")  # noqa: F821
