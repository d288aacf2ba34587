#!/usr/bin/env python3
# ------------------------------------------------------------------
# top_slice_access.py    Slice abstract with its pins open to routing
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.lef).read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        sys.exit("slice_access: %s has no SIZE" % args.lef)
    width, height = float(size.group(1)), float(size.group(2))

    # Depth of the pin shapes on each edge, per layer
    south, north = {}, {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text,
                             re.S | re.M):
        body = match.group(2)
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        for layer, x0, y0, x1, y1 in re.findall(
                r"LAYER (\S+) ;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body):
            y0, y1 = float(y0), float(y1)
            if y0 <= 0.0:
                south[layer] = max(south.get(layer, 0.0), y1)
            elif y1 >= height:
                north[layer] = min(north.get(layer, height), y0)
    if not south and not north:
        sys.exit("slice_access: no pins on the north or south edge")

    # Obstructions stay inside the outline and stop where the pins of their
    # layer begin, so a wire can reach each pin from outside the slice.
    def clip(match):
        layer = clip.layer
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        x0, x1 = max(x0, 0.0), min(x1, width)
        y0 = max(y0, south.get(layer, 0.0))
        y1 = min(y1, north.get(layer, height))
        if x0 >= x1 or y0 >= y1:
            return None
        return "     RECT  %.3f %.3f %.3f %.3f ;" % (x0, y0, x1, y1)

    start = text.index("\n  OBS")
    end = text.index("\n  END", start + 1)
    lines = []
    for line in text[start:end].split("\n"):
        layer = re.match(r"\s*LAYER (\S+) ;", line)
        if layer:
            clip.layer = layer.group(1)
        rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        lines.append(clip(rect) if rect else line)
    body = "\n".join(line for line in lines if line is not None)
    Path(args.out).write_text(text[:start] + body + text[end:])
    print("slice_access: pins open on %s (south) and %s (north)"
          % (" ".join(sorted(south)), " ".join(sorted(north))))


if __name__ == "__main__":
    main()
