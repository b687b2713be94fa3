import argparse
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS, cells kept as instances.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF, in that order")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the kit's cells")
    parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block, whose top cell is its name")
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="macro whose layout is its LEF view alone (black box)")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # LAYER MAP AND READER OPTIONS FROM THE PLATFORM
    # The technology's LEF paths count from the DEF's folder, so the LEF files
    # are given here in full and nothing else is read beside the DEF.
    technology = db.Technology()
    technology.load(os.path.abspath(arguments.tech))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in arguments.gds]

    layout = db.Layout()
    layout.read(os.path.abspath(arguments.def_file), options)
    top = layout.top_cell()

    # VIAS UNDER THE DESIGN'S OWN NAME
    # The DEF reader names a via cell after the DEF's via, and the grid
    # generator gives equal names to vias of different enclosures at different
    # levels (VIA_VIA45_1_2_58_58 at the slice and at the top). Merged into a
    # top, a block's via would then take the top's shapes. Each level's vias
    # therefore carry its name.
    for index in list(top.called_cells()):
        cell = layout.cell(index)
        if cell.name.startswith("VIA_"):
            cell.name = f"{top.name}_{cell.name}"

    # HARDENED BLOCKS
    # A block's GDS holds the kit's cells and vias too. Read as macro layouts
    # they would come in twice under new names, so the block is read on its
    # own: cells that the layout already has are kept, and the block's cell
    # then takes the place of its LEF view.
    for path in arguments.block:
        block_layout = db.Layout()
        block_layout.read(os.path.abspath(path))
        for block_top in block_layout.top_cells():
            view = layout.cell(block_top.name)
            if view is None:
                continue
            view.name = block_top.name + "__lef_view"
            block_options = db.LoadLayoutOptions()
            block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
            layout.read(os.path.abspath(path), block_options)
            block_index = layout.cell(block_top.name).cell_index()
            for parent in list(view.each_parent_inst()):
                placement = parent.child_inst()
                array = placement.cell_inst.dup()
                array.cell_index = block_index
                layout.cell(parent.parent_cell_index()).replace(placement, array, placement.prop_id)
            layout.delete_cell(view.cell_index())

    # EVERY CELL HAS ITS LAYOUT
    # Vias are drawn from the DEF. A placed cell that no GDS holds is left
    # empty, which is allowed for the listed black boxes alone, and a cell
    # renamed on a clash of two layouts would no longer match its library.
    given = set()
    for path in arguments.gds + arguments.block:
        library = db.Layout()
        library.read(os.path.abspath(path))
        given.update(cell.name for cell in library.each_cell())
    placed = {layout.cell(index).name for index in top.called_cells()}
    masters = {name for name in placed if not name.startswith(f"{top.name}_VIA_")}
    missing = sorted(masters - given - set(arguments.allow_empty))
    renamed = sorted(name for name in placed if "$" in name)
    for problem, names in (("without a layout", missing), ("renamed on a clash", renamed)):
        if names:
            print(f"stream_gds: cells {problem}: {' '.join(names[:20])}", file=sys.stderr)
            return 1

    # No time stamps, so that one layout always streams to the same bytes.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(os.path.abspath(arguments.out), save_options)
    print(f"stream_gds: {top.name} with {len(placed)} cells written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
