#!/bin/bash
# Own checks on their bad inputs

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/cases
build=${CASES_BUILD:-$root/build/cases}
layout=${CASES_LAYOUT:-$root/build/layout}

cases=(scan-cut scan-lockup xcheck-reset slvt-rename gating-open utilization-placed utilization-outline idle-open-gates
       idle-swapped latency-sync occupancy-850 floorplan-edges)

# run every case when none is named
if [ $# -eq 0 ]; then
  failed=()
  start=$(date +%s)
  for name in "${cases[@]}"; do
    "$0" "$name" || failed+=("$name")
  done
  seconds=$(($(date +%s) - start))
  if [ ${#failed[@]} -gt 0 ]; then
    echo "cases: ${#failed[@]} of ${#cases[@]} failed in $seconds s: ${failed[*]}"
    exit 1
  fi
  echo "cases: all ${#cases[@]} passed in $seconds s"
  exit 0
fi

name=$1
work=$build/$name
fail() {
  echo "case $name: FAIL, $1"
  exit 1
}
[[ " ${cases[*]} " == *" $name "* ]] || fail "no such case; the cases are ${cases[*]}"

# pick the final layout, else the placed one
netlist=$layout/final.v
def=$layout/final.def
if [ ! -f "$netlist" ]; then
  netlist=$layout/place.v
  def=$layout/place.def
fi
rm -rf "$work"
mkdir -p "$work"
: "${FLOW_HOME:?must point at the flow scripts that hold the ASAP7 platform}"

# The check must end in its own FAIL line with the expected wording, so that a check that
# could not run does not count as a catch.
expect_failure() {
  local key=$1
  local pattern=$2
  shift 2
  local log=$work/check.log
  echo "case $name: running $*"
  (cd "$root" && "$@") > "$log" 2>&1
  local status=$?
  local result
  result=$(grep "^RESULT $key " "$log" | tail -n 1)
  [ -n "$result" ] || fail "the check printed no result (exit $status), see $log"
  echo "case $name: ${result#RESULT }"
  [ "$status" -ne 0 ] || fail "the check passed the bad input (exit 0)"
  [[ "$result" =~ ^RESULT\ $key\ FAIL\ $pattern ]] || fail "the check failed for another reason, see $log"
  echo "case $name: pass, the check failed on the bad input"
}

# copy the RTL and apply one patch to it
patched_rtl() {
  cp -r "$root/rtl" "$work/rtl"
  patch -s -d "$work" -p1 --fuzz=0 --no-backup-if-mismatch < "$here/$1" || fail "$1 does not apply to the RTL"
}

echo "case $name: layout $layout"
case $name in
  scan-cut)
    python3 "$here/cut_chain.py" --chain 3 --netlist "$netlist" --out "$work/netlist.v" || fail "no bad netlist"
    NETLIST=$work/netlist.v OWNCHECKS_BUILD=$work expect_failure scan_chains "fab_clk 0 ns after core_clk: " \
      tests/scan/run.sh
    ;;
  scan-lockup)
    python3 "$here/cut_chain.py" --chain 1 --bypass-lockup --netlist "$netlist" --out "$work/netlist.v" \
      || fail "no bad netlist"
    NETLIST=$work/netlist.v OWNCHECKS_BUILD=$work expect_failure scan_chains "fab_clk -?2 ns after core_clk: " \
      tests/scan/run.sh
    ;;
  xcheck-reset)
    patched_rtl axi_arvalid_no_reset.patch
    RTL_DIR=$work/rtl OWNCHECKS_BUILD=$work expect_failure xcheck_outputs \
      "[0-9]+ samples with an unknown control output" tests/xcheck/run.sh
    ;;
  slvt-rename)
    python3 "$here/bad_netlist.py" slvt --netlist "$netlist" --out "$work/netlist.v" || fail "no bad netlist"
    expect_failure slvt_share "[0-9.]+ % of [0-9]+ standard cells are SLVT" \
      tests/metrics/slvt_share.py --netlist "$work/netlist.v"
    ;;
  gating-open)
    python3 "$here/bad_netlist.py" open-gates --netlist "$netlist" --out "$work/netlist.v" || fail "no bad netlist"
    expect_failure clock_gating "[0-9.]+ % of [0-9]+ flip-flops are behind clock gates" \
      tests/metrics/clock_gating.py --netlist "$work/netlist.v"
    ;;
  utilization-placed)
    cp "$layout/place.def" "$work/floorplan.def" || fail "no placed DEF"
    expect_failure utilization "starting utilization [0-9.]+ % is not" \
      tests/metrics/utilization.py --floorplan "$work/floorplan.def" --def "$def"
    ;;
  utilization-outline)
    # A layout in a fixed outline is held to it: the 850 MHz block's core is not its die.
    UTILIZATION_OUTLINE=266.49x168.48 expect_failure utilization "die [0-9.]+ x [0-9.]+ um is not the fixed outline" \
      tests/metrics/utilization.py --def "$def"
    ;;
  idle-open-gates)
    python3 "$here/bad_netlist.py" open-gates --netlist "$netlist" --out "$work/netlist.v" || fail "no bad netlist"
    NETLIST=$work/netlist.v DEF=$def OWNCHECKS_BUILD=$work expect_failure idle_power \
      "the workload fails on the netlist" tests/metrics/idle_power.sh
    ;;
  idle-swapped)
    # Measure the real layout first, then judge the two reports of one corner the wrong way round,
    # with the other corner's as measured, for each corner in turn.
    echo "case $name: idle power of $netlist"
    (cd "$root" && NETLIST=$netlist DEF=$def OWNCHECKS_BUILD=$work tests/metrics/idle_power.sh) > "$work/power.log" 2>&1
    grep '^RESULT' "$work/power.log" | sed "s/^RESULT /case $name: real layout /"
    for corner in SS FF; do
      for window in busy idle; do
        [ -f "$work/power/power_${window}_$corner.json" ] || fail "no $window power report at $corner, see $work/power.log"
      done
    done
    expect_failure idle_power "idle standard-cell power" tests/metrics/power_ratio.py \
      --corner SS "$work/power/power_idle_SS.json" "$work/power/power_busy_SS.json" \
      --corner FF "$work/power/power_busy_FF.json" "$work/power/power_idle_FF.json"
    expect_failure idle_power "idle standard-cell power" tests/metrics/power_ratio.py \
      --corner SS "$work/power/power_busy_SS.json" "$work/power/power_idle_SS.json" \
      --corner FF "$work/power/power_idle_FF.json" "$work/power/power_busy_FF.json"
    ;;
  latency-sync)
    patched_rtl six_stage_synchronizers.patch
    RTL_DIR=$work/rtl OWNCHECKS_BUILD=$work expect_failure return_latency "[0-9.]+ to [0-9.]+ core cycles" \
      tests/metrics/latency.sh
    ;;
  occupancy-850)
    # The base block at its own 850 MHz period leaves the R channel idle about 15% of the time.
    CORE_PERIOD_NS=1.176 OWNCHECKS_BUILD=$work expect_failure axi_read_occupancy \
      "[0-9.]+ % of [0-9]+ fabric cycles carry an R beat" tests/metrics/axi_occupancy.sh
    ;;
  floorplan-edges)
    # Move the pins onto the edges that another block's settings give, and check against this block's.
    read -ra settings <<< "${FLOORPLAN_SETTINGS:-flow/settings.tcl flow/block_850.tcl}"
    read -ra other_settings <<< "${FLOORPLAN_OTHER_SETTINGS:-flow/settings.tcl flow/tall.tcl}"
    echo "case $name: pins on the edges of ${other_settings[*]}, checked with ${settings[*]}"
    (cd "$root" && python3 "$here/move_pins.py" --def "$layout/place.def" --settings "${other_settings[@]}" \
      --out "$work/place.def") || fail "no bad DEF"
    expect_failure floorplan "pins check: pin [^ ]+ (is on the [a-z]+ edge, not the|lies at)" \
      python3 flow/check_floorplan.py --floorplan "$layout/floorplan.def" --placed "$work/place.def" \
      --settings "${settings[@]}"
    ;;
esac
