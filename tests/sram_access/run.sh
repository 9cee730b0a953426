#!/usr/bin/env bash
# SRAM access check: design.json's bench with sram_access.sv bound in, over the bench's runs
set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
export PYTHONDONTWRITEBYTECODE=1

work=build/sram_access
store=""
jobs=4
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=${2:?}; shift 2 ;;
    --store) store=${2:?}; shift 2 ;;
    --jobs) jobs=${2:?}; shift 2 ;;
    *) echo "usage: $0 [--work DIR] [--store PULSE_STORE_FILE] [--jobs N]"
       echo "FAIL sram_access: unknown option $1"; exit 1 ;;
  esac
done

for tool in verilator python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL sram_access: $tool is not installed"
    exit 1
  fi
done

rm -rf "$work/runs" "$work/report.txt"
mkdir -p "$work/runs"
report=$work/report.txt

# Sources and runs from design.json
if ! python3 - "$work" "$store" > "$work/design.log" 2>&1 <<'EOF'
import json, os, sys

work, store = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
bench = design["bench"]
files = list(design["files"])
if store:
    if "rtl/pulse_store.sv" not in files:
        sys.exit("design.json lists no rtl/pulse_store.sv to replace")
    files[files.index("rtl/pulse_store.sv")] = store
for name in files + bench["files"]:
    if not os.path.isfile(name):
        sys.exit(f"no file {name}")
if not bench["plusargs"]:
    sys.exit("design.json's bench has no runs")

with open(os.path.join(work, "sources.txt"), "w") as out:
    out.write("\n".join(files + bench["files"]) + "\n")
with open(os.path.join(work, "includes.txt"), "w") as out:
    out.write("".join(f"-I{folder}\n" for folder in design["inc"] + bench["inc"]))
with open(os.path.join(work, "plusargs.txt"), "w") as out:
    out.write("\n".join(bench["plusargs"]) + "\n")
with open(os.path.join(work, "bench.txt"), "w") as out:
    out.write(f"{bench['top']} {design['clocks'][0]['period_ns']} {bench['seconds']}\n")
EOF
then
  cat "$work/design.log"
  echo "FAIL sram_access: could not take the bench and its sources from design.json"
  exit 1
fi
read -r bench_top period seconds < "$work/bench.txt"
mapfile -t sources < "$work/sources.txt"
mapfile -t includes < "$work/includes.txt"
mapfile -t runs < "$work/plusargs.txt"

# Kit models
srams=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL sram_access: no kit model $file (is PDK_ROOT set?)"
    exit 1
  fi
done

# Build
start=$(date +%s)
rm -f "$work/obj/bench"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
     --x-initial unique --x-assign unique -j "$jobs" --Mdir "$work/obj" --top-module "$bench_top" -o bench \
     "${includes[@]}" "${models[@]}" tests/sram_access/cells.sv "${sources[@]}" tests/sram_access/sram_access.sv \
     > "$work/build.log" 2>&1 || [ ! -x "$work/obj/bench" ]; then
  grep -E '%Error' "$work/build.log" | head -n 10
  echo "FAIL sram_access: the bench did not build (log $work/build.log)"
  exit 1
fi
built=$(date +%s)

# Runs
# Each run may take twenty times design.json's time for all runs together, since the check's
# bookkeeping slows the bench down. The counters run, 260 combined pulses, took 32.9 s of CPU with the
# checker on a loaded machine, over the ten times that served before.
number=0
for args in "${runs[@]}"; do
  number=$((number + 1))
  name=$(echo "$args" | sed -e 's/^+//' -e 's/ +/,/g')
  log=$work/runs/$number.log
  read -ra words <<< "$args"
  timeout $((20 * seconds)) "$work/obj/bench" "${words[@]}" "+period_ns=$period" > "$log" 2>&1
  status=$?
  verdict=$(grep -m 1 '^SRAM ACCESS \(PASS\|FAIL\) ' "$log")
  tally=${verdict#SRAM ACCESS * * }
  first=$(grep -m 1 '^SRAM ACCESS ERROR ' "$log" | sed 's/^SRAM ACCESS ERROR at edge \([0-9]*\) ([^)]*): /edge \1: /')
  if [ -z "$verdict" ]; then
    echo "FAIL sram_access $name: no verdict (exit status $status, log $log)"
  elif ! grep -q '^BENCH PASS$' "$log" || grep -q '^BENCH FAIL' "$log"; then
    echo "FAIL sram_access $name: the bench itself failed ($(grep -m 1 '^BENCH FAIL\|^ERROR' "$log"))"
  elif [[ $verdict == "SRAM ACCESS FAIL "* ]]; then
    echo "FAIL sram_access $name: ${tally%%;*}, first at $first"
  elif [ $status -ne 0 ]; then
    echo "FAIL sram_access $name: exit status $status (log $log)"
  else
    echo "PASS sram_access $name: ${tally#*; }"
  fi
done | tee "$report"

failed=$(grep -c '^FAIL' "$report")
echo "build $((built - start)) s, runs $(( $(date +%s) - built )) s"
if [ "$failed" -ne 0 ] || [ "$(grep -c '^PASS' "$report")" -ne "${#runs[@]}" ]; then
  echo "CHECK SRAM ACCESS FAIL: $failed of ${#runs[@]} runs failed" | tee -a "$report"
  exit 1
fi
echo "CHECK SRAM ACCESS PASS: ${#runs[@]} runs" | tee -a "$report"
