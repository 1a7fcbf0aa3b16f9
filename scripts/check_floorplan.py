#!/usr/bin/env python3
"""Holds a placed engine and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

TOP_LAYER = "M6"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PIN_LAYER = "M5"
SUPPLY_PIN_LAYER = "M6"
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
LONGEST_CHAIN = 984
CHAINS = {"clk": list(range(9)), "ring_clk": [9]}
SYNCHRONIZER_FIRST = "*.stage1*"
ECO_ROOM_UM2 = 60.0


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
                masters[master] = {"size": None, "outputs": set(), "inputs": set(), "block": False}
            elif master and words[:1] == ["SIZE"]:
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif master and words[:2] == ["CLASS", "BLOCK"]:
                masters[master]["block"] = True
            elif master and words[:1] == ["PIN"]:
                pin = words[1]
            elif master and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                masters[master]["outputs"].add(pin)
            elif master and pin and words[:2] == ["DIRECTION", "INPUT"]:
                masters[master]["inputs"].add(pin)
    return masters


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?:.*?)\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for entry in section.split(";"):
        name = re.search(r"- (\S+)", entry)
        if not name:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pins[name.group(1).replace("\\", "")] = {
            "place": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "layers": layers,
            "use": use.group(1) if use else "SIGNAL",
        }

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad) ", special.group(1))) if special else set()

    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        if "PLACEMENT" in entry:
            box = [int(value) / scale for value in re.findall(r"-?\d+", entry.split("RECT")[1])[:4]]
            blockages.append(("SOFT" in entry, box))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    nets = {}
    for entry in section.split(";"):
        name = re.search(r"- (\S+)", entry)
        if not name:
            continue
        # connections come before the first property, routing points after it
        connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        nets[name.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin)
                                                 for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
    return die, components, pins, special_layers, blockages, nets


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--legal", action="store_true", help="the placement is legalized, so cells are held to the keep-outs")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    settings = read_config(args.config)
    masters = read_lefs(args.lef)
    die, components, pins, special_layers, blockages, nets = read_def(args.def_file)
    failures = []
    figures = []

    def fail(text):
        failures.append(text)

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    figures.append(f"die {width:.2f} x {height:.2f} um")
    if abs(width - height) > 1.08:
        fail(f"outline: die {width:.2f} x {height:.2f} um is not square")
    if [round(value, 3) for value in die] != [round(value, 3) for value in plan["die"]]:
        fail(f"outline: die {die} differs from the plan's {plan['die']}")
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # utilization: standard cells, taps and macros over the core
    used = 0.0
    for name, (master, *_rest) in components.items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        size = masters[master]["size"]
        used += size[0] * size[1]
    utilization = 100 * used / core_area
    figures.append(f"utilization {utilization:.1f} %")
    if utilization > 100 * plan["utilization"]:
        fail(f"utilization: {utilization:.1f} % is over the plan's {100 * plan['utilization']:.0f} %")

    # macros: places, orientations and pin edges
    macros = {name: place for name, place in components.items() if masters[place[0]]["block"]}
    if len(macros) != len(plan["macros"]):
        fail(f"macros: {len(macros)} placed, the plan has {len(plan['macros'])}")
    def natural(name):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]

    for master, pattern, index, x, y, orientation in plan["macros"]:
        found = sorted((name for name, place in macros.items()
                        if place[0] == master and fnmatch.fnmatchcase(name, pattern)), key=natural)
        if index >= len(found):
            fail(f"macros: no {master} {index} named {pattern}")
            continue
        name = found[index]
        _, placed_x, placed_y, placed_orient = macros[name]
        placed = ORIENTATIONS.get(placed_orient, placed_orient)
        if placed not in ("R0", "MY"):
            fail(f"macros: {name} is placed {placed}, only R0 and MY are allowed")
        if placed != orientation or abs(placed_x - x) > 0.001 or abs(placed_y - y) > 0.001:
            fail(f"macros: {name} at ({placed_x}, {placed_y}) {placed}, the plan has ({x:.3f}, {y:.3f}) {orientation}")
        macro_width = masters[master]["size"][0]
        pin_edge = placed_x if placed == "R0" else placed_x + macro_width
        if pin_edge <= core[0] + 0.001 or pin_edge >= core[2] - 0.001:
            fail(f"macros: the pin edge of {name} lies on the core's edge")

    # keep-outs: a hard blockage over each macro and its halo, a soft one for
    # the ECO, and once legalized no logic in them
    halo = plan["row_halo"]
    boxes = []
    for name, (master, x, y, orient) in macros.items():
        macro_width, macro_height = masters[master]["size"]
        box = [max(x - halo, die[0]), max(y - halo, die[1]),
               min(x + macro_width + halo, die[2]), min(y + macro_height + halo, die[3])]
        boxes.append(box)
        if not any(not soft and all(abs(a - b) < 0.002 for a, b in zip(box, blocked)) for soft, blocked in blockages):
            fail(f"keep-outs: no blockage over {name} and its halo")
    reserve = plan["eco_reserve"]
    if not any(soft and all(abs(a - b) < 0.002 for a, b in zip(reserve, blocked)) for soft, blocked in blockages):
        fail("keep-outs: no soft blockage holds the room beside the trackers")
    reserve_used = 0.0
    for name, (master, x, y, orient) in components.items():
        if masters[master]["block"] or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cell_width, cell_height = masters[master]["size"]
        if args.legal:
            for box in boxes:
                if x < box[2] and x + cell_width > box[0] and y < box[3] and y + cell_height > box[1]:
                    fail(f"keep-outs: {name} lies in a macro halo")
        overlap_x = min(x + cell_width, reserve[2]) - max(x, reserve[0])
        overlap_y = min(y + cell_height, reserve[3]) - max(y, reserve[1])
        if overlap_x > 0 and overlap_y > 0:
            reserve_used += overlap_x * overlap_y
    reserve_free = (reserve[2] - reserve[0]) * (reserve[3] - reserve[1]) - reserve_used
    figures.append(f"ECO room beside the trackers {reserve_free:.0f} um2")
    if reserve_free < ECO_ROOM_UM2:
        fail(f"keep-outs: {reserve_free:.0f} um2 left beside the trackers, under {ECO_ROOM_UM2:.0f}")

    # pins: south edge, groups west to east, supply pins on M6
    previous_right = die[0]
    for name, left, right, members in plan["pin_groups"]:
        if left < previous_right - 0.001:
            fail(f"pins: group {name} starts west of the group before it")
        previous_right = right
        for member in members:
            pin = pins.get(member)
            if pin is None or pin["place"] is None:
                fail(f"pins: {member} is not placed")
                continue
            x, y = pin["place"]
            if abs(y - die[1]) > 0.5:
                fail(f"pins: {member} is not on the south edge")
            if not left - 0.1 <= x <= right + 0.1:
                fail(f"pins: {member} at x {x:.2f} lies outside group {name} ({left:.2f} to {right:.2f})")
            if pin["layers"] != [PIN_LAYER]:
                fail(f"pins: {member} is on {pin['layers']}, not {PIN_LAYER}")
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") and set(pin["layers"]) != {SUPPLY_PIN_LAYER}:
            fail(f"pins: supply pin {name} is on {sorted(set(pin['layers']))}, not {SUPPLY_PIN_LAYER}")
    signal_pins = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    grouped = {member for group in plan["pin_groups"] for member in group[3]}
    for name in signal_pins:
        if name not in grouped:
            fail(f"pins: {name} is in no group")

    # routing layers
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        fail(f"layers: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
    highest = LAYERS.index(TOP_LAYER)
    for layer in special_layers | {layer for pin in pins.values() for layer in pin["layers"]}:
        if layer in LAYERS and LAYERS.index(layer) > highest:
            fail(f"layers: {layer} is used above {TOP_LAYER}")

    # scan chains
    if int(settings.get("SCAN_MAX_FLOPS", 0)) > LONGEST_CHAIN:
        fail(f"scan: SCAN_MAX_FLOPS is {settings.get('SCAN_MAX_FLOPS')}, over {LONGEST_CHAIN}")
    pin_nets = {}
    loads = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_nets[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))

    def clock_port(net):
        for _ in range(16):
            connections = loads.get(net, [])
            ports = [pin for inst, pin in connections if inst == "PIN"]
            if ports and pins.get(ports[0], {}).get("use") != "POWER":
                drivers = [inst for inst, pin in connections
                           if inst != "PIN" and pin in masters[components[inst][0]]["outputs"]]
                if not drivers:
                    return ports[0]
            drivers = [(inst, pin) for inst, pin in connections
                       if inst != "PIN" and pin in masters[components[inst][0]]["outputs"]]
            if not drivers:
                return None
            inst = drivers[0][0]
            master = components[inst][0]
            if master.startswith("ICG"):
                net = pin_nets.get((inst, "CLK"))
            else:
                inputs = [pin for pin in masters[master]["inputs"] if (inst, pin) in pin_nets]
                if len(inputs) != 1:
                    return None
                net = pin_nets[(inst, inputs[0])]
        return None

    # repairs put buffers and inverter pairs on the scan nets
    def through_buffers(net):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                found.append((inst, pin))
                continue
            master = masters[components[inst][0]]
            if pin in master["inputs"] and len(master["inputs"]) == 1 and len(master["outputs"]) == 1 \
                    and not components[inst][0].startswith(("SDF", "DFF", "ICG")):
                output = pin_nets.get((inst, next(iter(master["outputs"]))))
                if output is not None:
                    found += through_buffers(output)
            else:
                found.append((inst, pin))
        return found

    scan_flops = {name for name, place in components.items() if place[0].startswith("SDFH")}
    chained = set()
    for clock, indexes in CHAINS.items():
        for index in indexes:
            net = pin_nets.get(("PIN", f"scan_in[{index}]"))
            chain = []
            while net is not None:
                net_loads = through_buffers(net)
                if ("PIN", f"scan_out[{index}]") in net_loads:
                    break
                following = [inst for inst, pin in net_loads if pin == "SI"]
                if len(following) != 1:
                    fail(f"scan: chain {index} breaks after {len(chain)} flops")
                    chain = None
                    break
                chain.append(following[0])
                net = pin_nets.get((following[0], "QN"))
            if not chain:
                if chain is not None:
                    fail(f"scan: chain {index} holds no flops")
                continue
            figures.append(f"scan chain {index}: {len(chain)} flops on {clock}")
            if len(chain) > LONGEST_CHAIN:
                fail(f"scan: chain {index} has {len(chain)} flops, over {LONGEST_CHAIN}")
            for position, flop in enumerate(chain):
                chained.add(flop)
                port = clock_port(pin_nets.get((flop, "CLK")))
                if port != clock:
                    fail(f"scan: {flop} in chain {index} is clocked from {port}, not {clock}")
                if fnmatch.fnmatchcase(flop, SYNCHRONIZER_FIRST):
                    second = flop.replace("stage1", "stage2")
                    if position + 1 == len(chain) or chain[position + 1] != second:
                        fail(f"scan: synchronizer stage {flop} is not followed by its second stage")
    for flop in sorted(scan_flops - chained):
        fail(f"scan: {flop} is in no chain")

    for figure in figures:
        print(figure)
    for failure in failures[:50]:
        print("FAIL " + failure)
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
