#!/bin/bash
# Return-to-request latency in an RTL simulation

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${OWNCHECKS_BUILD:-$root/build/ownchecks}/latency
rtl_dir=${RTL_DIR:-$root/rtl}
period_ns=${CORE_PERIOD_NS:-1.176}
threads=2

fail() {
  echo "latency: $1"
  echo "RESULT return_latency FAIL $2"
  exit 1
}

: "${FLOW_HOME:?must point at the flow scripts that hold the ASAP7 platform}"
source "$root/tools/check_sim.sh"
mkdir -p "$build"

# list the RTL, the kit's cell models, the macro models and the bench
{
  python3 -c "import json; print('\n'.join(json.load(open('$root/design.json'))['files']))" \
    | sed "s|^rtl/|$rtl_dir/|"
  echo "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
  echo "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  ls "$root"/tb/macros/*.sv
  echo "$root/tests/common/npe_port_env.sv"
  echo "$root/tests/metrics/npe_latency_tb.sv"
} > "$build/files.f" || fail "no file list" "design.json could not be read"

# walk chains one at a time and time each child's read
echo "latency: RTL from $rtl_dir, one node per level"
(cd "$root" && rtl_sim "$build/files.f" npe_latency_tb "$threads" "$build/cache" 1 +period_ns="$period_ns" "$@") \
  > "$build/run.log" 2>&1
status=$?
grep -E '^LATENCY [0-9]+ (walks|samples)' "$build/run.log"
[ "$status" -eq 0 ] || fail "the simulator exited with $status, see $build/run.log" "the simulation failed"
python3 "$root/tests/metrics/latency_summary.py" "$build/run.log"
