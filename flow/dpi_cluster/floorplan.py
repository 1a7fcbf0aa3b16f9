#!/usr/bin/env python3
"""Cluster floorplan: outline, macro places, pin spans, M7 bands, straps and sign-off sources."""

import argparse
import math
import os
import re

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M7_PITCH = 0.064
M7_OFFSET = 0.016

# origins on the site grid and the M5 tracks, so that the engines' pins land on the top's tracks
X_STEP = 0.432
# origins on whole rows and the M4 tracks, for the SRAMs' left-edge pins
Y_STEP = 2.16

ENGINES = 4
CHANNEL = 12.0

# room between the payload pins and the flow table for the address path and input register
FLOW_TABLE_X = 24.0
FLOW_TABLE_GAP = 10.0
# the spill store halves face each other across the swap logic
SPILL_GAP = 40.0

PIN_MARGIN = 4.0

# A third of the M7 tracks, in this many bands. With 16 bands 43.2 um apart,
# each engine's middle lies in a free region, 17 to 20 um from the nearest band
# centre; with 12 every engine's middle lay inside a band.
M7_BANDS = 16
# M7 strap pairs (VDD then VSS), at the widest M7 that the kit allows. The
# engine's current enters the cluster's grid over its M6 supply pins, which run
# the engine's whole width; a pair is centred on each engine's middle, so that
# no point of those pins is far from a strap, and the pairs repeat every
# 5.376 um across the free regions.
M7_STRAP_WIDTH = 0.544
M7_STRAP_SPACING = 0.544
M7_STRAP_PITCH = 5.376
M7_BAND_CLEARANCE = 0.5

# the chip's M8 straps of each rail, as they are taken to land on the cluster
CHIP_M8_PITCH = 43.2
CHIP_M8_OFFSET = 10.8


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap(value, step):
    return round(value / step) * step


def lef_size(path):
    text = open(path).read()
    macro = re.search(r'^MACRO\s+(\S+)(.*?)^END\s+\1', text, re.S | re.M)
    if not macro:
        raise SystemExit(f'{path}: no MACRO')
    size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', macro.group(2))
    return macro.group(1), (float(size.group(1)), float(size.group(2)))


def m7_track(index):
    return M7_OFFSET + index * M7_PITCH


