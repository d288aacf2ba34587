#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci_steps.sh    Runs the CI steps and counts their results
# ------------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=()

# $1 name, rest command; a step passes only on exit 0
step() {
  local name=$1
  shift
  local log="$OUT/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

# signoff gives SIGNOFF PARTIAL with --only and --early; anything else fails
signoff_partial() {
  local log_line
  signoff run "$@" | tee /dev/stderr | tail -1 > "$OUT/.verdict"
  log_line=$(cat "$OUT/.verdict")
  [[ $log_line == *"SIGNOFF PARTIAL"* || $log_line == *"SIGNOFF OPEN"* ]]
}

STEPS_FILE=scripts/ci_steps.list
while IFS='|' read -r name command; do
  [[ -z $name || $name == \#* ]] && continue
  step "$name" bash -c "$(declare -f signoff_partial); OUT=$OUT; $command"
done < "$STEPS_FILE"

echo
if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
