# ==============================================================
# merge_gds.py  Routed DEF and cell GDS into one stream
# ==============================================================

import argparse
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="cell names that may stay without layout")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # ----------------------------------------------------------
    # Layout from the DEF
    # ----------------------------------------------------------

    # The technology file names its LEF relative to the folder of the DEF.
    # The LEFs are given here by full path instead, because a DEF read
    # from another folder would otherwise lose every via with only a
    # warning. Cells stay empty until their GDS is read.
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
        sys.exit(f"merge_gds: no cell {arguments.top} in {arguments.def_file}")

    # ----------------------------------------------------------
    # Cell layouts
    # ----------------------------------------------------------

    used = {layout.cell(index).name for index in top.each_child_cell()}
    for gds in arguments.gds:
        library = db.Layout()
        library.read(gds)
        for cell in library.each_cell():
            if cell.name not in used:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)

    # ----------------------------------------------------------
    # Checks
    # ----------------------------------------------------------

    empty = sorted(name for name in used
                   if layout.cell(name).is_empty() and name not in arguments.allow_empty)
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout, first {empty[0]}")

    # Every routing via layer of the DEF must have shapes under the top cell
    for via in ("V1", "V2", "V3", "V4", "V5"):
        index = layout.find_layer(technology_layer(technology, via))
        if index is None or top.begin_shapes_rec(index).at_end():
            sys.exit(f"merge_gds: no {via} shapes in {arguments.top}, the DEF's vias were lost")

    # No dates in the stream, so that a rebuild gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"merge_gds: {arguments.out}, {len(used)} cells")


def technology_layer(technology, name):
    """GDS layer and datatype of a LEF layer, from the technology's map."""
    options = technology.load_layout_options
    config = options.lefdef_config
    mapping = config.layer_map
    for entry in mapping.to_string().splitlines():
        source, _, target = entry.partition(":")
        if source.strip().strip("'") == name:
            layer, _, datatype = target.strip().strip("'").partition("/")
            return db.LayerInfo(int(layer), int(datatype))
    sys.exit(f"merge_gds: {name} is not in the technology's layer map")


if __name__ == "__main__":
    main()
