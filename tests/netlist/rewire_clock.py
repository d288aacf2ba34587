#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# rewire_clock.py    Top netlist copy with one slice on another's clock
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def clock_net(text, instance):
    match = re.search(rf"^\s*rf_slice\s+{instance}\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"instance {instance} not found")
    clock = re.search(r"\.clk\(([^()]+)\)", match.group(1))
    if not clock:
        sys.exit(f"instance {instance} has no clock connection")
    return match, clock


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--slice", default="u_slice1", help="the slice that is moved")
    parser.add_argument("--onto", default="u_slice0", help="the slice whose clock it takes")
    args = parser.parse_args()

    text = open(args.netlist).read()
    _, source = clock_net(text, args.onto)
    block, clock = clock_net(text, args.slice)
    start = block.start(1) + clock.start(1)
    end = block.start(1) + clock.end(1)
    open(args.out, "w").write(text[:start] + source.group(1) + text[end:])
    print(f"{args.slice} clocked by {source.group(1).strip()} in place of {clock.group(1).strip()}")


if __name__ == "__main__":
    main()
