#!/bin/bash
# View checks on their bad inputs

set -u

name=$1
view=${VIEW_DIR:?must name the built views}
layout=${VIEW_LAYOUT:?must name the layout of the views}
work=${CASES_BUILD:?must name a build folder}/$name
here=$(dirname "$0")

"$here/generate.sh" "$name" "$view" "$work" || exit 1

# run the check on the bad input
boundary() {
  VIEW_DIR=$1 BOUNDARY_OUT=$work/check BOUNDARY_MODE=func BOUNDARY_CORNER=SS BOUNDARY_SIDE=$2 $BOUNDARY_RUN
}
case $name in
  other-corner)
    expected='^boundary: FAIL, the Liberty view'
    { boundary "$view" flat && BOUNDARY_LIBERTY=$work/npe_SS.lib boundary "$view" view; } > "$work/check.log" 2>&1
    ;;
  sdc-budget)
    expected='^boundary: FAIL, the SDC view of func'
    { boundary "$work" flat && boundary "$work" sdc; } > "$work/check.log" 2>&1
    ;;
  lef-open-layer)
    expected='^lef_check: FAIL'
    python3 tests/views/check_lef.py --lef "$work/npe.lef" --def "$layout/final.def" > "$work/check.log" 2>&1
    ;;
  release-moved-pin)
    expected='^release_check: FAIL'
    python3 tests/views/check_release.py --lef "$work/npe.lef" --pins "$work/npe_pins.csv" --reference "$view" \
      > "$work/check.log" 2>&1
    ;;
esac
status=$?

# The check must end in its own FAIL line, so that a check that could not run is no catch.
if [ $status -ne 0 ] && grep -q "$expected" "$work/check.log"; then
  echo "views-case-$name: pass, the check failed on the bad input: $(grep -m1 "$expected" "$work/check.log")"
else
  echo "views-case-$name: FAIL, the check did not fail on the bad input as expected (exit $status, $work/check.log)"
  exit 1
fi
