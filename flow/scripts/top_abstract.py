#!/usr/bin/env python3
# ------------------------------------------------------------------
# top_abstract.py    Placeholder slice abstract for top floorplanning
# ------------------------------------------------------------------
"""Write a LEF and a slow-corner Liberty of rf_slice from its planned
outline and pin windows. The views stand in for the hardened slice until
its own abstract exists, and are never used for sign-off."""

import argparse
import re
from pathlib import Path

TRACK_PITCH = 0.048
TRACK_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_DEPTH = 0.384
STRAP_WIDTH = 0.544
STRAP_PITCH = 10.8


def slice_ports(banks):
    inputs = [("clk", 1), ("rst_n", 1),
              ("grt_valid", banks), ("grt_op", 2 * banks),
              ("grt_warp", 6 * banks), ("grt_field", 2 * banks),
              ("grt_row", 2 * banks), ("grt_port", 2 * banks),
              ("grt_slot", 6 * banks),
              ("bist_start", 1), ("scan_en", 1), ("test_mode", 1)]
    outputs = [("map_ret_valid", banks), ("map_ret_slot", 6 * banks),
               ("bist_done", 1), ("bist_fail", 2 * banks)]
    data_in = [("wr_data0", 128), ("wr_data1", 128)]
    data_out = [("rd_data%d" % port, 128) for port in range(4)]
    scan = [("scan_in", 8, "input"), ("scan_out", 8, "output")]
    return inputs, outputs, data_in, data_out, scan


def bits(name, width):
    if width == 1:
        return [name]
    return ["%s[%d]" % (name, bit) for bit in range(width)]


def tracks(start, end, count):
    first = int((start - TRACK_OFFSET) / TRACK_PITCH) + 1
    last = int((end - TRACK_OFFSET) / TRACK_PITCH)
    available = last - first + 1
    if count > available:
        raise SystemExit("%d pins do not fit %d tracks between %.3f and %.3f"
                         % (count, available, start, end))
    step = available // count
    return [TRACK_OFFSET + TRACK_PITCH * (first + step * index)
            for index in range(count)]


def slice_outline(path):
    text = Path(path).read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    banks = len(re.findall(r"^\s*PIN grt_valid\[\d+\]\s*$", text, re.M))
    if not size or banks == 0:
        raise SystemExit("%s has no size or no grt_valid pins" % path)
    return float(size.group(1)), float(size.group(2)), banks


