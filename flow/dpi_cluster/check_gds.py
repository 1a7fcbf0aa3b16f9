#!/usr/bin/env python3
"""Check that the merged cluster layout holds the engines' and cells' layouts,
that each library cell in it holds the library's shapes once, and that the M7
bands reserved for chip buses hold no metal."""

import argparse
import re
import sys

import klayout.db as db


M7 = (70, 0)
V6 = (65, 0)
V7 = (75, 0)


def bands(floorplan):
    text = open(floorplan).read()
    found = re.search(r'set cluster_m7_bands \{(.*)\}', text)
    return [tuple(float(value) for value in band.split()) for band in re.findall(r'\{([^{}]*)\}', found.group(1))]


def shape_count(cell, layout):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('gds')
    parser.add_argument('--top', default='dpi_cluster')
    parser.add_argument('--engine', default='dpi_engine')
    parser.add_argument('--engines', type=int, default=4)
    parser.add_argument('--empty', default='fakeram7_',
                        help='prefix of the cells that the kit ships without a layout')
    parser.add_argument('--floorplan', help='floorplan.tcl, whose M7 bands must stay empty')
    parser.add_argument('--libraries', nargs='*', default=[],
                        help='GDS files of the cells, whose shapes each cell must hold exactly once')
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    failures = []
    lines = []

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f'{args.gds}: no top cell {args.top}')
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f'top cells {tops}, not {args.top} alone')

    # instances of each cell below the top, and the cells with nothing in them
    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() or (shape_count(cell, layout) == 0 and cell.child_cells() == 0))

    engine = layout.cell(args.engine)
    if engine is None:
        failures.append(f'no cell {args.engine}')
    else:
        engine_shapes = shape_count(engine, layout)
        engine_children = engine.child_cells()
        lines.append(f'{args.engine}: {counts.get(args.engine, 0)} instances, {engine_shapes} shapes, '
                     f'{engine_children} child cells')
        if counts.get(args.engine, 0) != args.engines:
            failures.append(f'{args.engine} placed {counts.get(args.engine, 0)} times, not {args.engines}')
        if engine_shapes == 0 or engine_children == 0:
            failures.append(f'{args.engine} has no layout of its own')

    allowed = [name for name in empty if name.startswith(args.empty)]
    missing = [name for name in empty if not name.startswith(args.empty)]
    lines.append(f'{args.top}: {len(counts)} cells placed, {sum(counts.values())} instances, '
                 f'{shape_count(top, layout)} shapes of its own')
    lines.append(f'empty cells, which the kit ships without a layout: {" ".join(allowed) or "none"}')
    if missing:
        failures.append(f'empty cells: {" ".join(missing)}')

    # each library cell as the library draws it: a merge that adds a block's
    # copy of a cell to the library's doubles its shapes
    checked = 0
    for path in args.libraries:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            merged = layout.cell(cell.name)
            if merged is None:
                continue
            checked += 1
            expected = shape_count(cell, library)
            found = shape_count(merged, layout)
            if found != expected:
                failures.append(f'{cell.name}: {found} shapes, the library has {expected}')
    if args.libraries:
        lines.append(f'library cells checked against their libraries: {checked}')
        if checked == 0:
            failures.append('no library cell found in the layout')

    # M7 and the vias that land on it, flattened, against each band
    if args.floorplan:
        box = top.bbox()
        metal = db.Region()
        for layer, datatype in (M7, V6, V7):
            index = layout.find_layer(layer, datatype)
            if index is not None:
                metal += db.Region(top.begin_shapes_rec(index))
        metal.merge()
        area = 0.0
        for low, high in bands(args.floorplan):
            band = db.Region(db.Box(round(low / layout.dbu), box.bottom, round(high / layout.dbu), box.top))
            area += (metal & band).area() * layout.dbu ** 2
        lines.append(f'M7 bands: {len(bands(args.floorplan))}, metal on M7, V6 and V7 inside them {area:.3f} um2, '
                     f'M7 and its vias elsewhere {metal.area() * layout.dbu ** 2:.1f} um2')
        if area > 0:
            failures.append(f'{area:.3f} um2 of metal in the M7 bands')

    print('\n'.join(lines))
    for failure in failures:
        print(f'FAIL {failure}')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
