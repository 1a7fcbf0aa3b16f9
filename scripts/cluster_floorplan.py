#!/usr/bin/env python3
"""Holds the cluster's layout to its channels and pin sides."""

import argparse
import fnmatch
import sys

from layout_files import Def, Lef, transform

EDGE_UM = 0.5
SIDES = [("pl_*", "west"), ("hit_*", "east"), ("ring_in_*", "south"), ("ring_out_*", "south"),
         ("scan_*", "south")]


def sides_of(box, outline):
    found = set()
    if abs(box[0] - outline[0]) < EDGE_UM:
        found.add("west")
    if abs(box[2] - outline[2]) < EDGE_UM:
        found.add("east")
    if abs(box[1] - outline[1]) < EDGE_UM:
        found.add("south")
    if abs(box[3] - outline[3]) < EDGE_UM:
        found.add("north")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", default="dpi_engine")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--channel-um", type=float, default=12.0)
    args = parser.parse_args()

    try:
        layout = Def(args.def_file, Lef(args.lef))
    except (FileNotFoundError, KeyError) as error:
        print(f"cluster_floorplan: {error}")
        return 1
    block = layout.lef.macros.get(args.block)
    if block is None:
        print(f"cluster_floorplan: no LEF for {args.block}")
        return 1
    failures = []

    # engines in one row along the north edge, in one orientation
    engines = sorted((name for name, component in layout.components.items() if component["master"] == args.block),
                     key=lambda name: layout.components[name]["place"][0])
    if len(engines) != args.copies:
        failures.append(f"{len(engines)} copies of {args.block}, not {args.copies}")
    boxes = {name: layout.footprint(name) for name in engines}
    for name in engines:
        if "north" not in sides_of(boxes[name], layout.die):
            failures.append(f"{name} is not on the north edge")
    if len({layout.components[name]["orient"] for name in engines}) > 1:
        failures.append("the engines are not placed in one orientation")
    for west, east in zip(engines, engines[1:]):
        gap = boxes[east][0] - boxes[west][2]
        print(f"channel {west} to {east}: {gap:.3f} um")
        if gap > args.channel_um or gap < 0:
            failures.append(f"the channel between {west} and {east} is {gap:.3f} um")

    # a macro beside an engine, level with it
    for name, component in layout.components.items():
        macro = layout.lef.macros.get(component["master"])
        if name in boxes or macro is None or component["place"] is None or not macro["class"] \
                or not macro["class"].startswith("BLOCK"):
            continue
        box = layout.footprint(name)
        for engine in engines:
            other = boxes[engine]
            if box[1] < other[3] and box[3] > other[1]:
                gap = max(box[0] - other[2], other[0] - box[2])
                print(f"channel {engine} to {name}: {gap:.3f} um")
                if gap > args.channel_um:
                    failures.append(f"{name} lies {gap:.3f} um beside {engine}")

    # every signal pin of every engine on the engine's south edge
    for name in engines:
        component = layout.components[name]
        off_edge = []
        signals = 0
        for pin_name, pin in block["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            signals += 1
            for _, shape in pin["shapes"]:
                box = transform(shape, component["place"], component["orient"], block["size"])
                if abs(box[1] - boxes[name][1]) > EDGE_UM:
                    off_edge.append(pin_name)
                    break
        print(f"{name}: {signals - len(off_edge)} of {signals} signal pins on its south edge")
        if off_edge:
            failures.append(f"{name}: {len(off_edge)} pins off its south edge, such as {off_edge[0]}")

    # the cluster's own pins by side
    found = {}
    for pin_name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        sides = set()
        for _, box in pin["shapes"]:
            sides |= sides_of(box, layout.die)
        if not pin["shapes"]:
            failures.append(f"pin {pin_name} is not placed")
            continue
        rule = next((side for pattern, side in SIDES if fnmatch.fnmatchcase(pin_name, pattern)), None)
        group = pin_name.split("[")[0]
        found.setdefault(group, set()).update(sides)
        if rule and sides != {rule}:
            failures.append(f"pin {pin_name} is on the {' and '.join(sorted(sides)) or 'inside'}, not the {rule}")
    for group in sorted(found):
        print(f"pins {group}: {', '.join(sorted(found[group])) or 'off the edges'}")

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        print(f"cluster_floorplan: {len(failures)} failures")
        return 1
    print("cluster_floorplan: passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
