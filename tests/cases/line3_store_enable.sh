#!/usr/bin/env bash
# Writes a copy of rtl/pulse_store.sv with line 3's macros enabled for every line 3 bus item
# (mutant survivor 24, 'bus_write || bus_delay' stuck at 1 in g_line[3].bus_access)
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:?usage: $0 OUTPUT_FILE}
original="      assign bus_access[macro] = (bus_write || bus_delay) && (sample_line == 2'(line)) && (bus_macro == 1'(macro));"
mutated="      assign bus_access[macro] = ((line == 3) ? 1'b1 : (bus_write || bus_delay)) && (sample_line == 2'(line)) && (bus_macro == 1'(macro));"

# Stop when the line has moved or changed, rather than write an unmutated copy.
count=$(grep -cxF "$original" rtl/pulse_store.sv)
if [ "$count" != 1 ]; then
  echo "FAIL line3_store_enable: rtl/pulse_store.sv has ${count:-no} copies of the bus_access line, not 1"
  exit 1
fi

mkdir -p "$(dirname "$out")"
if ! python3 - "$original" "$mutated" "$out" <<'EOF'
import sys

original, mutated, out = sys.argv[1:]
text = open("rtl/pulse_store.sv").read()
open(out, "w").write(text.replace(original + "\n", mutated + "\n"))
EOF
then
  echo "FAIL line3_store_enable: could not write $out"
  exit 1
fi

changed=$(diff rtl/pulse_store.sv "$out" | grep -c '^>')
if [ "$changed" != 1 ]; then
  echo "FAIL line3_store_enable: $out differs from rtl/pulse_store.sv in $changed lines, not 1"
  exit 1
fi
echo "line3_store_enable: wrote $out"
