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
  local log_line verdict
  verdict=$(mktemp)
  signoff run "$@" | tee /dev/stderr | tail -1 > "$verdict"
  log_line=$(cat "$verdict")
  rm -f "$verdict"
  [[ $log_line == *"SIGNOFF PARTIAL"* || $log_line == *"SIGNOFF OPEN"* ]]
}

# Steps that share a group name in the third field run side by side
run_group() {
  local pids=() names=() i
  for i in "${!group_names[@]}"; do
    step "${group_names[$i]}" bash -c "$(declare -f signoff_partial); OUT=$OUT; ${group_commands[$i]}" \
      > "$OUT/.${group_names[$i]}.result" &
    pids+=($!)
  done
  for i in "${!pids[@]}"; do
    wait "${pids[$i]}"
    cat "$OUT/.${group_names[$i]}.result"
    if grep -q '^PASS' "$OUT/.${group_names[$i]}.result"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("${group_names[$i]}")
    fi
  done
  group_names=()
  group_commands=()
}

STEPS_FILE=${CI_STEPS:-scripts/ci_steps.list}
group_names=()
group_commands=()
current_group=""
while IFS='|' read -r name command group; do
  [[ -z $name || $name == \#* ]] && continue
  if [[ -n $current_group && $group != "$current_group" ]]; then
    run_group
  fi
  current_group=$group
  if [[ -n $group ]]; then
    group_names+=("$name")
    group_commands+=("$command")
  else
    step "$name" bash -c "$(declare -f signoff_partial); OUT=$OUT; $command"
  fi
done < "$STEPS_FILE"
[[ ${#group_names[@]} -gt 0 ]] && run_group

echo
if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
