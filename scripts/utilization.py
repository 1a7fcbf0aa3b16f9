#!/usr/bin/env python3
"""Utilization and outline of a level from its DEF and LEFs."""

import argparse
import sys

from layout_files import Def, Lef

LEFT_OUT = ("FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--max-pct", type=float, help="highest utilization allowed")
    parser.add_argument("--aspect", type=float, required=True, help="width over height of the die")
    parser.add_argument("--aspect-tolerance-um", type=float, required=True,
                        help="how far the width may lie from the aspect times the height")
    args = parser.parse_args()

    try:
        layout = Def(args.def_file, Lef(args.lef))
    except (FileNotFoundError, KeyError) as error:
        print(f"utilization: {error}")
        return 1
    failures = []

    # outline
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    print(f"{args.level} die {width:.3f} x {height:.3f} um")
    if abs(width - args.aspect * height) > args.aspect_tolerance_um:
        failures.append(f"the die is {width:.3f} x {height:.3f} um, not {args.aspect:g}:1")

    # core: the rows' extent
    if not layout.rows:
        print("utilization: the DEF has no rows")
        return 1
    left = min(row[0] for row in layout.rows)
    right = max(row[2] for row in layout.rows)
    bottom = min(row[1] for row in layout.rows)
    heights = sorted({round(row[1], 4) for row in layout.rows})
    row_height = heights[1] - heights[0] if len(heights) > 1 else 0.0
    top = max(row[1] for row in layout.rows) + row_height
    core_area = (right - left) * (top - bottom)

    # cells, taps and macros over the core; a block outside the rows, such
    # as an engine in the cluster's north half, counts only where it overlaps
    used = 0.0
    cells = 0
    missing = set()
    for name, component in layout.components.items():
        master = component["master"]
        if master.startswith(LEFT_OUT) or component["place"] is None:
            continue
        macro = layout.lef.macros.get(master)
        if macro is None or macro["size"] is None:
            missing.add(master)
            continue
        x1, y1, x2, y2 = layout.footprint(name)
        overlap = max(0.0, min(x2, right) - max(x1, left)) * max(0.0, min(y2, top) - max(y1, bottom))
        if overlap > 0:
            used += overlap
            cells += 1
    if missing:
        print(f"utilization: no LEF for {', '.join(sorted(missing)[:10])}")
        return 1
    share = 100.0 * used / core_area
    print(f"{args.level} core {right - left:.3f} x {top - bottom:.3f} um, {cells} instances, {used:.0f} um2")
    print(f"{args.level} utilization {share:.1f} %")
    if args.max_pct is not None and share > args.max_pct:
        failures.append(f"utilization {share:.1f} % is over {args.max_pct:g} %")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"utilization: {args.level} fails")
        return 1
    print(f"utilization: {args.level} passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
