#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# targets.py    Cell mix, hold buffers, utilization, channels and layers
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan_check import (CHANNEL_LIMIT, SLICE_TOP_LAYER, TOP_SUPPLY_LAYERS, TOP_TOP_LAYER,  # noqa: E402
                             UTILIZATION, UTILIZATION_TOLERANCE, Report, list_text)
from layout_text import CheckError, metal_index, read_def, read_lef  # noqa: E402

SLVT_LIMIT = 25.0
HOLD_LIMIT = 10.0
SLVT = re.compile(r"_SL$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")
# The router's hold repair names its buffers holdN. The hold delay cells
# (HB*) are barred from every other repair, so each one is a hold buffer too.
HOLD_NAME = re.compile(r"^hold\d*")
HOLD_MASTER = re.compile(r"^HB\d")
BUFFER = re.compile(r"^(BUF|HB\d|INV)")


def logic_cells(design, macros):
    cells = []
    for name, component in design.components.items():
        macro = macros.get(component.master)
        if macro is None:
            raise CheckError("no LEF for %s" % component.master)
        if macro.kind.startswith("BLOCK") or PHYSICAL.match(component.master):
            continue
        cells.append((name, component.master, macro.area()))
    return cells


def hold_buffers(cells, before):
    by_rule = {name for name, master, _ in cells if HOLD_NAME.match(name) or HOLD_MASTER.match(master)}
    added = set()
    if before is not None:
        added = {name for name, master, _ in cells if name not in before.components and BUFFER.match(master)}
    return by_rule, added


def level_figures(report, level, design, macros, before, copies):
    cells = logic_cells(design, macros)
    if not cells:
        raise CheckError("%s has no standard cells" % level)
    slvt = [name for name, master, _ in cells if SLVT.search(master)]
    share = 100.0 * len(slvt) / len(cells)
    report.item("%s.slvt_share" % level, share <= SLVT_LIMIT,
                "%d of %d cells SLVT, %.2f%% (limit %.0f%%)" % (len(slvt), len(cells), share, SLVT_LIMIT))
    area = sum(cell_area for _, _, cell_area in cells)
    by_rule, added = hold_buffers(cells, before)
    area_of = {name: cell_area for name, _, cell_area in cells}
    rule_share = 100.0 * sum(area_of[name] for name in by_rule) / area
    added_share = 100.0 * sum(area_of[name] for name in added) / area
    figure = "%d hold buffers by name or cell, %.1f um2, %.2f%% of %.1f um2" % (
        len(by_rule), sum(area_of[name] for name in by_rule), rule_share, area)
    if before is not None:
        figure += "; %d buffers added since the earlier stage, %.2f%%" % (len(added), added_share)
    report.item("%s.hold_buffer_area" % level, max(rule_share, added_share) < HOLD_LIMIT,
                figure + " (limit under %.0f%%)" % HOLD_LIMIT)
    return {"cells": len(cells) * copies, "slvt": len(slvt) * copies, "area": area * copies,
            "hold_area": sum(area_of[name] for name in by_rule | added) * copies}


def layers(report, level, design, signal_limit, supply_wanted):
    pin_layers = {layer for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")
                  for layer in pin.layers()}
    wire_layers = {layer for names in design.net_layers.values() for layer in names}
    signal_top = max((metal_index(layer) or 0 for layer in pin_layers | wire_layers), default=0)
    supply = {layer for shapes in design.special.values() for layer, _ in shapes}
    supply |= {layer for pin in design.pins.values() if pin.use in ("POWER", "GROUND") for layer in pin.layers()}
    supply_top = max((metal_index(layer) or 0 for layer in supply), default=0)
    missing = [layer for layer in supply_wanted if layer not in supply]
    stage = "routed" if design.routed else "not routed, pins only"
    report.item("%s.layers" % level, signal_top <= signal_limit and not missing
                and (level == "top" or supply_top <= signal_limit),
                "signals to M%d (%s, limit M%d), supply to M%d%s"
                % (signal_top, stage, signal_limit, supply_top,
                   ", missing supply " + " ".join(missing) if missing else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-before", help="slice DEF from before hold repair")
    parser.add_argument("--top-before", help="top DEF from before hold repair")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    report = Report()
    try:
        macros = read_lef(args.lef)
        slice_design = read_def(args.slice_def, wires="layers")
        top_macros = read_lef([args.slice_lef], dict(macros))
        top_design = read_def(args.top_def, wires="layers")
        slice_before = read_def(args.slice_before) if args.slice_before else None
        top_before = read_def(args.top_before) if args.top_before else None
        copies = sum(1 for component in top_design.components.values() if component.master == "rf_slice")
        if copies != 8:
            raise CheckError("top holds %d slices, not 8" % copies)

        # Cell mix and hold buffers, each level and the whole design
        slice_figures = level_figures(report, "slice", slice_design, macros, slice_before, copies)
        top_figures = level_figures(report, "top", top_design, top_macros, top_before, 1)
        cells = slice_figures["cells"] + top_figures["cells"]
        slvt = slice_figures["slvt"] + top_figures["slvt"]
        area = slice_figures["area"] + top_figures["area"]
        hold = slice_figures["hold_area"] + top_figures["hold_area"]
        report.item("design.slvt_share", 100.0 * slvt / cells <= SLVT_LIMIT,
                    "%d of %d cells SLVT over the top and eight slices, %.2f%%" % (slvt, cells, 100.0 * slvt / cells))
        report.item("design.hold_buffer_area", 100.0 * hold / area < HOLD_LIMIT,
                    "%.1f of %.1f um2, %.2f%%" % (hold, area, 100.0 * hold / area))

        # Slice utilization
        die = slice_design.die
        core = (die[2] - die[0]) * (die[3] - die[1])
        used = sum(macros[component.master].area() for component in slice_design.components.values()
                   if not PHYSICAL.match(component.master) or component.master.startswith("TAPCELL"))
        utilization = 100.0 * used / core
        report.item("slice.utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                    "%.2f%% of %.1f um2 (target %.0f%% within %.1f points)"
                    % (utilization, core, UTILIZATION, UTILIZATION_TOLERANCE))

        # Channels between slices, row by row
        slices = sorted((component for component in top_design.components.values()
                         if component.master == "rf_slice"), key=lambda part: (part.y, part.x))
        channels = []
        for first, second in zip(slices, slices[1:]):
            if abs(first.y - second.y) < 1e-6:
                channels.append(second.box(top_macros)[0] - first.box(top_macros)[2])
        report.item("top.channels", channels and 0.0 <= min(channels) and max(channels) <= CHANNEL_LIMIT,
                    "%d channels, %.3f to %.3f um (limit %.0f um)"
                    % (len(channels), min(channels, default=0), max(channels, default=0), CHANNEL_LIMIT))

        # Layers
        layers(report, "slice", slice_design, SLICE_TOP_LAYER, ["M6"])
        layers(report, "top", top_design, TOP_TOP_LAYER, list(TOP_SUPPLY_LAYERS))
    except (CheckError, OSError, ValueError, KeyError, ZeroDivisionError) as error:
        report.item("check.run", False, "could not run: %s" % error)
    text = report.text("TARGETS")
    sys.stdout.write(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
