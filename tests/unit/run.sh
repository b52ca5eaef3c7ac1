#!/bin/bash
# Wrapper unit tests

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit
threads=4
failures=0

# Take the four-state simulator's command from the tool settings
simulator=${SIM:-$(make -s -f "$root/tools/tools.mk" --eval 'print-sim: ; @echo $(SIM)' print-sim)}
if [ -z "$simulator" ]; then
  echo "FAIL: no simulator command in tools/tools.mk"
  exit 1
fi

# Hold the simulator to four CPUs, since it starts a thread for every CPU it may use
cpus=$(python3 -c "import os; print(','.join(str(cpu) for cpu in sorted(os.sched_getaffinity(0))[:$threads]))")

# The clock gate runs on the PDK's own cell model
: "${FLOW_HOME:?must point at the flow scripts that hold the ASAP7 platform}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fifo_files=(
  "$root/rtl/npe_sync.sv"
  "$root/rtl/npe_clock_gate.sv"
  "$root/rtl/npe_async_fifo.sv"
  "$cells"
  "$root/tests/unit/npe_async_fifo_tb.sv"
)
jitter_files=(
  "$root/tests/unit/npe_sync_jitter.sv"
  "$root/rtl/npe_clock_gate.sv"
  "$root/rtl/npe_async_fifo.sv"
  "$cells"
  "$root/tests/unit/npe_async_fifo_tb.sv"
)
sram_files=(
  "$root"/rtl/npe_sram_*.sv
  "$root"/tb/macros/*.sv
  "$root/tests/unit/npe_sram_check.sv"
  "$root/tests/unit/npe_sram_tb.sv"
)

# Judge a run by its exit status and its last summary line
judge() {
  local label=$1
  local status=$2
  local log=$3
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [[ "$summary" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
    echo "PASS $label: $summary"
  else
    echo "FAIL $label: ${summary:-no summary line}, exit status $status, see $log"
    failures=$((failures + 1))
  fi
}

# Build a testbench in Verilator
build_verilator() {
  local name=$1
  local top=$2
  shift 2
  local dir=$build/$name/verilator
  rm -rf "$dir"
  mkdir -p "$dir"
  echo "building $name in Verilator"
  if ! verilator --binary --timing -j "$threads" --x-initial unique --x-assign unique \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --Mdir "$dir" --top-module "$top" -o "$top" "$@" > "$dir/build.log" 2>&1; then
    echo "FAIL $name: Verilator build, see $dir/build.log"
    failures=$((failures + 1))
    return 1
  fi
}

# Run a Verilator build with one seed
run_verilator() {
  local name=$1
  local top=$2
  local seed=$3
  local dir=$build/$name/verilator
  local log=$dir/seed$seed.log
  local status=0
  [ -x "$dir/$top" ] || return
  (cd "$dir" && timeout 300 "./$top" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2) > "$log" 2>&1 || status=$?
  judge "$name seed $seed (Verilator)" "$status" "$log"
}

# Compile and run in the simulator with one seed, in four states
run_simulator() {
  local name=$1
  local top=$2
  local seed=$3
  shift 3
  local dir=$build/$name/sim
  local log=$dir/seed$seed.log
  local status=0
  mkdir -p "$dir"
  printf '%s\n' "$@" > "$dir/files.f"
  echo "running $name in the simulator"
  (cd "$dir" && timeout 600 taskset -c "$cpus" $simulator -f files.f --top "$top" --seed "$seed" +seed="$seed") > "$log" 2>&1 || status=$?
  judge "$name seed $seed (simulator)" "$status" "$log"
}

# Asynchronous FIFO
if build_verilator fifo npe_async_fifo_tb "${fifo_files[@]}"; then
  for seed in 1 2 3; do
    run_verilator fifo npe_async_fifo_tb "$seed"
  done
fi
run_simulator fifo npe_async_fifo_tb 1 "${fifo_files[@]}"

# Asynchronous FIFO with uncertain synchronizer sampling
if build_verilator fifo_jitter npe_async_fifo_tb "${jitter_files[@]}"; then
  for seed in 1 2 3; do
    run_verilator fifo_jitter npe_async_fifo_tb "$seed"
  done
fi
run_simulator fifo_jitter npe_async_fifo_tb 1 "${jitter_files[@]}"

# SRAM wrappers on the macro models
if build_verilator sram npe_sram_tb "${sram_files[@]}"; then
  for seed in 1 2; do
    run_verilator sram npe_sram_tb "$seed"
  done
fi
run_simulator sram npe_sram_tb 1 "${sram_files[@]}"

if [ "$failures" -ne 0 ]; then
  echo "unit tests: $failures failed"
  exit 1
fi
echo "unit tests: all passed"
