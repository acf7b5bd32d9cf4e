"""Stream a routed DEF to GDS with the cells' own layout merged in."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layout of the cells")
    parser.add_argument("--black-box", action="append", default=[],
                        help="cell without layout, kept as its LEF pins")
    args = parser.parse_args()

    # LEF paths are given whole, since the technology file counts them from the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Each cell made from its LEF view is replaced by its layout.
    library_options = db.LoadLayoutOptions()
    library_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, library_options)

    missing = []
    for cell in top.each_child_cell():
        cell = layout.cell(cell)
        if not cell.is_empty():
            continue
        if cell.name not in args.black_box:
            missing.append(cell.name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    # Pins of the top cell are drawn on the metal too, so that wires of the level above meet metal.
    pin_datatype = 251
    for info in [layout.get_info(index) for index in layout.layer_indexes()]:
        if info.datatype != pin_datatype:
            continue
        source = layout.layer(info.layer, pin_datatype)
        target = layout.layer(info.layer, 0)
        region = db.Region(top.shapes(source))
        top.shapes(target).insert(region)

    # The libraries' unused cells are left out, so that the file has one top cell.
    save_options = db.SaveLayoutOptions()
    save_options.clear_cells()
    save_options.select_cell(top.cell_index())
    save_options.write_context_info = False
    layout.write(args.output, save_options)

    instances = sum(1 for _ in top.each_inst())
    print(f"gds: {instances} instances, {layout.cells()} cells, top {top.name}")


if __name__ == "__main__":
    main()
