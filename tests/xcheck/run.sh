#!/bin/bash
# Unknown control outputs after reset, in the four-state simulator

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${OWNCHECKS_BUILD:-$root/build/ownchecks}/xcheck
rtl_dir=${RTL_DIR:-$root/rtl}
threads=2

fail() {
  echo "xcheck: $1"
  echo "RESULT xcheck_outputs FAIL $2"
  exit 1
}

: "${FLOW_HOME:?must point at the flow scripts that hold the ASAP7 platform}"
source "$root/tools/check_sim.sh"
mkdir -p "$build"

# list the RTL in design.json's order, the kit's cell models and the macro models
echo "xcheck: RTL from $rtl_dir"
{
  python3 -c "import json; print('\n'.join(json.load(open('$root/design.json'))['files']))" \
    | sed "s|^rtl/|$rtl_dir/|"
  echo "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
  echo "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  ls "$root"/tb/macros/*.sv
  echo "$root/tests/common/npe_port_env.sv"
  echo "$root/tests/xcheck/npe_xcheck_tb.sv"
} > "$build/files.f" || fail "no file list" "design.json could not be read"
while read -r file; do
  [ -f "$file" ] || fail "missing $file" "a source file is missing"
done < "$build/files.f"

# run from unknown registers and memories
(cd "$root" && rtl_sim "$build/files.f" npe_xcheck_tb "$threads" "$build/cache" 1) > "$build/run.log" 2>&1
status=$?
grep '^XCHECK' "$build/run.log"
summary=$(grep -E '^XCHECK [0-9]+ core and [0-9]+ fabric samples' "$build/run.log")
if [ "$status" -ne 0 ]; then
  fail "the simulator exited with $status, see $build/run.log" "the simulation failed"
fi
if [ "$(grep -c '^XCHECK PASS$' "$build/run.log")" -ne 1 ] || grep -q '^XCHECK FAIL' "$build/run.log"; then
  fail "see $build/run.log" "$(grep -m1 '^XCHECK FAIL' "$build/run.log" | sed 's/^XCHECK FAIL: //')"
fi
echo "RESULT xcheck_outputs PASS no control output unknown after reset (${summary#XCHECK })"
