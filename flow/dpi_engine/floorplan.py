#!/usr/bin/env python3
"""Engine outline, macro places and pin groups, derived from the synthesized netlist."""

import argparse
import json
import math
import re
from pathlib import Path

ROW = 0.270
SITE = 0.054
GRID = 1.080
MARGIN = 1.080

UTILIZATION = 0.48
GROWTH = 0.15

# The outline was frozen with the RTL at this core side. Later netlists are held to it, and the
# side that the estimate below would give is written beside the plan.
FROZEN_SIDE = 162.0
HOLD_BUFFERS_PER_SRAM_INPUT = 5
HOLD_BUFFER = "BUFx2_ASAP7_75t_R"
TAP = "TAPCELL_ASAP7_75t_R"
TAP_DISTANCE = 25.0

# scan flop for each plain flop of the netlist
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# The SRAMs' M4 pins lie on M4 tracks (0.048 um apart) only where the
# macro's y is a multiple of that pitch. With the rows that makes 2.16 um.
MACRO_Y_STEP = 2.160

# rows are cut this far from every macro
ROW_HALO = 2.0
# a row piece between facing pin edges must hold taps
SHORTEST_ROW_PIECE = 15.0

# macros by role: master, name pattern and the order in which like ones are taken
CONTEXT = "fakeram7_64x256"
CLASS_TABLE = "fakeram7_256x32"
CONTEXT_WINDOW = "*half0*"
CONTEXT_TRACKERS = "*half1*"

# pin groups along the south edge, west to east, as shares of the core width
PIN_GROUPS = [
    ("ring_in", 0.00, 0.05, ["ring_clk", "ring_rst_n", "scan_in[9]", "ring_in_valid", "ring_in_first", "ring_in_data"], False),
    ("in", 0.06, 0.30, ["in_valid", "in_sop", "in_eop", "in_close", "in_bytes", "in_flow", "in_slot", "in_data", "in_credit"], False),
    ("core", 0.30, 0.34, ["rst_n", "clk", "engine_id", "scan_en", "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]",
                          "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_in[8]"], False),
    ("ctx_cmd", 0.34, 0.37, ["ctx_cmd_valid", "ctx_cmd_op", "ctx_cmd_slot", "ctx_victim_valid", "ctx_victim_slot",
                             "ctx_in_valid", "ctx_out_valid"], False),
    ("ctx_data", 0.37, 0.80, ["ctx_in_data", "ctx_out_data"], True),
    ("hit", 0.81, 0.93, ["hit_credit", "hit_valid", "hit_rule", "hit_flow", "hit_offset", "scan_out[0]", "scan_out[1]",
                         "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]",
                         "scan_out[8]"], False),
    ("ring_out", 0.94, 1.00, ["scan_out[9]", "ring_out_valid", "ring_out_first", "ring_out_data"], False),
]


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def read_lefs(paths):
    sizes = {}
    inputs = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                inputs[master] = 0
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[:2] == ["DIRECTION", "INPUT"] and pin != "clk":
                inputs[master] += 1
    return sizes, inputs


def read_netlist(path, top):
    text = Path(path).read_text()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M).start()
    body = text[start:text.index("endmodule", start)]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.replace(" ", "").split(","):
            if width:
                high, low = (int(bit) for bit in width[1:-1].split(":"))
                ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports.append(name)
    cells = re.findall(r"^\s+([A-Za-z]\w*)\s+(\S+)\s*\(", body, re.M)
    return ports, [(master, name.lstrip("\\")) for master, name in cells]


