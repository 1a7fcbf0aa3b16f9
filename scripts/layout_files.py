"""Reads the parts of LEF and DEF files that the layout checks need, in microns."""

import re
from pathlib import Path

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class Lef:
    def __init__(self, paths):
        self.layers = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(Path(path))

    def read(self, path):
        if not path.exists():
            raise FileNotFoundError(f"no LEF {path}")
        lines = path.read_text().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:1] == ["PROPERTYDEFINITIONS"]:
                while index < len(lines) and lines[index].split()[:2] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
                index += 1
            elif words[:1] == ["LAYER"] and len(words) == 2:
                index = self.read_layer(lines, index, words[1])
            elif words[:1] == ["VIA"] and len(words) >= 2:
                index = self.read_via(lines, index, words[1])
            elif words[:1] == ["MACRO"]:
                index = self.read_macro(lines, index, words[1])
            else:
                index += 1

    def read_layer(self, lines, index, name):
        layer = {"type": None, "direction": None, "pitch": None, "width": None, "spacing": None, "offset": None}
        index += 1
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            if words[:1] == ["END"] and words[1:2] == [name]:
                break
            if words[:1] == ["TYPE"]:
                layer["type"] = words[1]
            elif words[:1] == ["DIRECTION"]:
                layer["direction"] = words[1]
            elif words[:1] in (["PITCH"], ["WIDTH"], ["SPACING"], ["OFFSET"]) and len(words) >= 2:
                key = words[0].lower()
                if layer[key] is None:
                    layer[key] = float(words[1])
            index += 1
        self.layers[name] = layer
        return index + 1

    def read_via(self, lines, index, name):
        shapes = []
        layer = None
        index += 1
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            if words[:1] == ["END"] and words[1:2] == [name]:
                break
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
            index += 1
        self.vias[name] = shapes
        return index + 1

    def read_macro(self, lines, index, name):
        macro = {"class": None, "size": None, "pins": {}, "obstructions": []}
        pin = None
        in_obstruction = False
        layer = None
        index += 1
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            if words[:1] == ["END"] and words[1:2] == [name]:
                break
            if words[:1] == ["CLASS"] and pin is None and not in_obstruction:
                macro["class"] = " ".join(words[1:])
            elif words[:1] == ["SIZE"]:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif words[:1] == ["OBS"]:
                in_obstruction = True
                pin = None
            elif words[:1] == ["END"] and pin is not None and len(words) == 2 and words[1] in macro["pins"]:
                pin = None
            elif words[:1] == ["DIRECTION"] and pin is not None:
                pin["direction"] = words[1]
            elif words[:1] == ["USE"] and pin is not None:
                pin["use"] = words[1]
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                values = [value for value in words[1:] if value != "MASK"]
                box = tuple(float(value) for value in values[-4:])
                if pin is not None:
                    pin["shapes"].append((layer, box))
                elif in_obstruction:
                    macro["obstructions"].append((layer, box))
            elif words[:1] == ["END"] and in_obstruction and len(words) == 1:
                in_obstruction = False
            index += 1
        self.macros[name] = macro
        return index + 1


def transform(box, origin, orient, size):
    """Places a box of a macro, given in its own frame, by the DEF's rule for orientations."""
    width, height = size
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    orient = ORIENTATIONS.get(orient, orient)
    if orient == "R0":
        moved = corners
    elif orient == "MY":
        moved = [(width - x, y) for x, y in corners]
    elif orient == "MX":
        moved = [(x, height - y) for x, y in corners]
    elif orient == "R180":
        moved = [(width - x, height - y) for x, y in corners]
    elif orient == "R90":
        moved = [(height - y, x) for x, y in corners]
    elif orient == "R270":
        moved = [(y, width - x) for x, y in corners]
    elif orient == "MX90":
        moved = [(y, x) for x, y in corners]
    else:
        moved = [(height - y, width - x) for x, y in corners]
    xs = [x for x, _ in moved]
    ys = [y for _, y in moved]
    return (origin[0] + min(xs), origin[1] + min(ys), origin[0] + max(xs), origin[1] + max(ys))


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else None


def statements(body):
    return [entry.strip() for entry in body.split(";") if entry.strip().startswith("-")] if body else []


