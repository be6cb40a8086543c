# GDS merge

import os
import sys

import klayout.db as db


def main():
    arguments = dict(argument.split("=", 1) for argument in sys.argv[1:])
    platform_dir = os.path.join(arguments["flow_home"], "platforms", "asap7")
    design = arguments["design"]
    # The reader takes relative paths from the DEF's folder, so make them whole
    lefs = [os.path.abspath(path) for path in arguments["lefs"].split()]
    cell_layouts = [os.path.abspath(path) for path in arguments["gds"].split()]
    block_layouts = [os.path.abspath(path) for path in arguments.get("blocks", "").split()]

    # Take the platform's layer map and reader settings, with the LEF
    # files given in full, since the technology names them relative to a
    # folder of the stock flow
    technology = db.Technology()
    technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = lefs

    # Place every cell as an instance of its own layout. A macro that has
    # no layout, such as the SRAM model, stays an empty cell.
    config.macro_resolution_mode = 2
    config.macro_layout_files = cell_layouts
    options.lefdef_config = config

    print(f"reading {arguments['def']}")
    layout = db.Layout()
    layout.read(arguments["def"], options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"the DEF holds no cell {design}")

    # Fill each hardened block from its own GDS. Its standard cells replace
    # the same cells read above, so that each is held once.
    for path in block_layouts:
        print(f"reading {path}")
        block_options = db.LoadLayoutOptions()
        block_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
        layout.read(path, block_options)

    # Report the cells that came with no layout
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
    print(f"cells without layout: {' '.join(empty) if empty else 'none'}")
    unexpected = [name for name in empty if not any(name.startswith(prefix) for prefix in arguments.get("empty", "").split())]
    if unexpected:
        sys.exit(f"cells without layout that are not allowed so: {' '.join(unexpected)}")

    # Write no time stamps, so that a layout streamed again is the same
    # file, which sign-off matches by its digest between the levels
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(arguments["out"], save_options)
    print(f"wrote {arguments['out']}: {layout.cells()} cells, top {design}")


main()
