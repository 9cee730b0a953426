#!/usr/bin/env bash
# Passes a CI step on its log: the model self-test's tally, or a signoff verdict among the accepted ones
set -euo pipefail
kind=$1
log=$2
shift 2

if [ ! -r "$log" ]; then
  echo "$kind: cannot read $log"
  exit 1
fi

case $kind in
  selftest)
    tally=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
    if [ -z "$tally" ]; then
      echo "selftest: no 'N passed, M failed' line in $log"
      exit 1
    fi
    read -r passed _ failed _ <<< "${tally//,/}"
    if [ "$failed" -gt 0 ] || [ "$passed" -eq 0 ]; then
      echo "selftest: $tally"
      exit 1
    fi
    echo "selftest: $tally"
    ;;
  signoff)
    verdict=$(grep -E '^SIGNOFF [A-Z]+' "$log" | tail -n 1 || true)
    word=$(echo "$verdict" | awk '{print $2}')
    for accepted in "$@"; do
      if [ "$word" = "$accepted" ]; then
        echo "$verdict"
        exit 0
      fi
    done
    echo "signoff: ${verdict:-no verdict} in $log, wanted one of $*"
    exit 1
    ;;
  *)
    echo "verdict.sh: unknown kind $kind"
    exit 1
    ;;
esac
