#!/bin/bash
# Bad inputs for the view checks

set -euo pipefail

name=$1
view=$2
out=$3
rm -rf "$out"
mkdir -p "$out"

case $name in
  other-corner)
    # the fast corner's Liberty view, renamed as the slow corner's
    sed 's/^library (npe_FF)/library (npe_SS)/' "$view/npe_FF.lib" > "$out/npe_SS.lib"
    ;;
  sdc-budget)
    # the SDC view with the shared-memory outputs given 400 ps in place of 470 ps
    for file in npe.v npe_SS.spef npe_clocks.csv npe_SS.lib; do
      ln -s "$(realpath "$view/$file")" "$out/$file"
    done
    sed -E '/^set_output_delay .*get_ports \{smem_/ s/^set_output_delay 470\.0000 /set_output_delay 400.0000 /' \
      "$view/npe_func.sdc" > "$out/npe_func.sdc"
    cmp -s "$view/npe_func.sdc" "$out/npe_func.sdc" && { echo "case $name: no budget of 470 ps to change"; exit 1; }
    ;;
  lef-open-layer)
    # the LEF abstract without its M5 obstruction
    awk '/^  OBS/ {inside = 1} inside && /LAYER M5 ;/ {skip = 1; next} skip && /RECT/ {next} {skip = 0; print}' \
      "$view/npe.lef" > "$out/npe.lef"
    cmp -s "$view/npe.lef" "$out/npe.lef" && { echo "case $name: no M5 obstruction to remove"; exit 1; }
    ;;
  *)
    echo "case $name: unknown"
    exit 1
    ;;
esac
echo "case $name: wrote the bad input into $out"
