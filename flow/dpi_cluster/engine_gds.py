#!/usr/bin/env python3
"""Write the engine's GDS for the cluster's merge: every cell that the libraries
of the merge also hold (standard cells and the SRAMs that the cluster uses too)
is left empty, so that the merge takes the library's layout for it once. A
merge of the engine's own GDS adds its copy of each cell to the library's, and
doubles every shape."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('engine_gds')
    parser.add_argument('output')
    parser.add_argument('--top', default='dpi_engine')
    parser.add_argument('--libraries', nargs='+', required=True, help='GDS files that the merge reads as well')
    args = parser.parse_args()

    names = set()
    for path in args.libraries:
        library = db.Layout()
        library.read(path)
        names.update(cell.name for cell in library.each_cell())

    layout = db.Layout()
    layout.read(args.engine_gds)
    top = layout.cell(args.top)
    if top is None or [cell.name for cell in layout.top_cells()] != [args.top]:
        sys.exit(f'{args.engine_gds}: top cells {[cell.name for cell in layout.top_cells()]}, not {args.top} alone')
    if args.top in names:
        sys.exit(f'{args.top} is also a cell of the libraries')

    emptied = 0
    kept = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in names:
            cell.clear()
            emptied += 1
        else:
            kept.append(cell.name)
    layout.write(args.output)
    print(f'{args.top}: {emptied} cells left to the libraries, kept {len(kept)}: {" ".join(sorted(kept)) or "none"}')


if __name__ == '__main__':
    main()