def plan(engine, small_sram, large_sram):
    engine_width, engine_height = engine
    geometry = {}

    # outline: four engine sides and three channels, by half of that
    engine_pitch = snap_down(engine_width + CHANNEL, X_STEP)
    width = snap_up((ENGINES - 1) * engine_pitch + engine_width, SITE_WIDTH)
    height = snap(width / 2, ROW_HEIGHT)
    engine_y = snap_down(height - engine_height, ROW_HEIGHT)
    geometry['die'] = (0.0, 0.0, width, height)
    geometry['channel'] = engine_pitch - engine_width
    geometry['engines'] = [(index * engine_pitch, engine_y, 'R0') for index in range(ENGINES)]
    south = engine_y
    middle = width / 2

    # flow table at the west end, two banks stacked beside the payload pins
    bank_width, bank_height = small_sram
    bank_x = snap(FLOW_TABLE_X, X_STEP)
    bank_y = snap((south - 2 * bank_height - FLOW_TABLE_GAP) / 2, Y_STEP)
    flow_table = [(bank_x, bank_y, 'R0'),
                  (bank_x, snap(bank_y + bank_height + FLOW_TABLE_GAP, Y_STEP), 'R0')]

    # spill store in the middle, the slot map at the foot of the gap between its halves
    spill_width, spill_height = large_sram
    spill_y = snap((south - spill_height) / 2, Y_STEP)
    spill_store = [(snap(middle - SPILL_GAP / 2 - spill_width, X_STEP), spill_y, 'MY'),
                   (snap(middle + SPILL_GAP / 2, X_STEP), spill_y, 'R0')]
    slot_map = [(snap(middle - bank_width / 2, X_STEP), spill_y, 'R0')]
    geometry['srams'] = {'flow_table': flow_table, 'spill_store': spill_store, 'slot_map': slot_map}

    # pins below the engines: payload west, hits east, ring and scan south
    low = PIN_MARGIN
    high = south - PIN_MARGIN
    pins = [
        ('payload_ready', 'left', low, low + 20.0, ['pl_ready']),
        ('payload', 'left', low + 24.0, high,
         ['pl_valid', 'pl_data*', 'pl_flow*', 'pl_sop', 'pl_eop', 'pl_bytes*', 'pl_close']),
        ('hit_valid', 'right', low, low + 20.0, ['hit_valid']),
        ('hit', 'right', low + 24.0, high, ['hit_ready', 'hit_flow*', 'hit_rule*', 'hit_offset*']),
        ('ring_in', 'bottom', PIN_MARGIN, PIN_MARGIN + 36.0, ['ring_in_*']),
        ('ring_out', 'bottom', width - PIN_MARGIN - 36.0, width - PIN_MARGIN, ['ring_out_*']),
    ]
    for index, (x, y, orient) in enumerate(geometry['engines']):
        chains = range(10 * index, 10 * index + 10)
        centre = x + engine_width / 2
        names = [f'scan_in[{chain}]' for chain in chains] + [f'scan_out[{chain}]' for chain in chains]
        pins.append((f'scan_engine{index}', 'bottom', centre - 15.0, centre + 15.0, names))
    chains = range(4 * 10, 4 * 10 + 6)
    names = ['clk', 'ring_clk', 'rst_n', 'ring_rst_n', 'scan_en']
    names += [f'scan_in[{chain}]' for chain in chains] + [f'scan_out[{chain}]' for chain in chains]
    pins.append(('control', 'bottom', middle - 15.0, middle + 15.0, names))
    geometry['pins'] = pins

    # M7 reservation: whole tracks, a third of them, in evenly spread bands
    tracks = int(math.floor((width - M7_OFFSET) / M7_PITCH)) + 1
    per_band = math.ceil(math.ceil(tracks / 3) / M7_BANDS)
    period = width / M7_BANDS
    bands = []
    for band in range(M7_BANDS):
        first = int(round(((band + 0.5) * period - M7_OFFSET) / M7_PITCH)) - per_band // 2
        last = first + per_band - 1
        bands.append((m7_track(first) - M7_PITCH / 4, m7_track(last) + M7_PITCH / 4))
    geometry['tracks'] = tracks
    geometry['reserved_tracks'] = per_band * M7_BANDS
    geometry['bands'] = bands

    # M7 strap pairs in each free region, each strap on a track: centred in the
    # region, or, where an engine's middle lies in it, with one pair centred on
    # that middle and the rest repeating from it
    edges = [0.0] + [edge for band in bands for edge in band] + [width]
    pair = 2 * M7_STRAP_WIDTH + M7_STRAP_SPACING
    middles = [x + engine_width / 2 for x, y, orient in geometry['engines']]
    straps = []
    for free_low, free_high in zip(edges[0::2], edges[1::2]):
        low = free_low + M7_BAND_CLEARANCE + M7_STRAP_WIDTH / 2
        high = free_high - M7_BAND_CLEARANCE - pair + M7_STRAP_WIDTH / 2
        if high < low:
            continue
        count = int((high - low) // M7_STRAP_PITCH) + 1
        first = low + (high - low - (count - 1) * M7_STRAP_PITCH) / 2
        for middle_x in middles:
            centred = middle_x - pair / 2 + M7_STRAP_WIDTH / 2
            if low <= centred <= high:
                first = centred - math.floor((centred - low) / M7_STRAP_PITCH) * M7_STRAP_PITCH
                count = int((high - first) // M7_STRAP_PITCH) + 1
        straps.append((snap(first - M7_OFFSET, M7_PITCH) + M7_OFFSET, count))
    geometry['straps'] = straps

    # sign-off sources: where each chip M8 strap crosses an M7 strap of its rail
    sources = {'VDD': [], 'VSS': []}
    for start, count in straps:
        for index in range(count):
            vdd = start + index * M7_STRAP_PITCH
            vss = vdd + M7_STRAP_WIDTH + M7_STRAP_SPACING
            y = CHIP_M8_OFFSET
            while y < height:
                sources['VDD'].append((vdd, y))
                if y + CHIP_M8_PITCH / 2 < height:
                    sources['VSS'].append((vss, y + CHIP_M8_PITCH / 2))
                y += CHIP_M8_PITCH
    geometry['sources'] = sources
    return geometry


def places(items):
    return ' '.join('{' + ' '.join(f'{v:.3f}' if isinstance(v, float) else str(v) for v in item) + '}'
                    for item in items)


def write_tcl(geometry, engine, path):
    lines = [
        'set cluster_die {%s}' % ' '.join(f'{v:.3f}' for v in geometry['die']),
        'set cluster_engine_size {%.3f %.3f}' % engine,
        'set cluster_engines {%s}' % places(geometry['engines']),
        'set cluster_srams {',
    ]
    for role, items in geometry['srams'].items():
        lines.append(f'  {role} {{{places(items)}}}')
    lines.append('}')
    lines.append('set cluster_pins {')
    for name, edge, low, high, names in geometry['pins']:
        lines.append(f'  {{{name} {edge} {low:.3f} {high:.3f} {{{" ".join(names)}}}}}')
    lines.append('}')
    lines.append('set cluster_m7_bands {%s}' % places(geometry['bands']))
    lines.append('set cluster_m7_straps {%s}' % places(geometry['straps']))
    lines.append(f'set cluster_m7_strap {{{M7_STRAP_WIDTH} {M7_STRAP_SPACING} {M7_STRAP_PITCH}}}')
    open(path, 'w').write('\n'.join(lines) + '\n')


def write_make(geometry, path):
    die = ' '.join(f'{v:.3f}' for v in geometry['die'])
    open(path, 'w').write(f'export DIE_AREA = {die}\nexport CORE_AREA = {die}\n')


def write_sources(geometry, path):
    lines = ['[power]']
    for net in ('VDD', 'VSS'):
        points = geometry['sources'][net]
        rows = [', '.join(f'["M7", {x:.3f}, {y:.3f}]' for x, y in points[start:start + 6])
                for start in range(0, len(points), 6)]
        lines.append(f'sources.{net} = [\n  ' + ',\n  '.join(rows) + ',\n]')
    open(path, 'w').write('\n'.join(lines) + '\n')


def summary(geometry, engine, small_sram, large_sram):
    width, height = geometry['die'][2:]
    sram_area = 3 * small_sram[0] * small_sram[1] + 2 * large_sram[0] * large_sram[1]
    band_width = sum(high - low for low, high in geometry['bands']) / len(geometry['bands'])
    return '\n'.join([
        f'die {width:.3f} x {height:.3f} um, {width * height:.0f} um2',
        f'engine {engine[0]:.3f} x {engine[1]:.3f} um, channel {geometry["channel"]:.3f} um',
        f'engines {ENGINES * engine[0] * engine[1]:.0f} um2, top SRAMs {sram_area:.0f} um2, '
        f'south region {width:.3f} x {geometry["engines"][0][1]:.3f} um',
        f'M7 tracks {geometry["tracks"]}, reserved {geometry["reserved_tracks"]} '
        f'({100.0 * geometry["reserved_tracks"] / geometry["tracks"]:.1f}%) in {len(geometry["bands"])} bands '
        f'of {band_width:.3f} um',
        f'M7 strap pairs {sum(count for start, count in geometry["straps"])}, '
        f'sources VDD {len(geometry["sources"]["VDD"])} VSS {len(geometry["sources"]["VSS"])}',
    ])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--engine-lef', required=True)
    parser.add_argument('--sram-lef', nargs=2, required=True, metavar=('SMALL', 'LARGE'),
                        help='the 256x32 and 256x256 SRAM views')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    name, engine = lef_size(args.engine_lef)
    if name != 'dpi_engine':
        raise SystemExit(f'{args.engine_lef}: holds {name}, not dpi_engine')
    small_sram = lef_size(args.sram_lef[0])[1]
    large_sram = lef_size(args.sram_lef[1])[1]
    geometry = plan(engine, small_sram, large_sram)

    os.makedirs(args.out, exist_ok=True)
    write_tcl(geometry, engine, os.path.join(args.out, 'floorplan.tcl'))
    write_make(geometry, os.path.join(args.out, 'floorplan.mk'))
    write_sources(geometry, os.path.join(args.out, 'sources.toml'))
    text = summary(geometry, engine, small_sram, large_sram)
    open(os.path.join(args.out, 'summary.txt'), 'w').write(text + '\n')
    print(text)


if __name__ == '__main__':
    main()
