#!/bin/bash
# AXI read data bus occupancy in the workload run

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${OWNCHECKS_BUILD:-$root/build/ownchecks}/occupancy
period_ns=${CORE_PERIOD_NS:-1.176}

fail() {
  echo "occupancy: $1"
  echo "RESULT axi_read_occupancy FAIL $2"
  exit 1
}

# build the bench with the probe, then run the workload at the core period
echo "occupancy: sources from ${SOURCE_DIR:-$root}, core period $period_ns ns"
export PROBE_BUILD=$build CORE_PERIOD_NS=$period_ns
bash "$root/tests/metrics/bench_probe.sh" build || fail "see $build/build.log" "the bench did not build"
bash "$root/tests/metrics/bench_probe.sh" "$build/workload.log" +test=workload "$@" \
  || fail "see $build/workload.log" "the workload run failed"
python3 "$root/tests/metrics/axi_occupancy.py" "$build/workload.log"
