#!/usr/bin/env bash
# The kit's antenna deck, made strict, on a GDS: a driver or diode counts only
# from the metal that joins it, and the macros' own gates and wire count.
# Usage: flow/check_antenna_strict.sh GDS TOPCELL OUTDIR
# The deck is written into OUTDIR at run time from the kit's antenna.drc by
# three substitutions; the check fails when any of them finds nothing to
# change. flow/antenna_report.py then judges OUTDIR/antenna_strict.lyrdb and
# writes OUTDIR/antenna_strict.txt. The deck runs single-threaded in deep
# mode and takes about half an hour on a revision; it stops at 120 minutes.
set -euo pipefail
gds=$(realpath -m "$1") top=$2 out=$(realpath -m "$3")
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$deck_dir/antenna.drc
for file in "$kit_deck" "$gds"; do
  [ -f "$file" ] || { echo "FAIL antenna_strict: no $file"; exit 1; }
done
command -v klayout > /dev/null || { echo "FAIL antenna_strict: klayout is not installed"; exit 1; }
mkdir -p "$out"
rm -f "$out/antenna_strict.lyrdb" "$out/antenna_strict.log" "$out/antenna_strict.txt"
deck=$out/antenna_strict.drc
# 1. the diode flag is 0 for every net, so every gate is judged against Ant.b
# 2. each layer's ratio is evaluated with the diffusion on the net at that layer
# 3. and counts 0 where more than 0.16 um2 of diffusion joins the gate at that layer
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$kit_deck" > "$deck"
for wanted in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$deck_dir'"; do
  grep -qF "$wanted" "$deck" || { echo "FAIL antenna_strict: the kit's deck changed, no line holds: $wanted"; exit 1; }
done
status=0
timeout 120m klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna_strict.lyrdb" \
  -rd threads=1 > "$out/antenna_strict.log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
  echo "FAIL antenna_strict: klayout ended with status $status (124 is the time limit), see $out/antenna_strict.log"
  tail -n 5 "$out/antenna_strict.log"
  exit 1
fi
python3 flow/antenna_report.py "$out/antenna_strict.lyrdb" "$out/antenna_strict.log" "$out/antenna_strict.txt"
