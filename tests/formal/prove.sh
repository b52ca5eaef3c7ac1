#!/usr/bin/env bash
# Mutant equivalence proofs

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
name=${1:?proof name}
out=${FORMAL_DIR:-$root/build/formal}/$name
seconds=${FORMAL_SECONDS:-600}

# describe the proof
wrapper=
method=miter
sizes=
gold_parameters=
gate_parameters=
gate_patch=
expose="w:*"
expect=proved

case $name in
  # mutant 99, the frontier's control gate enable
  frontier_gate|frontier_gate_bad)
    unit=npe_decoder_frontier
    gate_patch=tests/formal/mutant_99.patch
    expose="w:* w:read_pending_odd %d w:u_control_gate.u_icg.open_q %d"
    if [[ $name == *_bad ]]; then
      gate_patch=tests/cases/formal/frontier_gate_no_request.patch
    fi
    ;;
  # mutant 29, the tracker entry's header load
  entry_header|entry_header_bad)
    unit=npe_dedup_entry
    wrapper=npe_entry_reads
    gate_patch=tests/formal/mutant_29.patch
    gold_parameters="-G RETURN_RULE=0 -G SCAN_RULE=0"
    gate_parameters=$gold_parameters
    expose="w:* w:u_entry.base %d w:u_entry.mask %d w:u_entry.u_header_gate.u_icg.open_q %d"
    if [[ $name == *_bad ]]; then
      gate_patch=tests/cases/formal/entry_header_no_take.patch
    fi
    ;;
  # mutant 30, the mask of a lost read
  entry_mask|entry_mask_bad|entry_mask_free|entry_mask_scan)
    unit=npe_dedup_entry
    wrapper=npe_entry_reads
    gate_patch=tests/formal/mutant_30.patch
    expose="w:* w:u_entry.base %d w:u_entry.mask %d w:u_entry.u_header_gate.u_icg.open_q %d"
    if [[ $name == *_bad ]]; then
      gate_patch=tests/cases/formal/entry_mask_bit.patch
    fi
    if [[ $name == *_free ]]; then
      gold_parameters="-G RETURN_RULE=0"
      gate_parameters="-G RETURN_RULE=0"
    fi
    if [[ $name == *_scan ]]; then
      gold_parameters="-G SCAN_RULE=0"
      gate_parameters="-G SCAN_RULE=0"
    fi
    ;;
  # header fields that an error makes unread
  children_error|children_error_bad)
    unit=npe_decoder_children
    wrapper=npe_children_reads
    gold_parameters="-G OTHER_HEADER=0"
    gate_parameters="-G OTHER_HEADER=1"
    # The stage registers hold the other header after an error, so only the outputs are compared.
    expose=
    if [[ $name == *_bad ]]; then
      gate_parameters="-G OTHER_HEADER=2"
    fi
    ;;
  # push fields that the frontier leaves unread
  frontier_reads|frontier_reads_bad)
    unit=npe_decoder_frontier
    wrapper=npe_frontier_reads
    gold_parameters="-G OTHER_PUSH=0"
    gate_parameters="-G OTHER_PUSH=1"
    if [[ $name == *_bad ]]; then
      gate_parameters="-G OTHER_PUSH=2"
    fi
    ;;
  # mutant 25, the error reports of tracker copies
  copy_errors|copy_errors_bad|copy_errors_reach|copy_errors_full)
    method=induction
    wrapper=npe_copy_errors
    sizes="TRACKER_DEPTH=2 TRACKER_ENGINE_ENTRIES=2 WALKS=2"
    if [[ $name == *_bad ]]; then
      gate_patch=tests/cases/formal/copy_errors_header.patch
    fi
    if [[ $name == *_reach ]]; then
      gold_parameters="-G REACH=1"
    fi
    if [[ $name == *_full ]]; then
      sizes=
    fi
    ;;
  *)
    echo "prove: unknown proof $name" >&2
    exit 2
    ;;
esac

