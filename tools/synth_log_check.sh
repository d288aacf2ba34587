#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# synth_log_check.sh    Fail a synthesis log on skipped constraint lines
# ------------------------------------------------------------------------------

set -euo pipefail

log=${1:?usage: synth_log_check.sh LOG}
if [[ ! -s $log ]]; then
  echo "synth_log_check: $log is missing or empty" >&2
  exit 1
fi

# Synthesis only warns about an SDC line that it cannot run (SDC-002), and
# then builds the ports' logic without their budgets.
if grep -n "SDC-002" "$log"; then
  echo "synth_log_check: synthesis skipped constraint lines in $log" >&2
  exit 1
fi
if ! grep -E "FLOW-040|FLOW-042|FLOW-046" "$log"; then
  echo "synth_log_check: $log has no result line" >&2
  exit 1
fi
