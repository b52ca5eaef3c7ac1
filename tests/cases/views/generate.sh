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
  release-moved-pin)
    # the first signal pin of the LEF abstract and the pin map moved 2.16 um along its edge
    python3 - "$view" "$out" <<'SCRIPT'
import csv
import sys

view, out = sys.argv[1:]
lines = open(f"{view}/npe.lef").read().split("\n")
port = None
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"] and words[1] not in ("VDD", "VSS"):
        port = words[1]
    elif port and words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (float(word) for word in words[1:5])
        lines[number] = line.replace(" ".join(words[1:5]), f"{x0:g} {y0 + 2.16:g} {x1:g} {y1 + 2.16:g}")
        break
open(f"{out}/npe.lef", "w").write("\n".join(lines))
with open(f"{view}/npe_pins.csv", newline="") as stream:
    reader = csv.DictReader(stream)
    rows = list(reader)
for row in rows:
    if row["port"] == port:
        row["y_um"] = f"{float(row['y_um']) + 2.16:.3f}"
with open(f"{out}/npe_pins.csv", "w", newline="") as stream:
    writer = csv.DictWriter(stream, fieldnames=reader.fieldnames, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"case release-moved-pin: moved {port}")
SCRIPT
    cmp -s "$view/npe.lef" "$out/npe.lef" && { echo "case $name: no pin to move"; exit 1; }
    ;;
  *)
    echo "case $name: unknown"
    exit 1
    ;;
esac
echo "case $name: wrote the bad input into $out"
