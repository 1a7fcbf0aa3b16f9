#!/usr/bin/env python3
"""Checks that a hand-off LEF of the cluster leaves its M7 bands open: no pin
or obstruction shape on the layer enters a band that the floorplan reserves."""

import argparse
import re
import sys


def bands(floorplan):
    found = re.search(r'set cluster_m7_bands \{(.*)\}', open(floorplan).read())
    if not found:
        raise SystemExit(f'{floorplan}: no cluster_m7_bands')
    return [tuple(float(value) for value in band.split()) for band in re.findall(r'\{([^{}]*)\}', found.group(1))]


def shapes(lef, macro, layer):
    text = open(lef).read()
    body = re.search(rf'^MACRO\s+{re.escape(macro)}\b(.*?)^END\s+{re.escape(macro)}\b', text, re.S | re.M)
    if not body:
        raise SystemExit(f'{lef}: no MACRO {macro}')
    found = []
    current = None
    for line in body.group(1).splitlines():
        words = line.replace(';', ' ').split()
        if not words:
            continue
        if words[0] == 'LAYER':
            current = words[1]
        elif words[0] in ('PIN', 'OBS', 'END', 'PORT'):
            current = None if words[0] != 'PORT' else current
        elif words[0] == 'RECT' and current == layer:
            numbers = [float(value) for value in words[1:] if re.match(r'^-?[0-9.]+$', value)]
            if len(numbers) != 4:
                raise SystemExit(f'{lef}: unread RECT line: {line.strip()}')
            found.append(numbers)
        elif words[0] == 'POLYGON' and current == layer:
            raise SystemExit(f'{lef}: a POLYGON on {layer}, which this check does not read')
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('lef')
    parser.add_argument('--plan', required=True, help="the floorplan's Tcl with cluster_m7_bands")
    parser.add_argument('--macro', default='dpi_cluster')
    parser.add_argument('--layer', default='M7')
    args = parser.parse_args()

    reserved = bands(args.plan)
    rects = shapes(args.lef, args.macro, args.layer)
    if not rects:
        print(f'lef_bands: no {args.layer} shape in {args.macro}, which has its straps there')
        return 1
    inside = [(rect, band) for rect in rects for band in reserved if rect[0] < band[1] and rect[2] > band[0]]
    print(f'{args.macro}: {len(rects)} shapes on {args.layer}, {len(reserved)} bands, {len(inside)} shapes in a band')
    for rect, band in inside[:10]:
        print(f'  {rect} enters the band {band[0]:.3f} to {band[1]:.3f}')
    return 1 if inside else 0


if __name__ == '__main__':
    sys.exit(main())
