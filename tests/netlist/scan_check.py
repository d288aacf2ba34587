#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_check.py    Chain lengths and inversion from a shift log
# ------------------------------------------------------------------------------

import argparse
import json
import re
import sys

# Bits compared beyond the chain length before a length counts as measured
LEAST_COMPARED = 64


def read_chain_list(path):
    # chain -> (port index, listed flops, flops in the body)
    header = {}
    body = {}
    current = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"#\s+(\d+)\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]", line)
            if match:
                chain, flops, port_in, port_out = map(int, match.groups())
                if port_in != port_out:
                    raise SystemExit(f"{path}: chain {chain} enters at {port_in} and leaves at {port_out}")
                header[chain] = (port_in, flops)
                continue
            if line.startswith("#") or not line.strip():
                continue
            match = re.match(r"chain\s+(\d+)\s*$", line)
            if match:
                current = int(match.group(1))
                body[current] = 0
                continue
            if current is None or not re.match(r"\s*\d+\s+\S+", line):
                raise SystemExit(f"{path}: unparsed line: {line.rstrip()}")
            body[current] += 1
    if not header:
        raise SystemExit(f"{path}: no chains listed")
    for chain, (port, flops) in header.items():
        if body.get(chain) != flops:
            raise SystemExit(f"{path}: chain {chain} lists {flops} flops in its header and {body.get(chain)} below")
    if set(body) - set(header):
        raise SystemExit(f"{path}: chains {sorted(set(body) - set(header))} have no header line")
    return {port: flops for port, flops in header.values()}


def read_log(path):
    inputs = []
    outputs = []
    ports = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("#"):
                match = re.search(r"ports (\d+)", line)
                if match:
                    ports = int(match.group(1))
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit():
                raise SystemExit(f"{path}: unparsed line: {line.rstrip()}")
            if int(fields[0]) != len(inputs):
                raise SystemExit(f"{path}: cycle {fields[0]} out of order")
            # Bit strings are written most significant port first
            inputs.append(fields[1][::-1].lower())
            outputs.append(fields[2][::-1].lower())
    if ports is None or not inputs:
        raise SystemExit(f"{path}: no shift cycles logged")
    if any(len(bits) != ports for bits in inputs + outputs):
        raise SystemExit(f"{path}: lines with other than {ports} ports")
    return ports, inputs, outputs


def measure(inputs, outputs, port):
    # Delays at which scan_out repeats scan_in, plain or inverted
    cycles = len(inputs)
    stream_in = [bits[port] for bits in inputs]
    stream_out = [bits[port] for bits in outputs]
    if "x" in stream_in or "z" in stream_in:
        raise SystemExit(f"port {port}: scan_in unknown in the log")
    found = []
    for delay in range(1, cycles - LEAST_COMPARED + 1):
        tail = stream_out[delay:]
        head = stream_in[:cycles - delay]
        if tail == head:
            found.append((delay, False))
        elif all(o == ("1" if i == "0" else "0") for o, i in zip(tail, head)):
            found.append((delay, True))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--chains", action="append", required=True,
                        help="FILE:OFFSET:MODULE, a chain list of MODULE whose chain c leaves at port OFFSET+c")
    parser.add_argument("--summary", required=True, help="netlist summary with the scan flops of each module")
    parser.add_argument("--name", required=True)
    parser.add_argument("--bench-log", help="the simulation log, whose verdict and figures are added")
    parser.add_argument("--phases", action="store_true",
                        help="check shift phases: slice s on phase s mod 4, the top's own chains on phase 0")
    args = parser.parse_args()

    verdict = "FAIL"
    faults = []
    expected = {}
    listed = {}
    try:
        for spec in args.chains:
            path, offset, module = spec.rsplit(":", 2)
            chains = read_chain_list(path)
            listed[module] = sum(chains.values())
            for port, flops in chains.items():
                if int(offset) + port in expected:
                    faults.append(f"port {int(offset) + port} is listed twice")
                expected[int(offset) + port] = flops
        summary = json.load(open(args.summary))
        ports, inputs, outputs = read_log(args.log)
    except (OSError, SystemExit, ValueError) as error:
        print(f"ERROR {error}")
        reason = "chain list or shift log unreadable"
        try:
            failed = re.search(r"^NETSIM FAIL:? (.*)$", open(args.bench_log).read(), re.M)
            reason = failed.group(1) if failed else reason
        except (OSError, TypeError):
            pass
        print(f"{args.name}: FAIL ({reason})")
        return 1

    # Every scan flop of a module lies on one of its listed chains
    for module, flops in listed.items():
        found = summary["scan_flops"].get(module)
        if found != flops:
            faults.append(f"{module}: {flops} flops on the listed chains, {found} scan flops in the netlist")
        others = summary["other_flops"].get(module, [])
        if others:
            print(f"{module}: {len(others)} flops outside the chains: {', '.join(others[:8])}"
                  + (" ..." if len(others) > 8 else ""))

    for port in range(ports):
        if port not in expected:
            faults.append(f"port {port}: no chain in the lists")
    for port in sorted(expected):
        if port >= ports:
            faults.append(f"port {port}: listed but not in the shift log")
            continue
        flops = expected[port]
        want = (flops, flops % 2 == 1)
        found = measure(inputs, outputs, port)
        shown = ", ".join(f"{d} {'inverted' if inv else 'plain'}" for d, inv in found) or "none"
        line = f"port {port:2d}: listed {flops} flops, expected {'inverted' if want[1] else 'plain'}; measured: {shown}"
        if found != [want]:
            faults.append(line)
        print(line)

    bench = ""
    if args.bench_log:
        try:
            text = open(args.bench_log).read()
        except OSError:
            text = ""
        shift = re.search(r"shift: (\d+) cycles, (\d+) macros watched, (\d+) enable events, (\d+) writes", text)
        access = re.search(r"^access: .*$", text, re.M)
        if not re.search(r"^NETSIM PASS", text, re.M) or not shift or not access:
            faults.append("simulation did not pass (see its log)")
            for line in text.splitlines():
                if line.startswith(("ERROR", "NETSIM")):
                    print(line)
        if args.phases:
            seen = re.search(r"^phases: (\S+)$", text, re.M)
            want = "".join(str((port // 8) % 4) if port < 64 else "0" for port in range(ports))
            if not seen:
                faults.append("no shift phases in the simulation log")
            else:
                wrong = [f"{port} on {got}, not {need}" for port, (got, need)
                         in enumerate(zip(seen.group(1), want)) if got != need]
                if wrong or len(seen.group(1)) != ports:
                    faults.append("shift phases: " + ", ".join(wrong or ["length differs"]))
                else:
                    bench += ", slice pairs on shift_ph0-3 and the top on shift_ph0"
        if shift:
            bench += f", {shift.group(2)} macros with {shift.group(3)} enables in shift"
        if access:
            bench += ", access after reset read back"

    lengths = sorted(expected.values())
    figures = (f"{len(expected)} chains of {lengths[0]}..{lengths[-1]} flops, "
               f"{len(inputs)} shift cycles{bench}") if lengths else "no chains"
    for fault in faults:
        print(f"ERROR {fault}")
    if not faults:
        verdict = "PASS"
    print(f"{args.name}: {verdict} ({figures})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
