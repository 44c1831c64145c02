# ==============================================================
# merge_top_gds.py  Routed top DEF with cell and block GDS
# ==============================================================

import argparse
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="standard cell GDS")
    parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # ----------------------------------------------------------
    # Layout from the DEF
    # ----------------------------------------------------------

    # LEFs are given by full path, because the technology file names them
    # relative to the DEF's folder and a DEF read from elsewhere would lose
    # its vias. Every cell stays empty until its GDS is read.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge_top_gds: no cell {arguments.top} in {arguments.def_file}")

    # The reader places an empty cell at the DEF location itself, which is
    # right only for R0. A mirrored or rotated block lands off its site once
    # filled, so each block instance is moved back after the merge.
    block_names = set()
    for gds in arguments.block:
        library = db.Layout()
        library.read(gds)
        block_names.update(cell.name for cell in library.top_cells())
    sites = {}
    for instance in top.each_inst():
        if instance.cell.name in block_names:
            sites[instance.cell.name + str(instance.trans)] = instance.trans.disp

    # ----------------------------------------------------------
    # Standard cells
    # ----------------------------------------------------------

    used = {layout.cell(index).name for index in top.each_child_cell()}
    for gds in arguments.gds:
        library = db.Layout()
        library.read(gds)
        if library.dbu != layout.dbu:
            sys.exit(f"merge_top_gds: {gds} has a database unit of {library.dbu}, the DEF {layout.dbu}")
        for cell in library.each_cell():
            if cell.name not in used:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)

    # ----------------------------------------------------------
    # Hardened blocks
    # ----------------------------------------------------------

    # A block's GDS holds the same standard cells. Reading it over the
    # layout replaces cells of equal name instead of adding renamed copies.
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in arguments.block:
        layout.read(gds, block_options)

    for instance in list(top.each_inst()):
        key = instance.cell.name + str(instance.trans)
        if key not in sites:
            continue
        offset = sites[key] - instance.bbox().p1
        instance.transform(db.Trans(offset))

    # ----------------------------------------------------------
    # Checks
    # ----------------------------------------------------------

    names = [cell.name for cell in layout.each_cell()]
    copies = [name for name in names if "$" in name]
    if copies:
        sys.exit(f"merge_top_gds: {len(copies)} cells were copied under a new name, first {copies[0]}")
    empty = sorted(name for name in names if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"merge_top_gds: {len(empty)} cells have no layout, first {empty[0]}")
    if [cell.name for cell in layout.top_cells()] != [arguments.top]:
        sys.exit(f"merge_top_gds: top cells {[cell.name for cell in layout.top_cells()]}")

    for instance in top.each_inst():
        if instance.cell.name in block_names and instance.bbox().p1 not in sites.values():
            sys.exit(f"merge_top_gds: a {instance.cell.name} instance is off its DEF site")

    # No dates in the stream, so that a rebuild gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"merge_top_gds: {arguments.out}, {len(names)} cells, {len(sites)} blocks")


if __name__ == "__main__":
    main()
