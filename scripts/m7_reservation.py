#!/usr/bin/env python3
"""Counts the free M7 tracks in the cluster's reserved bands, which no cluster metal may enter."""

import argparse
import re
import sys
from pathlib import Path

from layout_files import Def, Lef


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--share", type=float, default=1.0 / 3.0, help="part of the tracks that must be free, in bands")
    parser.add_argument("--spread", type=float, default=1.25, help="largest over smallest distance between band centres")
    parser.add_argument("--routed", action="store_true", help="the DEF must hold signal routing")
    parser.add_argument("--plan", help="the floorplan's Tcl, whose cluster_m7_bands gives the bands")
    args = parser.parse_args()

    try:
        wiring = [f"M{number}" for number in range(1, 10)]
        near = wiring[max(0, wiring.index(args.layer) - 1):wiring.index(args.layer) + 2]
        layout = Def(args.def_file, Lef(args.lef), wiring=near)
    except (FileNotFoundError, KeyError, ValueError) as error:
        print(f"m7_reservation: {error}")
        return 1
    layer = layout.lef.layers.get(args.layer)
    tracks = layout.tracks.get((args.layer, "X"))
    if layer is None or not tracks:
        print(f"m7_reservation: no vertical {args.layer} tracks in the DEF")
        return 1
    if args.routed and layout.routed_nets == 0:
        print("m7_reservation: the DEF holds no signal routing")
        return 1

    # A chip wire of the layer's width on a track needs its spacing to any
    # cluster shape, so a shape closer than that to the track's centre takes it.
    keep_out = layer["width"] / 2 + layer["spacing"]
    shapes = [box for shape_layer, box in layout.routing["special"] + layout.routing["signal"] + layout.fills
              if shape_layer == args.layer]
    shapes += [box for pin in layout.pins.values() for shape_layer, box in pin["shapes"] if shape_layer == args.layer]
    shapes += [box for _, box in layout.instance_shapes(args.layer)]
    print(f"{args.layer}: {len(tracks)} tracks, {len(shapes)} shapes of the cluster, "
          f"{layout.routed_nets} nets with routing")

    taken = set()
    spans = sorted((box[0] - keep_out, box[2] + keep_out) for box in shapes)
    position = 0
    for low, high in spans:
        while position < len(tracks) and tracks[position] <= low:
            position += 1
        index = position
        while index < len(tracks) and tracks[index] < high:
            taken.add(index)
            index += 1
    print(f"{args.layer}: {len(tracks) - len(taken)} tracks free over the whole height")

    # The bands are the floorplan's, or else the layer's routing blockages
    # over the die's full height. The final DEF may have dropped the blockages.
    failures = []
    declared = sorted(box for kind, box in layout.blockages
                      if kind == args.layer and box[1] <= layout.die[1] + 0.001 and box[3] >= layout.die[3] - 0.001)
    print(f"{args.layer}: {len(declared)} blockages over the full height in the DEF")
    bands = declared
    if args.plan:
        planned = re.search(r"^set cluster_m7_bands \{(.*)\}$", Path(args.plan).read_text(), re.M) \
            if Path(args.plan).exists() else None
        if planned is None:
            print(f"m7_reservation: no cluster_m7_bands in {args.plan}")
            return 1
        bands = [(float(low), layout.die[1], float(high), layout.die[3])
                 for low, high in re.findall(r"\{(\S+) (\S+)\}", planned.group(1))]
    reserved = 0
    for number, box in enumerate(bands):
        inside = [index for index, x in enumerate(tracks) if box[0] <= x <= box[2]]
        used = [index for index in inside if index in taken]
        reserved += len(inside) - len(used)
        print(f"band {number}: {box[0]:.3f} to {box[2]:.3f} um, {len(inside)} tracks, {len(used)} taken")
        if used:
            failures.append(f"band {number} has cluster metal on {len(used)} tracks, the first at {tracks[used[0]]:.3f} um")
    print(f"{args.layer}: {reserved} free tracks in {len(bands)} bands, "
          f"{100.0 * reserved / len(tracks):.1f} % of {len(tracks)}")

    if reserved < args.share * len(tracks):
        failures.append(f"{reserved} free tracks in bands, under {args.share:.3f} of {len(tracks)}")
    if len(bands) >= 2:
        centres = [(box[0] + box[2]) / 2 for box in bands]
        distances = [second - first for first, second in zip(centres, centres[1:])]
        edges = [centres[0] - layout.die[0], layout.die[2] - centres[-1]]
        print(f"band centres {min(distances):.3f} to {max(distances):.3f} um apart, "
              f"{edges[0]:.3f} and {edges[1]:.3f} um from the west and east edges")
        if max(distances) > args.spread * min(distances):
            failures.append(f"bands are not spread evenly: centres {min(distances):.3f} to {max(distances):.3f} um apart")
        if max(edges) > max(distances):
            failures.append(f"the outer bands lie {edges[0]:.3f} and {edges[1]:.3f} um from the edges, "
                            f"farther than the bands' spacing")
    else:
        failures.append(f"{len(bands)} bands of {args.layer} blockage over the full height, so none spread across the die")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("m7_reservation: fails")
        return 1
    print("m7_reservation: passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
