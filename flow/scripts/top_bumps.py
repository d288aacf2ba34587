#!/usr/bin/env python3
# ------------------------------------------------------------------
# top_bumps.py    Supply bumps and their feed points on M9
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

BUMP_PITCH = 50.0
PAD_SIZE = 16.0
LAYER = "M9"


def straps(text, units):
    """Vertical M9 straps of VDD and VSS as (net, x, y low, y high)."""
    found = []
    body = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text,
                     re.S | re.M).group(1)
    for entry in body.split("\n    - ")[1:]:
        net = entry.split()[0]
        if net not in ("VDD", "VSS"):
            continue
        for match in re.finditer(
                r"%s \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) "
                r"\( (\S+) (\S+) \)" % LAYER, entry):
            x0, y0, x1, y1 = match.groups()
            if x1 not in ("*", x0):
                continue
            y1 = y0 if y1 == "*" else y1
            found.append((net, float(x0) / units,
                          min(float(y0), float(y1)) / units,
                          max(float(y0), float(y1)) / units))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("toml")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
        text).groups()]
    lines = straps(text, units)
    if not lines:
        sys.exit("bumps: no %s straps of VDD or VSS in %s"
                 % (LAYER, args.def_file))

    # Bumps alternate VDD and VSS in both directions on the pitch, and each
    # bump feeds every strap of its own net under its pad. A pad that would
    # reach past the die edge gets no bump.
    sources = {"VDD": [], "VSS": []}
    bumps = []
    row = 0
    y = die[1] + BUMP_PITCH / 2
    while y + PAD_SIZE / 2 <= die[3]:
        column = 0
        x = die[0] + BUMP_PITCH / 2
        while x + PAD_SIZE / 2 <= die[2]:
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            points = [strap for strap_net, strap, low, high in lines
                      if strap_net == net and abs(strap - x) <= PAD_SIZE / 2
                      and low <= y <= high]
            if not points:
                sys.exit("bumps: no %s strap under the bump at (%.1f %.1f)"
                         % (net, x, y))
            bumps.append((net, x, y))
            sources[net] += [(strap, y) for strap in points]
            x += BUMP_PITCH
            column += 1
        y += BUMP_PITCH
        row += 1

    out = ["# " + "-" * 66,
           "# %-22s Supply bumps of nilgai_rf, feed points on %s"
           % (Path(args.toml).name, LAYER),
           "# " + "-" * 66,
           "# Written by flow/scripts/top_bumps.py from %s."
           % Path(args.def_file).name,
           "# %d bumps on a %.0f um pitch, %.0f um pads, VDD where row plus"
           % (len(bumps), BUMP_PITCH, PAD_SIZE),
           "# column is even. Bump centres:"]
    for net, x, y in bumps:
        out.append("#   %-3s %8.3f %8.3f" % (net, x, y))
    out.append("")
    out.append("[power]")
    for net in ("VDD", "VSS"):
        points = ", ".join('["%s", %.3f, %.3f]' % (LAYER, x, y)
                           for x, y in sources[net])
        out.append("sources.%s = [%s]" % (net, points))
    Path(args.toml).write_text("\n".join(out) + "\n")
    print("bumps: %d VDD and %d VSS bumps, %d and %d feed points"
          % (sum(1 for bump in bumps if bump[0] == "VDD"),
             sum(1 for bump in bumps if bump[0] == "VSS"),
             len(sources["VDD"]), len(sources["VSS"])))


if __name__ == "__main__":
    main()
