#!/bin/bash
# Scan shift through every chain of the layout's netlist

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${OWNCHECKS_BUILD:-$root/build/ownchecks}/scan
here=$root/tests/scan
threads=2

fail() {
  echo "scan: $1"
  echo "RESULT scan_chains FAIL $2"
  exit 1
}

# take the final netlist, else the placed one
netlist=${NETLIST:-}
if [ -z "$netlist" ]; then
  netlist=$root/build/layout/final.v
  [ -f "$netlist" ] || netlist=$root/build/layout/place.v
fi
[ -f "$netlist" ] || fail "missing $netlist" "no layout netlist"
: "${FLOW_HOME:?must point at the flow scripts that hold the ASAP7 platform}"
source "$root/tools/check_sim.sh"
mkdir -p "$build"
echo "scan: netlist $netlist"

# list the netlist with the kit's cell models and the macro models
python3 "$here/kit_models.py" --out "$build/cells.v" || fail "no cell models" "the kit's cell models are missing"
cycles=$(python3 "$here/check_chains.py" --netlist "$netlist") || fail "$cycles" "the netlist could not be read"
{
  echo "$build/cells.v"
  ls "$root"/tb/macros/*.sv
  echo "$netlist"
  echo "$here/npe_scan_tb.sv"
} > "$build/files.f"

# shift a pattern through all chains, in phase and with either clock ahead
results=()
for skew in 0 -2 2; do
  log=$build/run_skew$skew.log
  (cd "$root" && gate_sim "$build/files.f" npe_scan_tb "$threads" "$build/cache" "+cycles=$cycles" \
    "+fab_skew_ns=$skew") > "$log" 2>&1
  status=$?
  grep -E '^SCAN (shifting|done)' "$log"
  [ "$status" -eq 0 ] || fail "the simulator exited with $status, see $log" "the shift simulation failed"
  result=$(python3 "$here/check_chains.py" --netlist "$netlist" --log "$log")
  status=$?
  echo "$result" | grep -v '^RESULT'
  [ "$status" -eq 0 ] || { echo "$result" | grep '^RESULT' | sed "s/ FAIL / FAIL fab_clk ${skew} ns after core_clk: /"; exit 1; }
  results+=("$(echo "$result" | sed -n 's/^RESULT scan_chains PASS //p')")
done
echo "RESULT scan_chains PASS ${results[0]}, in phase and with either clock 2 ns ahead"
