#!/usr/bin/env bash
set -u

name=$1
log=$2
image=$3
shift 3
limit=${NETSIM_TIMEOUT:-1200}

mkdir -p "$(dirname "$log")"
start=$SECONDS
timeout "$limit" vvp -n "$image" "$@" >"$log" 2>&1
status=$?
grep -v -e '\$finish called' "$log"
verdict=$(grep '^NETSIM ' "$log" | tail -n 1)

# exit 1 for a failed check, 2 for a run that gave no verdict
if [ "$status" -eq 124 ]; then
  echo "FAIL $name: no verdict within $limit s"
  exit 2
elif [ "$status" -ne 0 ] || [ -z "$verdict" ]; then
  echo "FAIL $name: the simulation stopped without a verdict (exit $status)"
  exit 2
elif [[ "$verdict" == "NETSIM PASS"* ]]; then
  echo "PASS $name ($((SECONDS - start)) s)"
else
  echo "FAIL $name"
  exit 1
fi
