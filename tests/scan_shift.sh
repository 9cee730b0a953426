#!/usr/bin/env bash
# Scan chain check on the netlist of the scan database, or with --broken on a copy with one chain broken
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export PYTHONDONTWRITEBYTECODE=1

build=${BUILD_DIR:-build/wagtail}
db=$build/3_scan.odb
chains=$build/reports/scan_chains.txt
broken=""
while [ $# -gt 0 ]; do
  case $1 in
    --db) db=${2:?}; shift 2 ;;
    --chains) chains=${2:?}; shift 2 ;;
    --broken)
      broken=cut
      shift
      if [ $# -gt 0 ] && [[ $1 != --* ]]; then
        broken=$1
        shift
      fi ;;
    *) echo "usage: $0 [--db FILE] [--chains FILE] [--broken cut|swap|lockup]"
       echo "FAIL scan_shift: unknown option $1"; exit 1 ;;
  esac
done

for tool in openroad python3 yosys verilator; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL scan_shift: $tool is not installed"
    exit 1
  fi
done
for file in "$db" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "FAIL scan_shift: no $file"
    exit 1
  fi
done

work=$build/scan_shift${broken:+_$broken}
mkdir -p "$work"
if ! NETLIST_DB=$db NETLIST_OUT=$work/netlist.v openroad -no_init -exit tests/write_netlist.tcl > "$work/write_netlist.log" 2>&1; then
  tail -n 5 "$work/write_netlist.log"
  echo "FAIL scan_shift: could not write the netlist of $db"
  exit 1
fi

netlist=$work/netlist.v
if [ -n "$broken" ]; then
  netlist=$work/broken.v
  if ! python3 tests/cases/break_scan_chain.py --kind "$broken" --chains "$chains" --netlist "$work/netlist.v" --out "$netlist"; then
    echo "FAIL scan_shift: could not break a chain ($broken)"
    exit 1
  fi
fi

python3 tests/scan_shift.py --netlist "$netlist" --chains "$chains" --work "$work"
