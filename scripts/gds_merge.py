"""Stream a routed DEF to GDS, with the cells' own layouts merged in.

Run in KLayout's Python: klayout -zz -r scripts/gds_merge.py -rd tech=LYT -rd def=DEF
-rd top=NAME -rd lefs="TECH.lef CELL.lef ..." -rd cells="A.gds B.gds" -rd out=OUT.gds
[-rd allow_empty=REGEX]. Exits 1 when a cell has no layout and allow_empty does not name it.
"""

import os
import re
import sys

import pya


def main():
    tech = pya.Technology()
    tech.load(tech_file_path())
    options = tech.load_layout_options
    # LEF paths are given whole, so the DEF may stand in any folder
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]  # noqa: F821
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file(), options)
    top_cell = layout.cell(top)  # noqa: F821
    if top_cell is None:
        print(f"Error: no cell {top} in the DEF")  # noqa: F821
        return 1

    # Cells from LEF come as outlines: empty them, keep the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cells.split():  # noqa: F821
        layout.read(path)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top)  # noqa: F821
    merged_top.copy_tree(top_cell)

    allowed = re.compile(globals().get("allow_empty", "") or "^$")
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and cell.name != top:  # noqa: F821
            if allowed.match(cell.name):
                print(f"Note: {cell.name} has no layout and stays empty")
            else:
                print(f"Error: {cell.name} has no layout")
                errors += 1
        if cell.name != top and cell.parent_cells() == 0:  # noqa: F821
            print(f"Error: orphan cell {cell.name}")
            errors += 1
    if errors:
        return 1

    merged.write(out)  # noqa: F821
    print(f"wrote {out}: {sum(1 for _ in merged.each_cell())} cells")  # noqa: F821
    return 0


def tech_file_path():
    return tech  # noqa: F821


def def_file():
    return globals()["def"]


sys.exit(main())
