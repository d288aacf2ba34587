#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# prepare_netlist.py    Netlist copy for simulation with kit cell models
# ------------------------------------------------------------------------------

import argparse
import json
import pathlib
import re
import sys

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

# Cell families that every scan netlist of the kit needs
REQUIRED = {
    "scan flop": r"SDFHx\d_ASAP7_75t_R",
    "clock gate": r"ICGx1_ASAP7_75t_R",
    "flop": r"DFFHQNx\d_ASAP7_75t_R",
    "buffer": r"BUFx\d+f?_ASAP7_75t_R",
    "tap": r"TAPCELL_ASAP7_75t_R",
    "filler": r"FILLER(xp5)?_ASAP7_75t_R",
    "decap": r"DECAPx\d+_ASAP7_75t_R",
}
EMPTY_FAMILIES = ("tap", "filler", "decap")

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(\(([^)]*)\))?\s*;", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def read_models(folder):
    ports = {}
    for name in MODEL_FILES:
        path = folder / name
        if not path.is_file():
            sys.exit(f"FAIL: cell model file {path} is missing")
        for match in MODULE.finditer(path.read_text()):
            ports[match.group(1)] = (match.group(3) or "").strip()
    return ports


def check_families(ports):
    faults = []
    for family, pattern in REQUIRED.items():
        found = [name for name in ports if re.fullmatch(pattern, name)]
        if not found:
            faults.append(f"no model for the {family} cells ({pattern})")
        elif family in EMPTY_FAMILIES and any(ports[name] for name in found):
            faults.append(f"{family} model has ports: {', '.join(name for name in found if ports[name])}")
    return faults


def modules_of(text):
    # module name -> list of (master, instance)
    result = {}
    for body in re.split(r"^\s*endmodule\b", text, flags=re.M):
        header = MODULE.search(body)
        if not header:
            continue
        cells = [(m.group(1), m.group(2)) for m in INSTANCE.finditer(body[header.end():])
                 if m.group(1) not in KEYWORDS]
        result[header.group(1)] = cells
    return result


DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
TERM = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(\[(\d+)(:(\d+))?\])?\s*$")
CONSTANT = re.compile(r"\s*(\d+)'[bhdo][0-9a-fA-FxXzZ_]+\s*$")


def widths_of(body):
    widths = {}
    ports = {}
    for kind, _, high, low, names in DECLARATION.findall(body):
        width = abs(int(high) - int(low)) + 1 if high else 1
        for name in names.split(","):
            widths[name.strip()] = width
            if kind != "wire":
                ports[name.strip()] = width
    return widths, ports


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def expression_width(text, widths):
    text = text.strip()
    if not text:
        return 0
    if text.startswith("{") and text.endswith("}"):
        return sum(expression_width(part, widths) for part in split_top(text[1:-1]))
    constant = CONSTANT.match(text)
    if constant:
        return int(constant.group(1))
    term = TERM.match(text)
    if not term:
        raise ValueError(f"unparsed connection {text}")
    if term.group(2):
        return abs(int(term.group(3)) - int(term.group(5))) + 1 if term.group(5) else 1
    return widths.get(term.group(1), 1)