class Def:
    def __init__(self, path, lef, wiring=()):
        path = Path(path)
        if not path.exists():
            raise FileNotFoundError(f"no DEF {path}")
        self.lef = lef
        text = path.read_text()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(value) / self.scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = tuple(die)
        self.rows = self.read_rows(text)
        self.tracks = self.read_tracks(text)
        self.vias = self.read_vias(text)
        self.components = self.read_components(text)
        self.pins = self.read_pins(text)
        self.routing = {"special": [], "signal": []}
        self.routed_nets = 0
        self.fills = []
        self.blockages = self.read_blockages(section(text, "BLOCKAGES"))
        # wiring is read only on the layers asked for, with those next to them for the vias
        self.wiring_layers = set(wiring)
        if wiring:
            self.read_wiring(section(text, "SPECIALNETS"), "special")
            self.read_wiring(section(text, "NETS"), "signal")
            self.fills = self.read_fills(section(text, "FILLS"))

    def um(self, value):
        return float(value) / self.scale

    def read_rows(self, text):
        rows = []
        for name, site, x, y, orient, count_x, count_y, step_x, step_y in re.findall(
                r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            width = int(count_x) * int(step_x) if int(count_x) > 1 else 0
            rows.append((self.um(x), self.um(y), self.um(int(x) + width), site))
        return rows

    def read_tracks(self, text):
        tracks = {}
        for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            tracks.setdefault((layer, axis), set()).update(
                round(self.um(int(start) + index * int(step)), 4) for index in range(int(count)))
        return {key: sorted(value) for key, value in tracks.items()}

    def read_vias(self, text):
        vias = {}
        for entry in statements(section(text, "VIAS")):
            name = entry.split()[1]
            shapes = []
            for layer, *values in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                shapes.append((layer, tuple(self.um(value) for value in values)))
            rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*?\+ LAYERS (\S+) (\S+) (\S+).*?\+ CUTSPACING (\d+) (\d+)"
                             r".*?\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry)
            if rule:
                cut_x, cut_y, bottom, cut, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y = rule.groups()
                rows, columns = (1, 1)
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
                if rowcol:
                    rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
                width = columns * int(cut_x) + (columns - 1) * int(space_x)
                height = rows * int(cut_y) + (rows - 1) * int(space_y)
                for layer, enclosure_x, enclosure_y in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
                    half_x = self.um(width / 2 + int(enclosure_x))
                    half_y = self.um(height / 2 + int(enclosure_y))
                    shapes.append((layer, (-half_x, -half_y, half_x, half_y)))
            vias[name] = shapes
        return vias

    def read_components(self, text):
        components = {}
        for entry in statements(section(text, "COMPONENTS")):
            words = entry.split()
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            components[words[1].replace("\\", "")] = {
                "master": words[2],
                "place": (self.um(place.group(1)), self.um(place.group(2))) if place else None,
                "orient": place.group(3) if place else None,
            }
        return components

    def read_pins(self, text):
        pins = {}
        for entry in statements(section(text, "PINS")):
            name = entry.split()[1].replace("\\", "")
            use = re.search(r"\+ USE (\S+)", entry)
            direction = re.search(r"\+ DIRECTION (\S+)", entry)
            shapes = []
            # a pin may have several ports, each with its own place
            for port in re.split(r"\+ PORT", entry) if "+ PORT" in entry else [entry]:
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                if not place:
                    continue
                origin = (self.um(place.group(1)), self.um(place.group(2)))
                for layer, *values in re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    box = [self.um(value) for value in values]
                    placed = rotate_pin(box, place.group(3))
                    shapes.append((layer, (origin[0] + placed[0], origin[1] + placed[1],
                                           origin[0] + placed[2], origin[1] + placed[3])))
            pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else None,
                "shapes": shapes,
            }
        return pins

    def via_shapes(self, name, x, y):
        shapes = self.vias.get(name)
        if shapes is None:
            shapes = self.lef.vias.get(name)
        if shapes is None:
            raise KeyError(f"via {name} is defined neither in the DEF nor in the LEFs")
        return [(layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for layer, box in shapes]

    def read_wiring(self, body, kind):
        for entry in statements(body):
            if "ROUTED" not in entry and "FIXED" not in entry and "COVER" not in entry and "SHIELD" not in entry:
                continue
            self.routed_nets += 1 if kind == "signal" else 0
            start = re.search(r"\+ (?:ROUTED|FIXED|COVER|SHIELD)\b", entry)
            parts = re.split(r"\bNEW\b", entry[start.end():])
            for part in parts:
                words = part.split(None, 1)
                if not words or words[0] not in self.wiring_layers:
                    continue
                part = re.split(r"\+ (?:USE|SOURCE|WEIGHT|PROPERTY|ORIGINAL|PATTERN)\b", part)[0]
                self.read_route(part.replace("+ SHAPE", " SHAPE").replace("+ STYLE", " STYLE").replace("+ MASK", " MASK"), kind)

    def read_route(self, text, kind):
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            return
        layer = tokens[0]
        index = 1
        width = None
        if kind == "special" and index < len(tokens) and re.fullmatch(r"-?\d+", tokens[index]):
            width = self.um(tokens[index])
            index += 1
        if width is None:
            default = self.lef.layers.get(layer, {}).get("width")
            width = default if default is not None else 0.0
        points = []
        previous = None
        while index < len(tokens):
            token = tokens[index]
            if token in ("SHAPE", "STYLE", "MASK", "TAPER", "TAPERRULE"):
                index += 2 if token != "TAPER" else 1
                continue
            if token == "VIRTUAL":
                index += 1
                continue
            if token == "RECT":
                values = [value for value in tokens[index + 1:index + 7] if value not in ("(", ")")]
                box = [self.um(value) for value in values[:4]]
                if previous:
                    self.routing[kind].append((layer, (previous[0] + box[0], previous[1] + box[1],
                                                       previous[0] + box[2], previous[1] + box[3])))
                index += 7
                continue
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = previous[0] if values[0] == "*" else self.um(values[0])
                y = previous[1] if values[1] == "*" else self.um(values[1])
                extension = self.um(values[2]) if len(values) > 2 and values[2] != "*" else width / 2
                point = (x, y, extension)
                if previous is not None and kind_is_wire(previous, point):
                    self.routing[kind].append((layer, wire_box(previous, point, width)))
                points.append(point)
                previous = point
                index = close + 1
                continue
            if previous is not None:
                self.routing[kind].extend(self.via_shapes(token, previous[0], previous[1]))
                via_layers = [shape_layer for shape_layer, _ in self.via_shapes(token, 0, 0)]
                metal = [name for name in via_layers if name != layer and name in self.lef.layers
                         and self.lef.layers[name]["type"] == "ROUTING"]
                if metal:
                    layer = metal[-1]
            index += 1

    def read_blockages(self, body):
        blockages = []
        for entry in statements(body):
            layer = re.search(r"- LAYER (\S+)", entry)
            kind = layer.group(1) if layer else ("SOFT" if "SOFT" in entry else "PLACEMENT")
            for values in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                blockages.append((kind, tuple(self.um(value) for value in values)))
        return blockages

    def read_fills(self, body):
        fills = []
        for entry in statements(body):
            layer = re.search(r"LAYER (\S+)", entry)
            for values in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                fills.append((layer.group(1), tuple(self.um(value) for value in values)))
        return fills

    def instance_shapes(self, layer):
        """Shapes of the placed macros' pins and obstructions on one layer."""
        shapes = []
        for name, component in self.components.items():
            macro = self.lef.macros.get(component["master"])
            if macro is None or component["place"] is None:
                continue
            for pin in macro["pins"].values():
                for shape_layer, box in pin["shapes"]:
                    if shape_layer == layer:
                        shapes.append((name, transform(box, component["place"], component["orient"], macro["size"])))
            for shape_layer, box in macro["obstructions"]:
                if shape_layer == layer:
                    shapes.append((name, transform(box, component["place"], component["orient"], macro["size"])))
        return shapes

    def footprint(self, name):
        component = self.components[name]
        macro = self.lef.macros[component["master"]]
        width, height = macro["size"]
        if ORIENTATIONS.get(component["orient"], component["orient"]) in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        x, y = component["place"]
        return (x, y, x + width, y + height)


def rotate_pin(box, orient):
    x1, y1, x2, y2 = box
    orient = ORIENTATIONS.get(orient, orient)
    corners = {
        "R0": [(x1, y1), (x2, y2)], "R180": [(-x1, -y1), (-x2, -y2)],
        "R90": [(-y1, x1), (-y2, x2)], "R270": [(y1, -x1), (y2, -x2)],
        "MY": [(-x1, y1), (-x2, y2)], "MX": [(x1, -y1), (x2, -y2)],
        "MX90": [(y1, x1), (y2, x2)], "MY90": [(-y1, -x1), (-y2, -x2)],
    }[orient]
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def kind_is_wire(first, second):
    return (first[0], first[1]) != (second[0], second[1])


def wire_box(first, second, width):
    half = width / 2
    if first[0] == second[0]:
        low, high = sorted((first, second), key=lambda point: point[1])
        return (first[0] - half, low[1] - low[2], first[0] + half, high[1] + high[2])
    low, high = sorted((first, second), key=lambda point: point[0])
    return (low[0] - low[2], first[1] - half, high[0] + high[2], first[1] + half)
