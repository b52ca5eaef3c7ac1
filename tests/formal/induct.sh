#!/usr/bin/env bash
# Induction proofs of the tracker and decoder

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
name=${1:?proof name}
top=${2:?wrapper}
expect=${3:?proved or refuted}
out=${4:?folder}
seconds=${5:?time limit}
bad_patch=${6:-}
sizes=${7:-}
parameters=${8:-}
units="npe_dedup_entry npe_dedup npe_decoder_children npe_decoder_walks"
depth=${FORMAL_DEPTH:-4}
if [[ $expect == refuted ]]; then
  depth=${FORMAL_DEPTH:-30}
fi

# copy the units without their concurrent assertions, which the reader does not take
mkdir -p "$out/rtl"
for unit in $units; do
  awk '/^[ \t]*assert property/ { skip = 1 } !skip { print } skip && /;[ \t]*$/ { skip = 0 }' \
    "$root/rtl/$unit.sv" > "$out/rtl/$unit.sv"
  if grep -q "assert property" "$out/rtl/$unit.sv"; then
    echo "RESULT formal_$name FAIL an assertion of $unit was left in the copy"
    exit 1
  fi
done

# apply the bad patch to the tracker
if [[ -n $bad_patch ]]; then
  echo "prove: applying $bad_patch"
  cp "$out/rtl/npe_dedup.sv" "$out/rtl/npe_dedup.orig"
  patch --quiet -p2 "$out/rtl/npe_dedup.sv" < "$root/$bad_patch"
  if cmp -s "$out/rtl/npe_dedup.orig" "$out/rtl/npe_dedup.sv"; then
    echo "RESULT formal_$name FAIL the patch left the tracker as it was"
    exit 1
  fi
fi

# reduce the sizes in a copy of the package
package=$root/rtl/npe_pkg.sv
if [[ -n $sizes ]]; then
  package=$out/npe_pkg.sv
  cp "$root/rtl/npe_pkg.sv" "$package"
  for size in $sizes; do
    parameter=${size%=*}
    if ! grep -q "localparam int $parameter = " "$package"; then
      echo "RESULT formal_$name FAIL the package has no $parameter"
      exit 1
    fi
    sed -i "s/localparam int $parameter = [^;]*;/localparam int $parameter = ${size#*=};/" "$package"
  done
  echo "prove: sizes $sizes"
fi

# build the model with the clock gates as enables
echo "prove: building the model"
sources="$package $root/tests/formal/npe_formal_gates.sv $root/rtl/npe_clock_gate.sv $root/rtl/npe_sram_256x64.sv"
for unit in $units; do
  sources+=" $out/rtl/$unit.sv"
done
sources+=" $root/tests/formal/$top.sv"
yosys -q -l "$out/build.log" -p "read_slang --top $top $parameters $sources; hierarchy -top $top; proc; flatten; opt_clean; write_rtlil $out/gated.il" > /dev/null
python3 "$root/tests/formal/gate_enables.py" "$out/gated.il" "$out/model.il" '\clk' "\\$top" | sed 's/^/prove: /'

# write the model as an AIG with the rules as constraints
script="read_rtlil $out/model.il; hierarchy -top $top; setundef -undriven -anyseq; prep -top $top"
script+="; async2sync; chformal -assume -early; opt_clean; formalff -setundef -clk2ff -ff2anyinit -hierarchy"
script+="; chformal -live -fair -cover -remove; opt_clean; setundef -undriven -anyseq; opt -fast; flatten"
script+="; setattr -unset keep; delete -output; opt -full; techmap; opt -fast; formalff -clk2ff -ff2anyinit"
script+="; simplemap; dffunmap; aigmap; opt_clean; write_aiger -I -B -zinit -no-startoffset -map $out/model.aim $out/model.aig"
yosys -q -l "$out/aig.log" -p "$script" > /dev/null

# count the properties
# A model without a property would be proved, so it fails here.
read -r _ _ _ _ _ _ properties constraints _ < <(head -n 1 "$out/model.aig")
echo "prove: $properties property, $constraints rules"
if [[ $properties -ne 1 ]]; then
  echo "RESULT formal_$name FAIL expected one property, found $properties"
  exit 1
fi

# A proof runs the first $depth cycles from reset and then the induction step over one cycle.
# A case only searches for a counterexample.
commands="read_aiger $out/model.aig; fold; strash; print_stats; bmc3 -F $depth"
if [[ $expect == proved ]]; then
  commands+="; ind -F 2"
fi
echo "prove: running the prover, at most $seconds s"
start=$SECONDS
status=0
timeout "$seconds" yosys-abc -c "$commands" > "$out/prover.log" 2>&1 || status=$?
elapsed=$((SECONDS - start))
grep -E "asserted|equivalent|UNDECIDED|i/o =" "$out/prover.log" | sed 's/\x1b\[[0-9;]*m//g; s/^/prove:   /' || true

# judge the run
# A time-out, an error or an undecided step is never a pass.
verdict="undecided"
if [[ $status -eq 124 ]]; then
  verdict="timed out"
elif [[ $status -ne 0 ]]; then
  verdict="error $status"
elif grep -q "was asserted in frame" "$out/prover.log"; then
  verdict=refuted
elif [[ $expect == proved ]] && grep -q "No output asserted in $depth frames" "$out/prover.log" \
  && grep -q "Networks are equivalent" "$out/prover.log"; then
  verdict=proved
fi

if [[ $verdict == "$expect" ]]; then
  echo "RESULT formal_$name PASS $verdict in $elapsed s"
  exit 0
fi
echo "RESULT formal_$name FAIL $verdict in $elapsed s, expected $expect"
exit 1