def check_connections(text, defined):
    # Ports of every instance of a module that the netlists define
    faults = []
    bodies = {}
    for body in re.split(r"^\s*endmodule\b", text, flags=re.M):
        header = MODULE.search(body)
        if header:
            bodies[header.group(1)] = body
    for parent, body in bodies.items():
        widths, _ = widths_of(body)
        for child in defined:
            for match in re.finditer(rf"^\s*{child}\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
                instance, connections = match.group(1), match.group(2)
                seen = set()
                for connection in split_top(connections):
                    port = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
                    if not port:
                        faults.append(f"{parent}/{instance}: unparsed connection {connection.strip()[:60]}")
                        continue
                    seen.add(port.group(1))
                    want = defined[child].get(port.group(1))
                    if want is None:
                        faults.append(f"{parent}/{instance}: {child} has no port {port.group(1)}")
                        continue
                    try:
                        got = expression_width(port.group(2), widths)
                    except ValueError as error:
                        faults.append(f"{parent}/{instance}: {error}")
                        continue
                    if got != want:
                        faults.append(f"{parent}/{instance}: {port.group(1)} has {got} bits, {child} declares {want}")
                for port in sorted(set(defined[child]) - seen):
                    faults.append(f"{parent}/{instance}: port {port} unconnected")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="netlist, one or more")
    parser.add_argument("--out", action="append", required=True, help="copy of each netlist")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", required=True, help="file list to write")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    if len(args.netlist) != len(args.out):
        sys.exit("FAIL: one --out for each --netlist")

    models = pathlib.Path(args.models)
    ports = read_models(models)
    faults = check_families(ports)

    macro_names = set()
    for path in args.macro_models:
        if not pathlib.Path(path).is_file():
            sys.exit(f"FAIL: macro model {path} is missing")
        macro_names.update(m.group(1) for m in MODULE.finditer(pathlib.Path(path).read_text()))

    # Threshold flavours share one function, so every flavour's instances
    # are simulated with the regular-threshold model of the same cell.
    modules = {}
    renamed = {}
    texts = []
    for source in args.netlist:
        path = pathlib.Path(source)
        if not path.is_file():
            sys.exit(f"FAIL: netlist {path} is missing")
        text = path.read_text()
        modules.update(modules_of(text))
        texts.append(text)

    masters = {}
    for cells in modules.values():
        for master, _ in cells:
            masters[master] = masters.get(master, 0) + 1

    missing = []
    for master, count in sorted(masters.items()):
        if master in modules or master in macro_names:
            continue
        kit = KIT_CELL.match(master)
        if not kit:
            missing.append(f"{master} ({count})")
            continue
        regular = f"{kit.group(1)}_ASAP7_75t_R"
        if regular not in ports:
            missing.append(f"{master} ({count})")
        elif regular != master:
            renamed[master] = regular
    if missing:
        faults.append("no model for " + ", ".join(missing))

    defined = {}
    for text in texts:
        for body in re.split(r"^\s*endmodule\b", text, flags=re.M):
            header = MODULE.search(body)
            if header and header.group(1) != args.top:
                defined[header.group(1)] = widths_of(body)[1]
    for text in texts:
        faults.extend(check_connections(text, defined))

    if args.top not in modules:
        faults.append(f"top module {args.top} is not in the netlists")
    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        sys.exit(1)

    flavour = re.compile(r"\b(\w+_ASAP7_75t_)(L|SL)\b")
    for text, out in zip(texts, args.out):
        pathlib.Path(out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(out).write_text(flavour.sub(lambda m: m.group(1) + "R", text))

    # Bank count from the macros of every module that holds them
    banks = {}
    for name, cells in modules.items():
        count = sum(1 for master, _ in cells if master == "fakeram_256x128")
        maps = sum(1 for master, _ in cells if master == "fakeram7_64x28")
        if count or maps:
            if count != maps:
                sys.exit(f"FAIL: {name} has {count} bank macros and {maps} map macros")
            banks[name] = count
    if len(set(banks.values())) > 1:
        sys.exit(f"FAIL: bank counts differ between modules: {banks}")

    with open(args.files, "w") as stream:
        for name in MODEL_FILES:
            stream.write(f"{models / name}\n")
        for path in args.out:
            stream.write(f"{pathlib.Path(path).resolve()}\n")

    def flat(name):
        return sum(flat(m) if m in modules else 1 for m, _ in modules[name])

    summary = {
        "top": args.top,
        "flat_instances": flat(args.top),
        "banks": next(iter(banks.values()), 0),
        "instances": sum(masters.values()),
        "kit_masters": len([m for m in masters if KIT_CELL.match(m)]),
        "flavour_renamed": sum(masters[m] for m in renamed),
        "submodules": {name: sum(1 for cells in modules.values() for m, _ in cells if m == name)
                       for name in modules if name != args.top},
        "scan_flops": {name: sum(1 for m, _ in cells if m.startswith("SDFH")) for name, cells in modules.items()},
        "other_flops": {name: sorted(f"{i} ({m})" for m, i in cells if re.match(r"(DFF|SDFL|DHL|DLL)", m))
                        for name, cells in modules.items()},
    }
    pathlib.Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"netlist {args.top}: {summary['flat_instances']} instances when flat, {summary['kit_masters']} cell types, "
          f"{summary['flavour_renamed']} on regular-threshold models, {summary['banks']} banks")


if __name__ == "__main__":
    main()
