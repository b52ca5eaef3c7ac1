#!/bin/bash
# Top-level testbench runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb}
threads=4
period_ns=${CORE_PERIOD_NS:-1.176}
passed=0
failed=0

# Each entry is one run's plusargs
runs=(
  "+test=workload"
  "+test=dedup"
  "+test=limits"
  "+test=errors"
  "+test=axi +seed=3"
  "+test=credits"
  "+test=config"
  "+test=core_reset"
  "+test=fab_reset"
  "+test=resets"
  "+test=release"
  "+test=mixed +seed=5"
  "+test=residency"
  "+test=bound_rate +latency=fixed"
  "+test=bound_rate +latency=random +seed=1"
)
# Sign-off's bench takes the first twelve runs from the design description, the most that its
# design check accepts; the last three run here and in each block's sign-off target.

# Pick simulators: all, verilator or four-state; a second word picks runs by name, separated by spaces
simulators=${1:-all}
only=${2:-}

picked() {
  local name=$1
  local word
  [ -z "$only" ] && return 0
  for word in $only; do
    [ "$name" = "$word" ] || [ "$name" = "test=$word" ] && return 0
  done
  return 1
}

: "${FLOW_HOME:?must point at the flow scripts that hold the ASAP7 platform}"
mkdir -p "$build/logs"

# Write the file list, with the kit's models of the clock gate and the reset select cells in place
files=$build/files.f
{
  echo "$root/rtl/npe_pkg.sv"
  for file in $(ls "$root"/rtl/*.sv | sort); do
    [ "$file" = "$root/rtl/npe_pkg.sv" ] || echo "$file"
  done
  echo "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
  echo "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  sed "s|^|$root/|" "$root/tb/bench.f"
} > "$files"

# Judge a log: its last line of its own is BENCH PASS, and nothing failed
judge() {
  local label=$1
  local status=$2
  local log=$3
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '\$error' "$log"; then
    echo "PASS  $label"
    passed=$((passed + 1))
  else
    echo "FAIL  $label (exit $status, last line: $last)"
    grep -m 5 'BENCH FAIL' "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# The resets run starts from random register and memory contents
start_state() {
  local simulator=$1
  local name=$2
  case $name in
    test=resets*)
      [ "$simulator" = verilator ] && echo "+verilator+rand+reset+2 +verilator+seed+$index" || echo random
      ;;
    *)
      [ "$simulator" = verilator ] && echo "+verilator+rand+reset+0" || echo none
      ;;
  esac
}

run_name() {
  echo "$1" | sed -e 's/^+//' -e 's/ +/,/g'
}

if [ "$simulators" = all ] || [ "$simulators" = verilator ]; then
  echo "Building the bench in Verilator"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --x-assign unique --x-initial unique --top-module npe_tb -j "$threads" \
      --Mdir "$build/verilator" -f "$files" > "$build/logs/verilator_build.log" 2>&1; then
    echo "FAIL  Verilator build, see $build/logs/verilator_build.log"
    failed=$((failed + ${#runs[@]}))
  else
    index=0
    for run in "${runs[@]}"; do
      index=$((index + 1))
      name=$(run_name "$run")
      picked "$name" || continue
      log=$build/logs/verilator_$name.log
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      (cd "$root" && timeout 300 "$build/verilator/Vnpe_tb" $run $(start_state verilator $name) \
        +period_ns=$period_ns) > "$log" 2>&1
      status=$?
      seconds=$(echo "$(date +%s.%N) - $start" | bc)
      judge "verilator $name (${seconds%???????} s)" "$status" "$log"
    done
  fi
fi

if [ "$simulators" = all ] || [ "$simulators" = four-state ]; then
  echo "Running the bench in the four-state simulator"
  index=0
  for run in "${runs[@]}"; do
    index=$((index + 1))
    name=$(run_name "$run")
    picked "$name" || continue
    log=$build/logs/four_state_$name.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    (cd "$root" && timeout 900 bash -c 'source tools/bench_sim.sh && four_state_run "$@"' run \
      "$files" "$index" "$(start_state four-state $name)" "$threads" "$build/four-state-cache" $run \
      +period_ns=$period_ns) > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    judge "four-state $name (${seconds%???????} s)" "$status" "$log"
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
