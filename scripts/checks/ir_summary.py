#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_summary.py    Drops of both levels added against the rail limit
# ------------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan_check import Report  # noqa: E402

RAIL_LIMIT = 3.0
# A static drop grows linearly with the current, so the drop at 1.25 times
# the power is 1.25 times the drop at the workload's power.
PEAK_FACTOR = 1.25
# The plan's split of the 2.4% that sign-off holds at the workload's power.
# Sign-off judges it in func at each level, so here it is a note and the
# rail limit decides.
SHARES = {"top": 1.4, "slice": 1.0}


def read(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    report = Report()
    try:
        levels = {"slice": read(args.slice), "top": read(args.top)}
        for level, values in levels.items():
            if values.get("mode") != args.mode:
                raise ValueError("%s summary is for mode %s" % (level, values.get("mode")))
        volts = float(levels["slice"]["volts"])
        total_mw = float(levels["top"]["cell_power_mw"]) + float(levels["top"]["fixed_power_mw"])
        slice_mw = float(levels["slice"]["cell_power_mw"]) + float(levels["slice"]["fixed_power_mw"])
        report.item("ir.%s.power" % args.mode, total_mw > 0 and slice_mw > 0,
                    "slice %.3f mW, top with eight slices %.3f mW (%s)"
                    % (slice_mw, total_mw, levels["slice"]["source"]))
        for net in ("VDD", "VSS"):
            shares = {}
            for level, values in levels.items():
                drop = float(values["%s_drop_mv" % net])
                shares[level] = 100.0 * drop / (1e3 * volts)
                report.note("ir.%s.%s.%s" % (args.mode, level, net),
                            "%.3f mV, %.3f%% at the workload's power, %s its %.1f%% share"
                            % (drop, shares[level], "within" if shares[level] <= SHARES[level] else "over",
                               SHARES[level]))
            peak = PEAK_FACTOR * (shares["top"] + shares["slice"])
            report.item("ir.%s.%s" % (args.mode, net), peak <= RAIL_LIMIT,
                        "top %.3f%% + slice %.3f%%, at %.2f times the power %.3f%% (limit %.1f%%)"
                        % (shares["top"], shares["slice"], PEAK_FACTOR, peak, RAIL_LIMIT))
    except (OSError, KeyError, ValueError) as error:
        report.item("ir.%s.run" % args.mode, False, "could not run: %s" % error)
    text = report.text("IR %s" % args.mode.upper())
    sys.stdout.write(text)
    if args.report:
        Path(args.report).write_text(text)
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
