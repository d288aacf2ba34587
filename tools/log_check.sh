#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# log_check.sh    Fail a layout log on unmatched constraints or errors
# ------------------------------------------------------------------------------

set -euo pipefail

log=${1:?usage: log_check.sh LOG}
if [[ ! -s $log ]]; then
  echo "log_check: $log is missing or empty" >&2
  exit 1
fi

# An object that a constraint names and the timer does not find, or a
# constraint that ends up covering nothing
unmatched='\[WARNING STA-[0-9]+\] .*(not found|does nothing)'
errors='^\[ERROR |FLOW-FAIL'

status=0
if grep -En "$unmatched" "$log"; then
  echo "log_check: constraints in $log name objects that do not exist" >&2
  status=1
fi
if grep -En "$errors" "$log"; then
  echo "log_check: $log has errors" >&2
  status=1
fi
if ! grep -q "^FLOW-DONE" "$log"; then
  echo "log_check: $log did not reach the end of its stage" >&2
  status=1
fi
exit $status
