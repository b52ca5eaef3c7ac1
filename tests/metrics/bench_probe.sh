#!/bin/bash
# Testbench runs with the tracker and AXI read probe

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=${SOURCE_DIR:-$root}
build=${PROBE_BUILD:-$root/build/probe}
period_ns=${CORE_PERIOD_NS:-1.176}
threads=4

if [ $# -lt 1 ]; then
  echo "usage: bench_probe.sh build | bench_probe.sh LOG PLUSARGS..."
  exit 2
fi
: "${FLOW_HOME:?must point at the flow scripts that hold the ASAP7 platform}"
mkdir -p "$build"

# Build the bench once, from the sources in $source_dir
if [ "$1" = build ]; then
  echo "probe: building the bench with the probe from $source_dir"
  {
    echo "$source_dir/rtl/npe_pkg.sv"
    for file in $(ls "$source_dir"/rtl/*.sv | sort); do
      [ "$file" = "$source_dir/rtl/npe_pkg.sv" ] || echo "$file"
    done
    echo "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    echo "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
    echo "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    sed "s|^|$source_dir/|" "$source_dir/tb/bench.f"
    echo "$root/tests/metrics/npe_bench_probe.sv"
  } > "$build/files.f"
  rm -rf "$build/verilator"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --x-assign unique --x-initial unique --top-module npe_bench_probe -j "$threads" \
      --Mdir "$build/verilator" -f "$build/files.f" > "$build/build.log" 2>&1; then
    echo "probe: FAIL, the build failed, see $build/build.log"
    exit 1
  fi
  echo "probe: built $build/verilator/Vnpe_bench_probe"
  exit 0
fi

# Run the built bench with the given plusargs at the core period
log=$1
shift
[ -x "$build/verilator/Vnpe_bench_probe" ] || { echo "probe: FAIL, no bench in $build, build it first"; exit 1; }
echo "probe: $* at $period_ns ns"
(cd "$source_dir" && timeout 600 "$build/verilator/Vnpe_bench_probe" "$@" +verilator+rand+reset+0 \
  +period_ns="$period_ns") > "$log" 2>&1
status=$?
last=$(grep -v '^- ' "$log" | grep -v '^PROBE' | grep -v '^\s*$' | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
  echo "probe: FAIL, the bench run failed (exit $status, last line: $last), see $log"
  exit 1
fi
grep '^FIGURE nodes_per_1000_cycles' "$log" | sed 's/^/probe: /'
