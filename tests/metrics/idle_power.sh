#!/bin/bash
# Idle power against sustained power

set -u
set -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${OWNCHECKS_BUILD:-$root/build/ownchecks}/power
threads=2
layout=$root/build/layout
here=$root/tests/metrics
rtl_dir=${RTL_DIR:-$root/rtl}
design=${DESIGN_JSON:-$root/design.json}
[[ $design == /* ]] || design=$root/$design
sdc=${POWER_SDC:-constraints/npe_func.sdc}

fail() {
  echo "idle_power: $1"
  echo "RESULT idle_power FAIL $2"
  exit 1
}

# pick the final layout, else the placed one
netlist=${NETLIST:-}
def=${DEF:-}
if [ -z "$netlist" ]; then
  if [ -f "$layout/final.v" ]; then
    netlist=$layout/final.v
    def=$layout/final.def
  else
    netlist=$layout/place.v
    def=$layout/place.def
  fi
fi
spef=${SPEF:-}
[ -z "$spef" ] && [ -f "${def%.def}.spef" ] && spef=${def%.def}.spef
for file in "$netlist" "$def"; do
  [ -f "$file" ] || fail "missing $file" "no layout to measure"
done
: "${FLOW_HOME:?must point at the flow scripts that hold the ASAP7 platform}"
source "$root/tools/check_sim.sh"
mkdir -p "$build"
echo "idle_power: netlist $netlist"

# list the bench on the netlist with the kit's models
# The bench's files and the first clock's period come from the design description, so that a
# grade's copy runs its own bench at its own period.
python3 "$root/tests/scan/kit_models.py" --out "$build/cells.v" || fail "no cell models" "the kit's cell models are missing"
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])") \
  || fail "no clock period in $design" "design.json could not be read"
{
  echo "$rtl_dir/npe_pkg.sv"
  echo "$build/cells.v"
  ls "$root"/tb/macros/*.sv
  echo "$netlist"
  python3 -c "import json, os; print('\n'.join(os.path.join('$root', name) for name in json.load(open('$design'))['bench']['files']))"
} > "$build/files.f" || fail "no file list" "the bench's files could not be listed"
while read -r file; do
  [ -f "$file" ] || fail "missing $file" "a source file is missing"
done < "$build/files.f"
echo "idle_power: bench from $design at $period ns, package from $rtl_dir"
workload=(+test=workload "+period_ns=$period")

# run the workload once for its windows
echo "idle_power: workload on the netlist"
(cd "$root" && gate_sim "$build/files.f" npe_tb "$threads" "$build/cache" "${workload[@]}") > "$build/workload.log" 2>&1
status=$?
[ "$status" -eq 0 ] && [ "$(grep -v '^\s*$' "$build/workload.log" | grep -c '^BENCH PASS$')" -eq 1 ] \
  || fail "the workload failed on the netlist (exit $status), see $build/workload.log" "the workload fails on the netlist"
figure() {
  local value
  value=$(sed -n "s/^FIGURE $1 \([0-9][0-9]*\)$/\1/p" "$2")
  [ -n "$value" ] || fail "no FIGURE $1 in $2" "the workload printed no $1"
  echo "$value"
}
busy_start=$(figure busy_start_ns "$build/workload.log") || exit 1
busy_end=$(figure busy_end_ns "$build/workload.log") || exit 1
idle_start=$(figure idle_start_ns "$build/workload.log") || exit 1
idle_end=$(figure idle_end_ns "$build/workload.log") || exit 1
echo "idle_power: busy $busy_start to $busy_end ns, idle $idle_start to $idle_end ns"
[ "$busy_end" -gt "$busy_start" ] && [ "$idle_end" -gt "$idle_start" ] || fail "empty window" "a window is empty"

# record each window's activity, then give it to the pins
# The idle window ends with the run, and its figures are whole nanoseconds, so
# the idle run goes on 1 ns longer to reach the bench's last lines wherever
# the end was rounded down; the window's length check allows 2 ns.
for window in busy idle; do
  eval "start=\$${window}_start"
  eval "end=\$${window}_end"
  stop=$((end * 1000))
  [ "$window" = idle ] && stop=$((stop + 1000))
  echo "idle_power: activity of the $window window"
  (cd "$root" && gate_activity "$build/files.f" npe_tb "$threads" "$build/cache" npe_tb.dut \
    "$((start * 1000))" "$stop" "$build/$window.saif" "${workload[@]}") > "$build/$window.log" 2>&1 \
    || fail "the $window run failed, see $build/$window.log" "the $window window could not be simulated"
  duration=$(sed -n 's/^(DURATION \([0-9]*\))$/\1/p' "$build/$window.saif")
  expected=$(((end - start) * 1000))
  [ -n "$duration" ] && [ "$((duration - expected))" -le 2000 ] && [ "$((expected - duration))" -le 2000 ] \
    || fail "the $window activity covers ${duration:-no} ps, not $expected" "the $window window was not recorded"
  python3 "$here/pin_activity.py" --netlist "$netlist" --saif "$build/$window.saif" --scope npe_tb/dut \
    --out "$build/${window}_pins.saif" || fail "pin activity failed" "the activity could not be put on the pins"
done

# The idle run goes on to the end of the workload, so its figures must repeat the first run's.
for name in busy_start_ns busy_end_ns idle_start_ns idle_end_ns; do
  [ "$(figure "$name" "$build/idle.log")" = "$(figure "$name" "$build/workload.log")" ] \
    || fail "the runs differ in $name" "the simulation did not repeat"
done

# compute both windows' power at the slow and the fast corner, with the layout tool's command from the tool settings
pnr=$(make -s -f "$root/tools/tools.mk" THREADS=$threads --eval 'print-pnr: ; @echo $(PNR)' print-pnr)
[ -n "$pnr" ] || fail "no layout tool command in tools/tools.mk" "the power could not be computed"
corners=(SS FF)
ratio_args=()
for corner in "${corners[@]}"; do
  echo "idle_power: power of both windows at $corner under $sdc, $([ -n "$spef" ] && echo "parasitics from $spef" || echo "placement parasitics")"
  # shellcheck disable=SC2086
  (cd "$root" && CORNER=$corner DEF=$def SDC=$sdc SPEF=$spef SCOPE=npe BUSY_SAIF=$build/busy_pins.saif \
    IDLE_SAIF=$build/idle_pins.saif OUT_DIR=$build $pnr "$here/power.tcl") > "$build/power_$corner.log" 2>&1 \
    || fail "the power run at $corner failed, see $build/power_$corner.log" "the power could not be computed at $corner"
  grep -E '^power:|^unannotated' "$build/power_$corner.log"
  [ "$(grep -cE '^unannotated\s+0$' "$build/power_$corner.log")" -eq 2 ] \
    || fail "pins without activity at $corner, see $build/power_$corner.log" "the activity did not reach every pin"
  ratio_args+=(--corner "$corner" "$build/power_busy_$corner.json" "$build/power_idle_$corner.json")
done

python3 "$here/power_ratio.py" "${ratio_args[@]}"
