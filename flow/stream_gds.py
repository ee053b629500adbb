"""Stream the routed DEF of burwell_vd to GDS with the layouts of its cells."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with the LEF views
    # Every LEF is named by its full path, because the technology file would
    # look for relative paths beside the DEF, and a missing LEF loses the vias
    # with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

    # Cell layouts
    # Each child of the top cell that a GDS library holds gives its LEF view
    # way to that layout. The other children are the route's vias.
    library_cells = set()
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        library_cells.update(cell.name for cell in library.each_cell())
    children = [layout.cell(index) for index in top.each_child_cell()]
    masters = {cell.name for cell in children if cell.name in library_cells}
    vias = [cell for cell in children if cell.name not in library_cells]
    missing = sorted(cell.name for cell in vias if cell.is_empty())
    if missing:
        sys.exit(f"stream_gds: no layout for {', '.join(missing)}")
    for cell in children:
        if cell.name in masters:
            cell.clear()
    load = db.LoadLayoutOptions()
    load.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, load)
    empty = sorted(name for name in masters if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"stream_gds: empty layout for {', '.join(empty)}")

    # Only the design stays on top; unused library cells go.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Pins
    # The DEF's pins come on the pin datatype only, and the DRC deck counts
    # metal on the drawing datatype, so each pin shape is copied there too.
    copied = 0
    for number in (68, 69, 70, 71, 72):
        pin = layout.find_layer(number, 16)
        if pin is None:
            continue
        drawing = layout.layer(number, 20)
        shapes = top.shapes(pin)
        copied += shapes.size()
        top.shapes(drawing).insert(shapes)

    # Vias
    # A DEF read without its LEF vias gives routing with no cuts, so every
    # cut layer must appear in the via cells, and these must be placed.
    cuts = {}
    for name, number in (("via", (68, 44)), ("via2", (69, 44)), ("via3", (70, 44)), ("via4", (71, 44))):
        index = layout.find_layer(*number)
        cuts[name] = 0 if index is None else sum(cell.shapes(index).size() for cell in vias)
    via_names = {cell.name for cell in vias}
    placed = sum(1 for instance in top.each_inst() if instance.cell.name in via_names)
    if min(cuts.values()) == 0 or placed == 0:
        sys.exit(f"stream_gds: the stream lost vias: cut shapes {cuts}, {placed} placed")

    layout.write(args.out)
    print(f"stream_gds: {args.out}, {len(masters)} masters, {len(vias)} via cells placed {placed} times, "
          f"{copied} pin shapes copied to drawing")


if __name__ == "__main__":
    main()