if [[ $name == *_bad || $name == *_free || $name == *_scan || $name == *_reach ]]; then
  expect=refuted
fi

top=${wrapper:-$unit}
rm -rf "$out"
mkdir -p "$out/gold" "$out/gate"
echo "prove: $name, $top, expecting it $expect, in $out"

if [[ $method == induction ]]; then
  exec "$root/tests/formal/induct.sh" "$name" "$top" "$expect" "$out" "$seconds" "$gate_patch" "$sizes" "$gold_parameters"
fi

# copy the unit, and apply the mutant to the gate copy
cp "$root/rtl/$unit.sv" "$out/gold/$unit.sv"
cp "$root/rtl/$unit.sv" "$out/gate/$unit.sv"
if [[ -n $gate_patch ]]; then
  echo "prove: applying $gate_patch"
  patch --quiet -p2 "$out/gate/$unit.sv" < "$root/$gate_patch"
  if cmp -s "$out/gold/$unit.sv" "$out/gate/$unit.sv"; then
    echo "RESULT formal_$name FAIL the patch left the unit as it was"
    exit 1
  fi
fi

# build each side, with the macros cut out and the registers as outputs where they must agree
for side in gold gate; do
  parameters=gold_parameters
  [[ $side == gate ]] && parameters=gate_parameters
  script="read_slang --ignore-assertions --top $unit $root/rtl/npe_pkg.sv $root/tests/formal/npe_formal_cells.sv"
  script+=" $root/rtl/npe_clock_gate.sv $root/rtl/npe_sram_256x34.sv $out/$side/$unit.sv;"
  if [[ -n $wrapper ]]; then
    script+=" read_slang --top $wrapper ${!parameters} $root/rtl/npe_pkg.sv $root/tests/formal/$wrapper.sv;"
  fi
  script+=" hierarchy -top $top; proc; flatten; expose -evert t:fakeram7_256x34; opt_clean;"
  if [[ -n $expose ]]; then
    script+=" expose -dff $expose;"
  fi
  script+=" rename $top $side; write_rtlil $out/$side.il"
  echo "prove: building $side"
  yosys -q -l "$out/$side.log" -p "$script" > /dev/null
done

# count the compared outputs
# An empty miter would be proved, so it fails here.
ports() {
  awk -v kind="$1" '/^module .gold$/ { inside = 1 } /^end$/ { inside = 0 } inside && $1 == "wire" && $0 ~ (" " kind " ") { count++ } END { print count + 0 }' "$out/gold.il"
}
outputs=$(ports output)
echo "prove: $outputs outputs compared, $(ports input) inputs shared"
if [[ $outputs -eq 0 ]]; then
  echo "RESULT formal_$name FAIL no output to compare"
  exit 1
fi

# prove the miter
cp "$root/tests/formal/miter.sby" "$out/miter.sby"
echo "prove: running the prover, at most $seconds s"
start=$SECONDS
status=0
(cd "$out" && timeout "$seconds" sby -f miter.sby > sby.log 2>&1) || status=$?
elapsed=$((SECONDS - start))
grep -E "summary|DONE" "$out/sby.log" | sed 's/^/prove:   /' || true

# judge the run
# A time-out, an error or an undecided run is never a pass.
verdict=
case $status in
  0) verdict=proved ;;
  2) verdict=refuted ;;
  124) verdict="timed out" ;;
  *) verdict="error $status" ;;
esac
if [[ $verdict == proved ]] && ! grep -q "DONE (PASS" "$out/sby.log"; then
  verdict="no pass line"
fi
if [[ $verdict == refuted ]] && ! grep -q "DONE (FAIL" "$out/sby.log"; then
  verdict="no fail line"
fi

if [[ $verdict == "$expect" ]]; then
  echo "RESULT formal_$name PASS $verdict in $elapsed s"
  exit 0
fi
echo "RESULT formal_$name FAIL $verdict in $elapsed s, expected $expect"
exit 1
