#!/usr/bin/env bash
# ==============================================================================
# result_queue_cosim.sh: random co-simulation of the result queues
# ==============================================================================
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

fail() {
  echo "COSIM RESULT QUEUE FAIL $*"
  exit 1
}

# Options
# result_queue_cosim.sh [--work DIR] [--cycles N] [--seed N] [--self-test]
work=build/equiv/result_queue_cosim
cycles=20000000
seed=1
self_test=0
while [ $# -gt 0 ]; do
  case "$1" in
    --work | --cycles | --seed)
      [ $# -ge 2 ] || fail "$1 needs a value"
      declare "${1#--}=$2"
      shift 2
      ;;
    --self-test)
      self_test=1
      shift
      ;;
    *)
      fail "unknown option $1"
      ;;
  esac
done
[[ "$cycles" =~ ^[0-9]+$ ]] || fail "--cycles needs a number"
[[ "$seed" =~ ^[0-9]+$ ]] || fail "--seed needs a number"

for tool in verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
fault=tests/cases/rse_result_queue_no_bypass.sv
for file in rtl/rse_pkg.sv rtl/rse_clock_gate.sv rtl/rse_result_queue.sv "$fault" \
    tests/equiv/rse_result_queue_released.sv tests/equiv/result_queue_cosim_tb.sv; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$work" || fail "cannot create $work"

# build NAME QUEUE_FILE
build() {
  local name=$1 queue=$2
  timeout 600 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module result_queue_cosim_tb -Mdir "$work/$name" -o sim \
    rtl/rse_pkg.sv rtl/rse_clock_gate.sv tests/equiv/rse_result_queue_released.sv "$queue" \
    tests/equiv/result_queue_cosim_tb.sv > "$work/$name.build.log" 2>&1 \
    || { tail -n 20 "$work/$name.build.log"; fail "build $name, see $work/$name.build.log"; }
  [ -x "$work/$name/sim" ] || fail "build $name gave no simulator"
}

# run NAME CYCLES
# Prints the last COSIM line of the run
run() {
  local name=$1 count=$2
  timeout 600 "$work/$name/sim" "+cycles=$count" "+seed=$seed" > "$work/$name.log" 2>&1
  grep -E '^COSIM (PASS|FAIL)' "$work/$name.log" | tail -n 1
}

build current rtl/rse_result_queue.sv
result=$(run current "$cycles")
grep -E '^COSIM (cycles|MISMATCH)' "$work/current.log" | head -n 4
echo "COSIM RESULT QUEUE rtl/rse_result_queue.sv ${result:-no result}"
[ "$result" = "COSIM PASS" ] || fail "see $work/current.log"

# The queue without the pop bypass must mismatch
if [ $self_test -eq 1 ]; then
  build fault "$fault"
  result=$(run fault 100000)
  grep -E '^COSIM MISMATCH' "$work/fault.log" | head -n 2
  echo "COSIM RESULT QUEUE $fault ${result:-no result}"
  [[ "$result" == "COSIM FAIL"*mismatches ]] || fail "self-test expected mismatches, see $work/fault.log"
  echo "COSIM RESULT QUEUE SELF-TEST PASS"
fi

echo "COSIM RESULT QUEUE PASS"
