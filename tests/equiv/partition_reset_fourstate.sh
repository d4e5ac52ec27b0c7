#!/usr/bin/env bash
# ==============================================================================
# partition_reset_fourstate.sh: released and new partition from an unknown state
# ==============================================================================
# partition_reset_fourstate.sh [--work DIR] [--seed N] [--cycles N] [--partition FILE] [--self-test]
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

work=build/equiv/partition_reset_fourstate
seed=5
cycles=20000
partition=rtl/rse_partition.sv
self_test=0
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    --partition) partition=$2; shift 2 ;;
    --self-test) self_test=1; shift ;;
    *) echo "XSIM FAIL unknown argument '$1'"; exit 1 ;;
  esac
done

# The fault file resets the beat valid from the copy, a cycle late, and must
# be reported
if [ $self_test -eq 1 ]; then
  output=$("$0" --work "$work/self_test" --seed "$seed" --cycles "$cycles" \
    --partition tests/cases/rse_partition_reset_fault.sv 2>&1)
  status=$?
  printf '%s\n' "$output" | tail -n 3
  if [ $status -ne 0 ] && printf '%s\n' "$output" | grep -Eq '^XSIM [1-9][0-9]* mismatches'; then
    echo "XSIM SELF-TEST PASS"
    exit 0
  fi
  echo "XSIM SELF-TEST FAIL"
  exit 1
fi

for tool in iverilog vvp timeout python3; do
  command -v "$tool" > /dev/null || { echo "XSIM FAIL $tool not found"; exit 1; }
done
[ -f "$partition" ] || { echo "XSIM FAIL $partition not found"; exit 1; }

files=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("designs/rse_partition.json"))["files"]))'); do
  case $(basename "$file") in
    rse_partition.sv) files+=("$partition") ;;
    *) files+=("$file") ;;
  esac
done

mkdir -p "$work"
iverilog -g2012 -o "$work/sim.vvp" -s partition_reset_fourstate_tb "${files[@]}" \
  tests/equiv/released_partition.sv model/fakeram_256x64.v tests/equiv/partition_reset_fourstate_tb.sv \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; echo "XSIM FAIL compile"; exit 1; }
status=0
timeout 1500 vvp -n "$work/sim.vvp" +seed="$seed" +cycles="$cycles" > "$work/sim.log" 2>&1 || status=$?
grep '^XSIM' "$work/sim.log"
[ $status -eq 0 ] || { echo "XSIM FAIL vvp status $status"; exit 1; }
grep -q '^XSIM PASS$' "$work/sim.log" || { echo "XSIM FAIL"; exit 1; }
