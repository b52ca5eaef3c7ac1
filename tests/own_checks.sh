#!/bin/bash
# Run the project's own sign-off checks

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${OWNCHECKS_BUILD:-$root/build/ownchecks}
mkdir -p "$build"

# check name, key of its result, script
checks=(
  "scan scan_chains tests/scan/run.sh"
  "xcheck xcheck_outputs tests/xcheck/run.sh"
  "slvt slvt_share tests/metrics/slvt_share.py"
  "gating clock_gating tests/metrics/clock_gating.py"
  "utilization utilization tests/metrics/utilization.py"
  "idle-power idle_power tests/metrics/idle_power.sh"
  "latency return_latency tests/metrics/latency.sh"
)
only=${1:-}

: > "$build/results.txt"
: > "$build/pending.txt"
failed=0
for entry in "${checks[@]}"; do
  read -r name key script <<< "$entry"
  [ -z "$only" ] || [ "$only" = "$name" ] || continue
  echo "own-checks: $name"
  log=$build/$name.log
  (cd "$root" && "$root/$script") 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  result=$(grep "^RESULT $key " "$log" | tail -n 1)

  # A check that printed no result, or whose exit disagrees with it, has failed.
  if [ -z "$result" ]; then
    result="RESULT $key FAIL the check ended with exit $status and no result"
  elif [ "$status" -ne 0 ] && [[ "$result" == "RESULT $key PASS"* ]]; then
    result="RESULT $key FAIL the check passed but ended with exit $status"
  fi
  echo "$result" >> "$build/results.txt"
  if [[ "$result" != "RESULT $key PASS"* ]]; then
    failed=$((failed + 1))
    printf '%-40s%s\n' "$key" "${result#RESULT $key FAIL }" >> "$build/pending.txt"
  fi
done

echo "own-checks: results"
sed 's/^RESULT /  /' "$build/results.txt"
if [ "$failed" -gt 0 ]; then
  echo "own-checks: $failed missed; rows for signoff/pending are in $build/pending.txt"
  exit 1
fi
echo "own-checks: all passed"
