#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff.py    Collects each level's hand-off views into one folder
# ------------------------------------------------------------------------------

import argparse
import glob
import hashlib
import shutil
import sys
from pathlib import Path

# Views of each level: name in the hand-off folder, then the build patterns
# tried in order. Every view must be found.
VIEWS = {
    "rf_slice": [
        ("rf_slice.gds",       ["build/rf_slice/final.gds"]),
        ("rf_slice.lef",       ["build/rf_slice/rf_slice.lef"]),
        ("rf_slice_slow.lib",  ["build/rf_slice/rf_slice_slow.lib"]),
        ("rf_slice_typ.lib",   ["build/rf_slice/rf_slice_typ.lib"]),
        ("rf_slice_fast.lib",  ["build/rf_slice/rf_slice_fast.lib"]),
        ("rf_slice.v",         ["build/rf_slice/final.v"]),
        ("rf_slice_slow.spef", ["build/rf_slice/6_final_slow.spef"]),
        ("rf_slice_typ.spef",  ["build/rf_slice/6_final_typ.spef"]),
        ("rf_slice_fast.spef", ["build/rf_slice/6_final_fast.spef"]),
        ("rf_slice_func.sdc",  ["build/rf_slice/rf_slice_func.sdc"]),
        ("rf_slice_shift.sdc", ["build/rf_slice/rf_slice_shift.sdc"]),
    ],
    "nilgai_rf": [
        ("nilgai_rf.gds",       ["build/nilgai_rf/final.gds"]),
        ("nilgai_rf.lef",       ["build/nilgai_rf/nilgai_rf.lef"]),
        ("nilgai_rf_slow.lib",  ["build/nilgai_rf/nilgai_rf_slow.lib"]),
        ("nilgai_rf_typ.lib",   ["build/nilgai_rf/nilgai_rf_typ.lib"]),
        ("nilgai_rf_fast.lib",  ["build/nilgai_rf/nilgai_rf_fast.lib"]),
        ("nilgai_rf.v",         ["build/nilgai_rf/nilgai_rf.v"]),
        ("nilgai_rf.spef",      ["build/nilgai_rf/nilgai_rf*.spef"]),
        ("nilgai_rf_func.sdc",  ["build/nilgai_rf/nilgai_rf_func.sdc", "constraints/nilgai_rf/func.sdc"]),
        ("nilgai_rf_shift.sdc", ["build/nilgai_rf/nilgai_rf_shift.sdc", "constraints/nilgai_rf/shift.sdc"]),
    ],
}


def find(patterns):
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if found:
            return found[0]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    missing = []
    lines = []
    for level, views in VIEWS.items():
        folder = out / level
        folder.mkdir(parents=True, exist_ok=True)
        for name, patterns in views:
            source = find(patterns)
            if source is None:
                missing.append(f"{level}/{name}")
                continue
            shutil.copyfile(source, folder / name)
            digest = hashlib.sha256((folder / name).read_bytes()).hexdigest()[:16]
            lines.append(f"{level}/{name}  {digest}  {source}")

    (out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if missing:
        print("missing views: " + " ".join(missing))
        return 1
    print(f"handoff: {len(lines)} views in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
