#!/usr/bin/env bash
# ==============================================================================
# selftest.sh: top-level bench on register port and match faults
# ==============================================================================
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

fail() {
  echo "BENCH SELFTEST FAIL $*"
  exit 1
}

# Options
# selftest.sh [--work DIR]
work=build/bench/selftest
while [ $# -gt 0 ]; do
  case "$1" in
    --work)
      [ $# -ge 2 ] || fail "--work needs a folder"
      work=$2
      shift 2
      ;;
    *)
      fail "unknown option $1"
      ;;
  esac
done

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
cases=tests/cases
for file in design.json tests/bench/match_alignment.sv "$cases/register_port_faults.sv" \
    "$cases/match_valid_fault.sv" "$cases/rse_register_port_core_reset_ack.sv"; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$work" || fail "cannot create $work"

# ==============================================================================
# Builds
# ==============================================================================

# build NAME PORT_FILE [EXTRA_FILE ...]
# The bench and the design's files, with PORT_FILE in place of the register port
build() {
  local name=$1 port=$2
  shift 2
  local sources
  mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open("design.json"))
port = sys.argv[1]
files = [port if f == "rtl/rse_register_port.sv" else f for f in design["files"]]
print("\n".join(files + design["bench"]["files"]))' "$port")
  [ ${#sources[@]} -gt 2 ] || fail "no sources in design.json"
  printf '%s\n' "${sources[@]}" | grep -qx "$port" || fail "rtl/rse_register_port.sv not in design.json"
  timeout 900 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module kohuhu_rse_tb -Mdir "$work/$name" -o sim \
    model/fakeram_256x64.v "${sources[@]}" "$@" > "$work/$name.build.log" 2>&1 \
    || { tail -n 20 "$work/$name.build.log"; fail "build $name, see $work/$name.build.log"; }
  [ -x "$work/$name/sim" ] || fail "build $name gave no simulator"
}

build faults rtl/rse_register_port.sv tests/bench/match_alignment.sv \
  "$cases/register_port_faults.sv" "$cases/match_valid_fault.sv"
build old "$cases/rse_register_port_core_reset_ack.sv"

# ==============================================================================
# Checks
# ==============================================================================

passed=0
failed=0

# check NAME BUILD "PLUSARGS" [PATTERN ...]
# With no PATTERN the run must end in BENCH PASS. Otherwise it must end in
# BENCH FAIL, and each extended regular expression PATTERN must match an
# ERROR or BENCH FAIL line.
check() {
  local name=$1 build=$2 plusargs=$3
  shift 3
  local log=$work/$name.log status=0 missing=() last pattern
  # shellcheck disable=SC2086
  timeout 120 "$work/$build/sim" $plusargs > "$log" 2>&1 || status=$?
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ $status -eq 124 ]; then
    echo "FAIL $name: time-out, see $log"
    failed=$((failed + 1))
    return
  fi
  if [ $# -eq 0 ]; then
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
      echo "PASS $name: $last"
      passed=$((passed + 1))
    else
      echo "FAIL $name: expected BENCH PASS, saw '${last:-no result}' (status $status), see $log"
      failed=$((failed + 1))
    fi
    return
  fi
  if [[ $last != "BENCH FAIL"* ]]; then
    echo "FAIL $name: expected BENCH FAIL, saw '${last:-no result}', see $log"
    failed=$((failed + 1))
    return
  fi
  for pattern in "$@"; do
    grep -E '^(ERROR|BENCH FAIL)' "$log" | grep -Eq -- "$pattern" || missing+=("$pattern")
  done
  if [ ${#missing[@]} -eq 0 ]; then
    echo "PASS $name: $last"
    passed=$((passed + 1))
  else
    echo "FAIL $name: no report of '${missing[*]}', see $log"
    failed=$((failed + 1))
  fi
}

# Fault module bound in, but no fault selected
check quiet_held faults "+test=held +seed=11"
check quiet_race faults "+test=race +seed=12"
check quiet_overflow faults "+test=overflow +seed=4"

# The sign-off bench's runs, with the match alignment check bound into the
# voter
index=0
while IFS= read -r plusargs; do
  check "bench_$index" faults "$plusargs"
  index=$((index + 1))
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ "$index" -gt 0 ] || fail "no bench runs in design.json"

# Faults on reg_ack
check rise_in_reset faults "+test=race +seed=12 +fault=rise_in_reset" \
  "reg_ack rose while rst_n is asserted"
check rise_early faults "+test=race +seed=12 +fault=rise_early" \
  "reg_ack rose at reg_clk edge 2 after rst_n ended, before its synchronizer released"
check rise_in_register_reset faults "+test=transfer +reset=register +seed=8 +fault=rise_in_register_reset" \
  "reg_ack rose while reg_rst_n is asserted"
check rise_early_register faults "+test=transfer +reset=register +seed=8 +fault=rise_early_register" \
  "reg_ack rose at reg_clk edge 2 after reg_rst_n ended, before its synchronizer released"
check rise_without_request faults "+test=race +seed=12 +fault=rise_without_request" \
  "reg_ack rose without a pending request"
check rise_between_edges faults "+test=race +seed=12 +fault=rise_between_edges" \
  "reg_ack rose away from a reg_clk rising edge"
check fall_between_edges faults "+test=race +seed=12 +fault=fall_between_edges" \
  "reg_ack fell away from a reg_clk rising edge"
check fall_in_reset faults "+test=held +seed=11 +fault=fall_in_reset" \
  "reg_ack fell while reg_req was high" \
  "reg_ack rose twice for one request" \
  "held through rst_n acknowledged 2 times"

# Faults on reg_rdata
check rdata_in_reset faults "+test=held +seed=11 +fault=rdata_in_reset" \
  "reg_rdata changed while reg_ack was high" \
  "reg_rdata [0-9a-f]{8} at the end of rst_n, expected the acknowledged"
check rdata_between_reads faults "+test=race +seed=12 +fault=rdata_between_reads" \
  "reg_rdata changed other than at the acknowledge of a read"
check rdata_mixed_race faults "+test=race +seed=12 +fault=rdata_mixed" \
  "raced by rst_n [0-9.]+ ns after the request, performed after it: returned [0-9a-f]{4}0000"
check rdata_mixed_transfer faults "+test=transfer +reset=core +seed=7 +fault=rdata_mixed" \
  "interrupted read of [0-9a-f]{2} performed after the reset returned [0-9a-f]{4}0000"

# Partition 4 out of step with the others for one cycle
check match_valid_skew faults "+test=overflow +seed=4 +partition_fault=match_valid_skew" \
  "cycle [0-9]+: match_valid 101111 differs between partitions"

# Too few points to reach both outcomes
check held_points faults "+test=held +seed=11 +points=1" \
  "the held requests never spanned the whole reset or never ended inside it"
check race_points faults "+test=race +seed=12 +points=3" \
  "the raced reads never ended on both sides of the reset"

# Earlier port, which lowers reg_ack at rst_n and repeats the held request
check old_held old "+test=held +seed=11" \
  "reg_ack fell while reg_req was high and rst_n asserted" \
  "reg_ack low at the end of rst_n while the acknowledged (write|read) is still requested" \
  "reg_ack rose twice for one request" \
  "address 10 reads [0-9a-f]{8} after a write held through rst_n, expected the reset value"
check old_race old "+test=race +seed=12" \
  "read of [0-9a-f]{2} raced by rst_n [0-9.]+ ns after the request acknowledged 2 times"
check old_transfer old "+test=transfer +reset=core +seed=7 +verilator+rand+reset+2 +verilator+seed+7" \
  "request interrupted by rst_n alone at offset [0-9]+ acknowledged 2 times" \
  "interrupted write to [0-9a-f]{2}: expected [0-9a-f]{8}, read [0-9a-f]{8}"

echo "BENCH SELFTEST $passed passed, $failed failed"
[ $failed -eq 0 ] || exit 1
echo "BENCH SELFTEST PASS"
