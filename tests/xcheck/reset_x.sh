#!/usr/bin/env bash
# Four-state reset check in Icarus on the netlist of the scan database, or with --broken on a copy with one reset pin cut
set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
export PYTHONDONTWRITEBYTECODE=1

build=${BUILD_DIR:-build/wagtail}
db=$build/3_scan.odb
given_netlist=""
broken=0
while [ $# -gt 0 ]; do
  case $1 in
    --db) db=${2:?}; shift 2 ;;
    --netlist) given_netlist=${2:?}; shift 2 ;;
    --broken) broken=1; shift ;;
    *) echo "usage: $0 [--db FILE | --netlist FILE] [--broken]"
       echo "FAIL reset_x: unknown option $1"; exit 1 ;;
  esac
done

for tool in openroad python3 iverilog vvp timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL reset_x: $tool is not installed"
    exit 1
  fi
done

work=$build/reset_x$([ $broken = 1 ] && echo _broken)
mkdir -p "$work"

# Netlist
if [ -n "$given_netlist" ]; then
  netlist=$given_netlist
elif [ -f "$db" ]; then
  netlist=$work/netlist.v
  if ! NETLIST_DB=$db NETLIST_OUT=$netlist openroad -no_init -exit tests/write_netlist.tcl > "$work/write_netlist.log" 2>&1; then
    tail -n 5 "$work/write_netlist.log"
    echo "FAIL reset_x: could not write the netlist of $db"
    exit 1
  fi
else
  echo "FAIL reset_x: no $db"
  exit 1
fi
if [ ! -s "$netlist" ]; then
  echo "FAIL reset_x: no netlist $netlist"
  exit 1
fi

# Cell models
# Icarus cannot read the kit's specify blocks, so a run-time copy drops them
# and reads the pins in place of their delayed twins. Flop and latch outputs
# get 100 ps, so that registers behind a clock gate sample the values from
# before the edge, as they do on silicon.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_udp.v"
        "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "$cells/sg13g2_stdcell.v" "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL reset_x: no model $file"
    exit 1
  fi
done
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' -e 's/delayed_//g' \
    -e 's/^\([[:space:]]*\)buf (\(Q\|Q_N\), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
delayed=$(grep -c 'buf #0.1 (Q' "$work/sg13g2_stdcell.v")
if [ "$delayed" -lt 14 ] || grep -q specify "$work/sg13g2_stdcell.v"; then
  echo "FAIL reset_x: the model copy did not come out as expected ($delayed delayed outputs)"
  exit 1
fi

if [ $broken = 1 ]; then
  if ! python3 tests/cases/cut_reset_pin.py --netlist "$netlist" --out "$work/broken.v" \
       --models "$work/sg13g2_stdcell.v" "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"; then
    echo "FAIL reset_x: could not cut a reset pin"
    exit 1
  fi
  netlist=$work/broken.v
fi

# Compile and run
start=$(date +%s)
if ! timeout 1800 iverilog -g2012 -DFUNCTIONAL -o "$work/reset_x.vvp" -s reset_tb tests/xcheck/reset_tb.v "$netlist" \
     "$work/sg13g2_stdcell.v" "${models[@]}" > "$work/iverilog.log" 2>&1; then
  grep -v -i warning "$work/iverilog.log" | head -n 10
  echo "FAIL reset_x: iverilog could not compile the bench"
  exit 1
fi
timeout 1800 vvp -n "$work/reset_x.vvp" > "$work/vvp.log" 2>&1
status=$?
grep '^XCHECK' "$work/vvp.log"
echo "iverilog and vvp took $(( $(date +%s) - start )) s"

summary=$(grep '^XCHECK done' "$work/vvp.log")
if [ $status -ne 0 ] || [ -z "$summary" ]; then
  tail -n 5 "$work/vvp.log"
  echo "FAIL reset_x: the simulation did not finish"
  exit 1
fi
if ! [[ $summary =~ ,\ 0\ unknown$ ]]; then
  echo "FAIL reset_x: control outputs are unknown after both resets"
  exit 1
fi
echo "PASS reset_x: every control output known from the reset's third edge on, ${summary#XCHECK done: }"
