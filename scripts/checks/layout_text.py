# ------------------------------------------------------------------------------
# layout_text.py    LEF, DEF and flow settings read as text
# ------------------------------------------------------------------------------

import gzip
import re
from pathlib import Path


class CheckError(Exception):
    pass


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError("missing file %s" % path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def plain(name):
    return name.replace("\\", "")


def metal_index(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


# ------------------------------------------------------------------------------
# Boxes
# ------------------------------------------------------------------------------

def overlap(first, second):
    return (first[0] < second[2] and second[0] < first[2]
            and first[1] < second[3] and second[1] < first[3])


def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def place_point(x, y, width, height, orient):
    # DEF puts the lower-left corner of the turned outline at the origin
    table = {
        "N": (x, y), "S": (width - x, height - y),
        "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in table:
        raise CheckError("unknown orientation %s" % orient)
    return table[orient]


def place_box(box, width, height, orient, origin):
    x0, y0 = place_point(box[0], box[1], width, height, orient)
    x1, y1 = place_point(box[2], box[3], width, height, orient)
    return (origin[0] + min(x0, x1), origin[1] + min(y0, y1),
            origin[0] + max(x0, x1), origin[1] + max(y0, y1))


def turned_size(width, height, orient):
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.pin_use = {}
        self.pin_direction = {}

    def area(self):
        return self.width * self.height


def read_lef(paths, macros=None):
    macros = {} if macros is None else macros
    for path in paths:
        macro = None
        pin = None
        layer = None
        in_port = False
        for line in open_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) > 1:
                macro = Macro(words[1])
                macros[macro.name] = macro
                pin = None
            elif macro is None:
                continue
            elif key == "END" and len(words) > 1 and words[1] == macro.name:
                macro = None
            elif key == "CLASS" and pin is None:
                macro.kind = " ".join(words[1:])
            elif key == "SIZE" and pin is None:
                macro.width, macro.height = float(words[1]), float(words[3])
            elif key == "PIN":
                pin = words[1]
                macro.pins.setdefault(pin, [])
                in_port = False
            elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and key == "USE":
                macro.pin_use[pin] = words[1]
            elif pin is not None and key == "DIRECTION":
                macro.pin_direction[pin] = words[1]
            elif pin is not None and key == "PORT":
                in_port = True
            elif pin is not None and in_port and key == "LAYER":
                layer = words[1]
            elif pin is not None and in_port and key == "RECT":
                values = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                box = (min(values[0], values[2]), min(values[1], values[3]),
                       max(values[0], values[2]), max(values[1], values[3]))
                macro.pins[pin].append((layer, box))
    return macros


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient

    def box(self, macros):
        macro = macros[self.master]
        width, height = turned_size(macro.width, macro.height, self.orient)
        return (self.x, self.y, self.x + width, self.y + height)

    def pin_boxes(self, macros, pin):
        macro = macros[self.master]
        return [(layer, place_box(box, macro.width, macro.height, self.orient, (self.x, self.y)))
                for layer, box in macro.pins.get(pin, [])]


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.use = "SIGNAL"
        self.direction = ""
        self.shapes = []
        self.place = None

    def boxes(self):
        if self.place is None:
            return []
        x, y, orient = self.place
        return [(layer, place_box(box, 0.0, 0.0, orient, (x, y))) for layer, box in self.shapes]

    def layers(self):
        return {layer for layer, _ in self.shapes}


class Design:
    def __init__(self):
        self.name = ""
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special = {}
        self.nets = {}
        self.net_layers = {}
        self.net_wires = {}
        self.routed = False


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) (\d+) ;(.*?)^END \1",
                             text, re.S | re.M):
        found[match.group(1)] = match.group(3)
    return found


def statements(body):
    for statement in body.split(";\n"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].strip()


