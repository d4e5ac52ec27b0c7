#!/usr/bin/env bash
# ==============================================================================
# result_queue.sh: result queue proven equal to release 1.1
# ==============================================================================
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

fail() {
  echo "EQUIV RESULT QUEUE FAIL $*"
  exit 1
}

# Options
# result_queue.sh [--work DIR] [--self-test]
work=build/equiv/result_queue
self_test=0
while [ $# -gt 0 ]; do
  case "$1" in
    --work)
      [ $# -ge 2 ] || fail "--work needs a folder"
      work=$2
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

for tool in yosys sby yices-smt2 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
fault=tests/cases/rse_result_queue_no_bypass.sv
for file in rtl/rse_pkg.sv rtl/rse_clock_gate.sv rtl/rse_result_queue.sv "$fault" \
    tests/equiv/rse_result_queue_released.sv tests/equiv/result_queue_miter.sv; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)

# ==============================================================================
# Proof
# ==============================================================================

# prove NAME QUEUE_FILE
# Prints the status that SBY gives for the miter with QUEUE_FILE as the
# current queue: PASS, FAIL, UNKNOWN, TIMEOUT or ERROR.
#
# formalff -declockgate turns every flop behind an entry's clock gate into a
# flop on clk with the gate's enable, so the proof runs on one clock. This is
# exact for the latch gate of rse_clock_gate, which passes the enable of the
# cycle before the rising edge. scan_en is tied to 0 in the miter.
prove() {
  local name=$1 queue=$2
  local folder=$work/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  cat > "$folder/equiv.sby" <<SBY
[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_slang -D SYNTHESIS rse_pkg.sv rse_clock_gate.sv rse_result_queue_released.sv queue.sv result_queue_miter.sv --top result_queue_miter
prep -top result_queue_miter
flatten
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch

[files]
$root/rtl/rse_pkg.sv
$root/rtl/rse_clock_gate.sv
$root/tests/equiv/rse_result_queue_released.sv
queue.sv $root/$queue
$root/tests/equiv/result_queue_miter.sv
SBY
  timeout 600 sby -f "$folder/equiv.sby" > "$folder/sby.log" 2>&1
  local status
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$folder/sby.log" | tail -n 1)
  echo "${status:-ERROR}"
}

start=$EPOCHREALTIME
status=$(prove current rtl/rse_result_queue.sv)
seconds=$(awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f", end - start }')
echo "EQUIV RESULT QUEUE rtl/rse_result_queue.sv $status in $seconds s"
[ "$status" = PASS ] || fail "proof gave $status, see $work/current/sby.log"
grep -q 'successful proof by k-induction' "$work/current/sby.log" \
  || fail "no induction result in $work/current/sby.log"

# ==============================================================================
# Self-test
# ==============================================================================

# The queue without the pop bypass must give a counterexample
if [ $self_test -eq 1 ]; then
  status=$(prove fault "$fault")
  echo "EQUIV RESULT QUEUE $fault $status"
  [ "$status" = FAIL ] || fail "self-test expected FAIL, proof gave $status, see $work/fault/sby.log"
  grep -E 'Assert failed in result_queue_miter' "$work/fault/sby.log" | head -n 3
  echo "EQUIV RESULT QUEUE SELF-TEST PASS"
fi

echo "EQUIV RESULT QUEUE PASS"
