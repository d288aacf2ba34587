#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_readback.py    Reads a level's hand-off abstract against its GDS
# ------------------------------------------------------------------------------
#
# As an integrator would: the LEF abstract's outline must equal the GDS top
# cell's, and every pin rectangle of the LEF must lie on metal of its layer
# in the GDS, with the pin's label inside it. A bit of a bus port that the
# final netlist never names (an input that reaches nothing) has no wire, and
# its pin shape alone stands; the report lists such pins. Runs in KLayout's
# Python module. Exits 1 on any mismatch, on a LEF that it can't parse, or on a
# missing file.

import argparse
import re
import sys

import klayout.db as db

# ASAP7 stream layers: drawing metal, and the pin and label purposes that
# carry a pin's name
METAL = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60,
         "M7": 70, "M8": 80, "M9": 90}
LABEL_DATATYPES = (2, 251)
TOLERANCE_UM = 0.05


def parse_lef(path, macro):
    """{'size': (w, h), 'pins': {name: [(layer, (x1, y1, x2, y2)), ...]}}"""
    text = open(path).read()
    start = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$", text, re.M)
    if not start:
        raise SystemExit(f"readback: no MACRO {macro} in {path}")
    end = re.search(rf"^END\s+{re.escape(macro)}\s*$", text[start.end():], re.M)
    if not end:
        raise SystemExit(f"readback: MACRO {macro} is not closed in {path}")
    body = text[start.end():start.end() + end.start()]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise SystemExit(f"readback: no SIZE in MACRO {macro}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = match.group(1), match.group(2)
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin_body, re.M):
            continue
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) < 5:
                    raise SystemExit(f"readback: pin {name}: RECT without a layer: {line.strip()}")
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if not shapes:
            raise SystemExit(f"readback: pin {name} has no RECT")
        pins[name] = shapes
    if not pins:
        raise SystemExit(f"readback: MACRO {macro} has no signal pins")
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", help="final netlist, to tell unused bus bits")
    args = parser.parse_args()
    netlist = open(args.netlist).read() if args.netlist else None

    lef = parse_lef(args.lef, args.cell)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.cell)
    if top is None:
        raise SystemExit(f"readback: no cell {args.cell} in {args.gds}")
    dbu = layout.dbu

    lines = []
    failures = []

    # Outline: the GDS cell's extent may stand out of the abstract by less
    # than the tolerance (rails end half a width past the row edge).
    box = top.bbox()
    gds_size = ((box.right - max(box.left, 0)) * dbu, (box.top - max(box.bottom, 0)) * dbu)
    width, height = lef["size"]
    outline_ok = abs(gds_size[0] - width) <= TOLERANCE_UM and abs(gds_size[1] - height) <= TOLERANCE_UM
    lines.append(f"outline: LEF {width:.3f} x {height:.3f} um, GDS {gds_size[0]:.3f} x {gds_size[1]:.3f} um "
                 f"{'equal' if outline_ok else 'DIFFERENT'}")
    if not outline_ok:
        failures.append("outline")

    metal_index = {}
    pin_index = {}
    label_index = {}
    for name, number in METAL.items():
        metal_index[name] = layout.find_layer(number, 0)
        pin_index[name] = layout.find_layer(number, 251)
        label_index[name] = [index for index in (layout.find_layer(number, datatype)
                                                 for datatype in LABEL_DATATYPES) if index is not None]

    checked = 0
    no_metal = []
    unused = []
    no_label = []
    for pin, shapes in sorted(lef["pins"].items()):
        for layer, (x1, y1, x2, y2) in shapes:
            checked += 1
            index = metal_index.get(layer)
            rect = db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))
            covered = False
            if index is not None:
                region = db.Region(top.begin_shapes_rec_touching(index, rect))
                covered = (db.Region(rect) - region).is_empty()
            if not covered and netlist is not None and "[" in pin and pin not in netlist:
                shape_index = pin_index.get(layer)
                if shape_index is not None:
                    region = db.Region(top.begin_shapes_rec_touching(shape_index, rect))
                    if (db.Region(rect) - region).is_empty():
                        unused.append(f"{pin} {layer}")
                        covered = True
            if not covered:
                no_metal.append(f"{pin} {layer} ({x1} {y1} {x2} {y2})")
            found = False
            for labels in label_index.get(layer, []):
                shapes_iter = top.begin_shapes_rec_touching(labels, rect)
                while not shapes_iter.at_end() and not found:
                    shape = shapes_iter.shape()
                    found = shape.is_text() and shape.text_string == pin
                    shapes_iter.next()
            if not found:
                no_label.append(f"{pin} {layer}")

    lines.append(f"pins: {len(lef['pins'])} signal pins, {checked} rectangles read")
    lines.append(f"pin rectangles not covered by metal of their layer: {len(no_metal)}")
    lines.extend(f"  {item}" for item in no_metal[:20])
    lines.append(f"pins of bus bits that the netlist never names, with their pin shape only: {len(unused)}")
    lines.extend(f"  {item}" for item in unused)
    lines.append(f"pin rectangles without their label: {len(no_label)}")
    lines.extend(f"  {item}" for item in no_label[:20])
    if no_metal:
        failures.append("pin metal")
    if no_label:
        failures.append("pin labels")

    verdict = "PASS" if not failures else "FAIL (" + ", ".join(failures) + ")"
    lines.insert(0, f"{args.cell}: {args.lef} against {args.gds}: {verdict}")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