def pattern_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def expand(patterns, ports, interleave):
    taken = []
    lists = []
    for pattern in patterns:
        bus = [port for port in ports if port == pattern or port.startswith(pattern + "[")]
        if not bus:
            raise SystemExit(f"pin group names {pattern}, which is no port")
        lists.append(bus)
    if interleave:
        for bits in zip(*lists):
            taken += bits
    else:
        for bus in lists:
            taken += bus
    return taken


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, inputs = read_lefs(args.lef)
    ports, cells = read_netlist(args.netlist, args.top)

    def area(master):
        width, height = sizes[master]
        return width * height

    macros = [(master, name) for master, name in cells if master.startswith("fakeram")]
    logic = [(master, name) for master, name in cells if not master.startswith("fakeram")]
    macro_area = sum(area(master) for master, _ in macros)
    logic_area = sum(area(master) for master, _ in logic)

    scan_area = 0.0
    for master, _ in logic:
        for plain, scan in SCAN_TWINS.items():
            if master.startswith(plain + "_"):
                scan_area += area(master.replace(plain, scan)) - area(master)
    sram_inputs = sum(inputs[master] for master, _ in macros)
    hold_area = sram_inputs * HOLD_BUFFERS_PER_SRAM_INPUT * area(HOLD_BUFFER)
    placed_logic = (logic_area + scan_area + hold_area) * (1 + GROWTH)

    side = math.sqrt((placed_logic + macro_area) / UTILIZATION)
    for _ in range(4):
        taps = (side / ROW) * (side / TAP_DISTANCE + 2) * area(TAP)
        side = math.sqrt((placed_logic + taps + macro_area) / UTILIZATION)
    estimate = snap_up(side, GRID)
    side = FROZEN_SIDE
    taps = (side / ROW) * (side / TAP_DISTANCE + 2) * area(TAP)
    low = MARGIN
    high = MARGIN + side
    die = side + 2 * MARGIN

    context_width, context_height = sizes[CONTEXT]
    table_width, table_height = sizes[CLASS_TABLE]
    middle = snap_down(low + (side - context_height) / 2, MACRO_Y_STEP)
    north = snap_down(high - table_height, MACRO_Y_STEP)
    channel = snap_up(SHORTEST_ROW_PIECE + 2 * ROW_HALO, SITE)
    pair_gap = snap_up(2 * ROW_HALO, SITE)
    tables = []
    x = low
    for orientation in ("MY", "R0", "MY", "R0"):
        tables.append((x, north, orientation))
        x += table_width + (channel if orientation == "MY" else pair_gap)
    east = snap_down(high - context_width - low, SITE) + low

    # Free room west of the trackers' macro for the ECO's 16 flops and about
    # 100 gates (some 20 um2). It stands back from the macro's pin edge, which
    # the hold buffers of the SRAM inputs need.
    centre = middle + context_height / 2
    reserve = (snap_down(east - ROW_HALO - 16.0, SITE), snap_down(centre - 12.0, ROW),
               snap_down(east - ROW_HALO - 10.0, SITE), snap_down(centre + 12.0, ROW))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die:.3f} {die:.3f}\n"
        f"export CORE_AREA = {low:.3f} {low:.3f} {high:.3f} {high:.3f}\n")

    lines = [
        f"set core_box {{{low:.3f} {low:.3f} {high:.3f} {high:.3f}}}",
        f"set row_halo {ROW_HALO}",
        f"set eco_reserve {{{' '.join(f'{value:.3f}' for value in reserve)}}}",
        "set macro_places {",
        f"  {{{CONTEXT} {CONTEXT_WINDOW} 0 {low:.3f} {middle:.3f} MY}}",
        f"  {{{CONTEXT} {CONTEXT_TRACKERS} 0 {east:.3f} {middle:.3f} R0}}",
    ]
    for index, (x, y, orientation) in enumerate(tables):
        lines.append(f"  {{{CLASS_TABLE} * {index} {x:.3f} {y:.3f} {orientation}}}")
    lines.append("}")
    lines.append("set pin_groups {")
    placed = set()
    for name, start, end, patterns, interleave in PIN_GROUPS:
        names = expand(patterns, ports, interleave)
        placed.update(names)
        left = low + start * side
        right = low + end * side
        lines.append(f"  {{{name} {left:.3f} {right:.3f} {{{' '.join(names)}}}}}")
    lines.append("}")
    missing = sorted(set(ports) - placed)
    if missing:
        raise SystemExit(f"ports in no pin group: {' '.join(missing)}")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    plan = {
        "die": [0, 0, die, die],
        "core": [low, low, high, high],
        "utilization": UTILIZATION,
        "row_halo": ROW_HALO,
        "eco_reserve": list(reserve),
        "macros": [[CONTEXT, CONTEXT_WINDOW, 0, low, middle, "MY"], [CONTEXT, CONTEXT_TRACKERS, 0, east, middle, "R0"]]
                  + [[CLASS_TABLE, "*", index, x, y, orientation] for index, (x, y, orientation) in enumerate(tables)],
        "pin_groups": [[name, low + start * side, low + end * side, expand(patterns, ports, interleave)]
                       for name, start, end, patterns, interleave in PIN_GROUPS],
    }
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")

    core_area = side * side
    report = [
        f"cells                      {len(logic)}",
        f"macros                     {len(macros)}",
        f"synthesized cell area      {logic_area:10.1f} um2",
        f"scan flops over plain      {scan_area:10.1f} um2",
        f"hold buffers ({sram_inputs} SRAM inputs x {HOLD_BUFFERS_PER_SRAM_INPUT})  {hold_area:10.1f} um2",
        f"growth to routing          {GROWTH * 100:10.0f} %",
        f"cells at routing           {placed_logic:10.1f} um2",
        f"taps                       {taps:10.1f} um2",
        f"macro area                 {macro_area:10.1f} um2",
        f"core side at {UTILIZATION * 100:.0f}%          {estimate:10.3f} um",
        f"core side, frozen          {side:10.3f} um",
        f"die side                   {die:10.3f} um",
        f"utilization at routing     {100 * (placed_logic + taps + macro_area) / core_area:10.1f} %",
        f"utilization as synthesized {100 * (logic_area + scan_area + taps + macro_area) / core_area:10.1f} %",
    ]
    (out / "floorplan.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
