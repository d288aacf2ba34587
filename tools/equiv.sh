#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# equiv.sh    Prove a layout netlist equal to the RTL
# ------------------------------------------------------------------------------

set -euo pipefail

: "${EQUIV_TOP:?}" "${EQUIV_SOURCES:?}" "${EQUIV_NETLIST:?}" "${EQUIV_LIBS:?}" "${EQUIV_DIR:?}"
: "${EQUIV_STAGES:=}" "${EQUIV_MACRO_LIBS:=}" "${EQUIV_REMOVE_PORTS:=}" "${EQUIV_CONSTANTS:=}"
: "${EQUIV_CLOCKS:=clk}" "${EQUIV_BUDGET:=1800}" "${EQUIV_THREADS:=4}"
: "${SYNTH:=gatesyn}" "${EQUIV:=eqcheck}"

# The checker refuses paths through links and inputs in its own folder
mkdir -p "$EQUIV_DIR"
work=$(readlink -f "$EQUIV_DIR")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"
cd "$work"

# ------------------------------------------------------------------------------
# Reference from the RTL
# ------------------------------------------------------------------------------

libs=()
for lib in $EQUIV_LIBS $EQUIV_MACRO_LIBS; do
  libs+=(--lib "$lib")
done
removed=()
for port in $EQUIV_REMOVE_PORTS; do
  removed+=(--remove-port "$port")
done
"$SYNTH" ref --top "$EQUIV_TOP" "${libs[@]}" "${removed[@]}" --threads "$EQUIV_THREADS" \
  --findings in/ref.findings -o in/ref.v $EQUIV_SOURCES

# ------------------------------------------------------------------------------
# Netlist without the removed outputs
# ------------------------------------------------------------------------------

python3 - "$EQUIV_NETLIST" in/net.v $EQUIV_REMOVE_PORTS <<'PY'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"port {port} is not in {source}")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text)
    if count != 1:
        sys.exit(f"no single output declaration of {port} in {source}")
open(target, "w").write(text)
PY

hints=""
if [[ -n $EQUIV_STAGES ]]; then
  cp -r "$EQUIV_STAGES" in/stages
  hints="hints: ['in/stages']"
fi

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

quoted() {
  local first=1
  printf '['
  for word in "$@"; do
    [[ $first == 1 ]] || printf ', '
    printf "'%s'" "$word"
    first=0
  done
  printf ']'
}

constants=""
if [[ -n $EQUIV_CONSTANTS ]]; then
  constants="constants: {$(echo "$EQUIV_CONSTANTS" | sed -E 's/ +/, /g; s/([A-Za-z_0-9]+)=([01])/\1: \2/g')}"
fi

cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: $(quoted $EQUIV_LIBS $EQUIV_MACRO_LIBS)
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted $EQUIV_CLOCKS)
$constants
$hints
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET
report_json: 'report.json'
log_file: 'equiv.log'
JOB

# Only exit 0 is a proof: 2 means no answer, which is not a pass.
set +e
"$EQUIV" --config job.yaml
status=$?
set -e
if [[ $status -ne 0 ]]; then
  echo "equiv: not proved (exit $status), see $work/equiv.log" >&2
  exit 1
fi
echo "equiv: $EQUIV_NETLIST proved equal to the RTL of $EQUIV_TOP"
