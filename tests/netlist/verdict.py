#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# verdict.py    One result line from several simulation logs
# ------------------------------------------------------------------------------

import argparse
import re
import sys

# Lines of a log that carry its figures
FIGURES = re.compile(r"^(unknowns|bist|access|ready|fault): (.*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("runs", nargs="+", help="LABEL=LOG")
    args = parser.parse_args()

    failed = []
    summary = []
    for run in args.runs:
        label, _, path = run.partition("=")
        try:
            lines = open(path).read().splitlines()
        except OSError:
            lines = []
        verdicts = [line for line in lines if re.match(r"^NETSIM (PASS|FAIL)", line)]
        passed = len(verdicts) == 1 and verdicts[0].startswith("NETSIM PASS")
        for line in lines:
            if line.startswith("ERROR") or (not passed and line.startswith("NETSIM")):
                print(f"{label}: {line}")
        figures = [m.group(1) + " " + m.group(2) for m in map(FIGURES.match, lines) if m]
        for figure in figures:
            print(f"{label}: {figure}")
        if not passed:
            failed.append(label)
            if not verdicts:
                print(f"{label}: no verdict in {path} (tail below)")
                for line in lines[-8:]:
                    print(f"{label}:   {line}")
        key = [m.group(2) for m in map(re.compile(r"^(unknowns|bist): (\d.*watched|failing macros: .*)").match, lines) if m]
        summary.append(f"{label} {'pass' if passed else 'FAIL'}" + (f" [{'; '.join(key)}]" if key else ""))

    verdict = "FAIL" if failed else "PASS"
    print(f"{args.name}: {verdict} ({', '.join(summary)})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
