#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds.py : merge the routed DEF with the cell layouts
# ------------------------------------------------------------------------------
"""Streams the routed DEF through KLayout with the kit's layer map, and puts
the layouts of the standard cells and the SRAM in place of their LEF views.

usage: gds.py DEF GDS
"""

import os
import sys

import klayout.db as db


def read_routed(def_path):
    technology = db.Technology()
    technology.load(os.environ["KLAYOUT_TECH"])
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEFs relative to the DEF's folder, which
    # loses the vias of a DEF read from elsewhere, so they are given in full.
    config.map_file = os.path.join(os.path.dirname(os.environ["KLAYOUT_TECH"]), "sg13g2.map")
    config.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], os.environ["SRAM_LEF"]]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def merge_cells(layout, gds_paths):
    """Replaces each LEF view by the cell of the same name in the GDS files."""
    top = layout.top_cell()
    wanted = {cell.name: cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
    found = set()
    for path in gds_paths:
        library = db.Layout()
        library.read(path)
        for source in library.each_cell():
            target = wanted.get(source.name)
            if target is None or source.name in found:
                continue
            target.clear()
            target.copy_tree(source)
            found.add(source.name)
    # Cells that the kit's GDS does not hold (VIA cells of the DEF) keep their shapes
    missing = sorted(name for name, cell in wanted.items()
                     if name not in found and not name.startswith("VIA") and cell.is_empty())
    return found, missing


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_path, gds_path = sys.argv[1:]
    layout = read_routed(def_path)
    found, missing = merge_cells(layout, os.environ["CELL_GDS"].split())
    if missing:
        sys.exit(f"gds: no layout for {', '.join(missing)}")
    layout.write(gds_path)
    print(f"gds: {gds_path}, top cell {layout.top_cell().name}, {len(found)} cell layouts merged")


if __name__ == "__main__":
    main()