def read_def(path, connections=False, wires=False):
    text = open_text(path)
    design = Design()
    match = re.search(r"^DESIGN (\S+) ;", text, re.M)
    design.name = match.group(1) if match else ""
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise CheckError("%s has no UNITS line" % path)
    units = design.units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        raise CheckError("%s has no rectangular DIEAREA" % path)
    design.die = tuple(int(value) / units for value in match.groups())
    parts = sections(text)
    for required in ("COMPONENTS", "PINS"):
        if required not in parts:
            raise CheckError("%s has no %s section" % (path, required))

    # Components
    place = re.compile(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
    for statement in statements(parts["COMPONENTS"]):
        words = statement.split()
        match = place.search(statement)
        if match:
            component = Component(plain(words[0]), words[1], match.group(1),
                                  int(match.group(2)) / units, int(match.group(3)) / units,
                                  match.group(4))
        else:
            component = Component(plain(words[0]), words[1], "UNPLACED", None, None, "N")
        design.components[component.name] = component

    # Pins
    shape = re.compile(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    for statement in statements(parts["PINS"]):
        pin = Pin(plain(statement.split()[0]))
        match = re.search(r"\+ NET (\S+)", statement)
        pin.net = plain(match.group(1)) if match else None
        match = re.search(r"\+ USE (\w+)", statement)
        pin.use = match.group(1) if match else "SIGNAL"
        match = re.search(r"\+ DIRECTION (\w+)", statement)
        pin.direction = match.group(1) if match else ""
        for match in shape.finditer(statement):
            values = [int(value) / units for value in match.groups()[1:]]
            pin.shapes.append((match.group(1), (min(values[0], values[2]), min(values[1], values[3]),
                                                max(values[0], values[2]), max(values[1], values[3]))))
        match = place.search(statement)
        if match:
            pin.place = (int(match.group(2)) / units, int(match.group(3)) / units, match.group(4))
        design.pins[pin.name] = pin

    # Blockages
    for statement in statements(parts.get("BLOCKAGES", "")):
        layer = re.match(r"LAYER (\S+)", statement)
        kind = "routing" if layer else "placement" if statement.startswith("PLACEMENT") else "other"
        for match in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            values = [int(value) / units for value in match.groups()]
            design.blockages.append((kind, layer.group(1) if layer else None, tuple(values)))

    # Supply wires
    for statement in statements(parts.get("SPECIALNETS", "")):
        name = plain(statement.split()[0])
        design.special[name] = special_wires(statement, units)

    # Signal nets
    if connections or wires:
        for statement in statements(parts.get("NETS", "")):
            name = plain(statement.split()[0])
            head = statement.split("+", 1)[0]
            if connections:
                design.nets[name] = [(plain(inst), pin) for inst, pin in
                                     re.findall(r"\( (\S+) (\S+) \)", head)]
            if "ROUTED" in statement:
                design.routed = True
                if wires == "layers":
                    design.net_layers[name] = set(LAYER_RUN.findall(statement))
                elif wires:
                    design.net_wires[name] = route_wires(statement, units)
                    design.net_layers[name] = {layer for layer, _ in design.net_wires[name]}
    elif re.search(r"^NETS \d+ ;.*?\+ ROUTED ", text, re.S | re.M):
        design.routed = True
    return design


LAYER_RUN = re.compile(r"(?:ROUTED|NEW) (\S+)")


def route_wires(statement, units):
    # Each ROUTED or NEW run is a layer, then points; '*' repeats a coordinate
    found = []
    for run in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", statement)[1:]:
        words = run.split()
        if not words:
            continue
        layer = words[0]
        width = 0.0
        if len(words) > 1 and re.fullmatch(r"\d+", words[1]):
            width = int(words[1]) / units
        points = []
        last = [None, None]
        for match in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", run):
            point = []
            for index, value in enumerate(match.groups()):
                point.append(last[index] if value == "*" else int(value) / units)
            last = point
            points.append(tuple(point))
        # Supply wires end where their points end, as written; their width
        # spreads across the run only
        half = width / 2.0
        for first, second in zip(points, points[1:]):
            across_x = half if first[0] == second[0] else 0.0
            across_y = half if first[1] == second[1] else 0.0
            found.append((layer, (min(first[0], second[0]) - across_x, min(first[1], second[1]) - across_y,
                                  max(first[0], second[0]) + across_x, max(first[1], second[1]) + across_y)))
        if len(points) == 1:
            found.append((layer, (points[0][0], points[0][1], points[0][0], points[0][1])))
    return found


def special_wires(statement, units):
    return route_wires(statement, units)


# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

def tcl_settings(path):
    values = {}
    for line in open_text(path).splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}\" ")
    return values


def make_settings(path):
    values = {}
    for line in open_text(path).splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*(?:\?=|:=|=)\s*(.*?)\s*$", line)
        if match:
            values.setdefault(match.group(1), match.group(2))
        for name, value in re.findall(r"\b(\w+)=(\S+)", line):
            values.setdefault(name, value)
    return values