def pin_rect(x, edge, height):
    left = x - PIN_WIDTH / 2
    right = x + PIN_WIDTH / 2
    if edge == "south":
        return (left, 0.0, right, PIN_DEPTH)
    return (left, height - PIN_DEPTH, right, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, default=225.0)
    parser.add_argument("--height", type=float, default=135.0)
    parser.add_argument("--banks", type=int)
    parser.add_argument("--slice-lef")
    parser.add_argument("--window-start", type=float, default=2.0)
    parser.add_argument("--window-end", type=float, required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    args = parser.parse_args()

    # The hardened slice's own abstract, where it exists, gives the outline
    # and the bank count, so the timing view matches its pins.
    if args.slice_lef and Path(args.slice_lef).exists():
        args.width, args.height, args.banks = slice_outline(args.slice_lef)
    if not args.banks:
        raise SystemExit("the bank count comes from --banks or --slice-lef")
    width = round(args.width, 3)
    height = round(args.height, 3)
    inputs, outputs, data_in, data_out, scan = slice_ports(args.banks)

    # Pin positions
    control = []
    for name, size in inputs + outputs:
        control += bits(name, size)
    data = []
    for bit in range(128):
        for name, _ in data_in + data_out:
            data.append("%s[%d]" % (name, bit))
    scan_pins = bits("scan_in", 8) + bits("scan_out", 8)

    places = {}
    for pin, x in zip(control, tracks(args.window_start, args.window_end,
                                      len(control))):
        places[pin] = pin_rect(x, "south", height)
    data_end = width - 12.0
    for pin, x in zip(data, tracks(2.0, data_end, len(data))):
        places[pin] = pin_rect(x, "north", height)
    for pin, x in zip(scan_pins, tracks(data_end + 1.0, width - 2.0,
                                        len(scan_pins))):
        places[pin] = pin_rect(x, "north", height)

    direction = {}
    for name, size in inputs + data_in:
        for pin in bits(name, size):
            direction[pin] = "INPUT"
    for name, size in outputs + data_out:
        for pin in bits(name, size):
            direction[pin] = "OUTPUT"
    for name, size, kind in scan:
        for pin in bits(name, size):
            direction[pin] = kind.upper()

    # Supply straps on M6
    straps = []
    y = STRAP_PITCH / 2
    index = 0
    while y + STRAP_WIDTH < height - 1.0:
        net = "VDD" if index % 2 == 0 else "VSS"
        straps.append((net, y - STRAP_WIDTH / 2, y + STRAP_WIDTH / 2))
        y += STRAP_PITCH / 2
        index += 1

    # LEF
    lef = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
           "MACRO rf_slice", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
           "  FOREIGN rf_slice 0 0 ;",
           "  SIZE %.3f BY %.3f ;" % (width, height), "  SYMMETRY X Y ;"]
    for pin, rect in places.items():
        lef += ["  PIN %s" % pin, "    DIRECTION %s ;" % direction[pin],
                "    USE %s ;" % ("CLOCK" if pin == "clk" else "SIGNAL"),
                "    PORT", "      LAYER M5 ;",
                "        RECT %.3f %.3f %.3f %.3f ;" % rect,
                "    END", "  END %s" % pin]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lef += ["  PIN %s" % net, "    DIRECTION INOUT ;",
                "    USE %s ;" % use, "    PORT", "      LAYER M6 ;"]
        for strap_net, low, high in straps:
            if strap_net == net:
                lef.append("        RECT 0.000 %.3f %.3f %.3f ;"
                           % (low, width, high))
        lef += ["    END", "  END %s" % net]
    lef += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4"):
        lef += ["    LAYER %s ;" % layer,
                "      RECT 0.000 0.000 %.3f %.3f ;" % (width, height)]
    lef += ["    LAYER M5 ;",
            "      RECT 0.000 %.3f %.3f %.3f ;"
            % (PIN_DEPTH + 0.1, width, height - PIN_DEPTH - 0.1)]
    lef += ["    LAYER M6 ;"]
    edges = [0.0] + [edge for _, low, high in straps
                     for edge in (low - 0.1, high + 0.1)] + [height]
    for low, high in zip(edges[0::2], edges[1::2]):
        lef.append("      RECT 0.000 %.3f %.3f %.3f ;" % (low, width, high))
    lef += ["  END", "END rf_slice", "", "END LIBRARY", ""]
    Path(args.lef).write_text("\n".join(lef))

    # Liberty, slow corner
    setup_ps = {"grt": 50.0, "wr_data": 50.0, "other": 120.0}
    output_ps = 260.0
    lib = ["library (rf_slice_placeholder_slow) {",
           "  delay_model : table_lookup;", '  time_unit : "1ps";',
           '  voltage_unit : "1V";', '  current_unit : "1mA";',
           '  leakage_power_unit : "1pW";',
           "  capacitive_load_unit (1,ff);",
           '  pulling_resistance_unit : "1kohm";',
           "  nom_process : 1;", "  nom_temperature : 100;",
           "  nom_voltage : 0.63;", "  voltage_map (VDD, 0.63);",
           "  voltage_map (VSS, 0);",
           "  input_threshold_pct_rise : 50;",
           "  input_threshold_pct_fall : 50;",
           "  output_threshold_pct_rise : 50;",
           "  output_threshold_pct_fall : 50;",
           "  slew_lower_threshold_pct_rise : 10;",
           "  slew_lower_threshold_pct_fall : 10;",
           "  slew_upper_threshold_pct_rise : 90;",
           "  slew_upper_threshold_pct_fall : 90;",
           "  slew_derate_from_library : 1;",
           "  default_max_transition : 320;",
           "  lu_table_template (load) { variable_1 : "
           "total_output_net_capacitance; index_1 (\"1, 10, 40\"); }",
           "  cell (rf_slice) {",
           "    area : %.3f;" % (width * height),
           "    is_macro_cell : true;",
           "    dont_touch : true;", "    dont_use : true;",
           '    pg_pin (VDD) { voltage_name : VDD; pg_type : primary_power; }',
           '    pg_pin (VSS) { voltage_name : VSS; pg_type : primary_ground; }']

    def scalar(value):
        return ("rise_constraint (scalar) { values (\"%.1f\"); } "
                "fall_constraint (scalar) { values (\"%.1f\"); }"
                % (value, value))

    def group(name, size):
        if size == 1:
            return "    pin (%s) {" % name
        return ("    bus (%s) {\n      bus_type : bus_%d;" % (name, size))

    # Outputs load like a BUFx4 driver: 1 ps and 2 ps of slew per fF.
    loads = (1.0, 10.0, 40.0)

    def drive(delay):
        table = ", ".join("%.1f" % (delay + load) for load in loads)
        slew = ", ".join("%.1f" % (20.0 + 2.0 * load) for load in loads)
        return " ".join(
            '%s (load) { index_1 ("%s"); values ("%s"); }'
            % (kind, ", ".join("%.1f" % load for load in loads), values)
            for kind, values in (("cell_rise", table), ("cell_fall", table),
                                 ("rise_transition", slew),
                                 ("fall_transition", slew)))

    widths = sorted({size for _, size in inputs + outputs + data_in
                     + data_out if size > 1} | {8})
    types = []
    for size in widths:
        types.append("  type (bus_%d) { base_type : array; data_type : bit; "
                     "bit_width : %d; bit_from : %d; bit_to : 0; "
                     "downto : true; }" % (size, size, size - 1))
    lib[lib.index("  cell (rf_slice) {"):lib.index("  cell (rf_slice) {")] = types

    for name, size in inputs + data_in + [("scan_in", 8)]:
        lib.append(group(name, size))
        lib.append("      direction : input; capacitance : 1.0;")
        if name == "clk":
            lib.append("      clock : true;")
        else:
            key = "grt" if name.startswith("grt") else (
                "wr_data" if name.startswith("wr_data") else "other")
            lib.append('      timing () { related_pin : "clk"; '
                       'timing_type : setup_rising; %s }'
                       % scalar(setup_ps[key]))
            lib.append('      timing () { related_pin : "clk"; '
                       'timing_type : hold_rising; %s }' % scalar(10.0))
        lib.append("    }")
    for name, size in outputs + data_out + [("scan_out", 8)]:
        lib += [group(name, size),
                "      direction : output; max_capacitance : 40.0;",
                '      timing () { related_pin : "clk"; '
                "timing_type : rising_edge; %s }" % drive(output_ps),
                "    }"]
    lib += ["  }", "}", ""]
    Path(args.lib).write_text("\n".join(lib))


if __name__ == "__main__":
    main()
