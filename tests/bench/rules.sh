#!/usr/bin/env bash
# ==============================================================================
# rules.sh: partition port rules bound into the top-level bench
# ==============================================================================
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

fail() {
  echo "BENCH RULES FAIL $*"
  exit 1
}

# Options
# rules.sh [--work DIR]
work=build/bench/rules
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
rules=tb/kohuhu_rse_rules.sv
stream=$cases/kohuhu_rse_reset_stream_tb.sv
overlap=$cases/rse_register_port_no_busy_wait.sv
early_reset=$cases/rse_reset_pipeline_unstaged.sv
for file in design.json model/fakeram_256x64.v "$rules" "$stream" "$overlap" "$early_reset"; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$work" || fail "cannot create $work"

# Bench top, bench files and the first clock's period, which sign-off adds
# last to every run
mapfile -t bench < <(python3 -c '
import json
design = json.load(open("design.json"))
print(design["bench"]["top"])
print(design["clocks"][0]["period_ns"])
print("\n".join(design["bench"]["files"]))')
[ ${#bench[@]} -ge 3 ] || fail "no bench top, clock or bench files in design.json"
bench_top=${bench[0]}
period="+period_ns=${bench[1]}"
bench_files=("${bench[@]:2}")

mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ ${#runs[@]} -gt 0 ] && [ -n "${runs[0]}" ] || fail "no bench runs in design.json"

# ==============================================================================
# Builds
# ==============================================================================

# build NAME TOP MODULE_FILE REPLACEMENT [BENCH_FILE ...]
# The design's files with REPLACEMENT in place of MODULE_FILE, the bench files
# and the rules
build() {
  local name=$1 top=$2 module_file=$3 replacement=$4
  shift 4
  local sources
  mapfile -t sources < <(python3 -c '
import json, sys
module_file, replacement = sys.argv[1:]
files = json.load(open("design.json"))["files"]
print("\n".join(replacement if f == module_file else f for f in files))' "$module_file" "$replacement")
  [ ${#sources[@]} -gt 2 ] || fail "no sources in design.json"
  printf '%s\n' "${sources[@]}" | grep -qx -- "$replacement" || fail "$module_file not in design.json"
  timeout 900 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module "$top" -Mdir "$work/$name" -o sim \
    model/fakeram_256x64.v "${sources[@]}" "$@" "$rules" > "$work/$name.build.log" 2>&1 \
    || { tail -n 20 "$work/$name.build.log"; fail "build $name, see $work/$name.build.log"; }
  [ -x "$work/$name/sim" ] || fail "build $name gave no simulator"
}

build top "$bench_top" rtl/rse_register_port.sv rtl/rse_register_port.sv "${bench_files[@]}"
build top_overlap "$bench_top" rtl/rse_register_port.sv "$overlap" "${bench_files[@]}"
build stream kohuhu_rse_reset_stream_tb rtl/rse_reset_pipeline.sv rtl/rse_reset_pipeline.sv "$stream"
build stream_early_reset kohuhu_rse_reset_stream_tb rtl/rse_reset_pipeline.sv "$early_reset" "$stream"

# ==============================================================================
# Checks
# ==============================================================================

passed=0
failed=0

# check NAME BUILD "PLUSARGS" [PATTERN]
# With no PATTERN the run must exit cleanly, end in BENCH PASS and print no
# error. Otherwise it must stop on a failed assertion of the rules whose line
# matches the extended regular expression PATTERN.
check() {
  local name=$1 build=$2 plusargs=$3 pattern=${4:-}
  local log=$work/$name.log status=0 last errors line
  # shellcheck disable=SC2086
  timeout 120 "$work/$build/sim" $plusargs "$period" > "$log" 2>&1 || status=$?
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  errors=$(grep -E '%Error|Assertion failed|^BENCH FAIL' "$log" | head -n 1)
  if [ $status -eq 124 ]; then
    echo "FAIL $name: time-out, see $log"
    failed=$((failed + 1))
    return
  fi
  if [ -z "$pattern" ]; then
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$errors" ]; then
      echo "PASS $name: $last"
      passed=$((passed + 1))
    else
      echo "FAIL $name: expected BENCH PASS, saw '${errors:-${last:-no result}}' (status $status), see $log"
      failed=$((failed + 1))
    fi
    return
  fi
  line=$(grep -E "Assertion failed in [A-Za-z0-9_.]*\.u_port_rules: " "$log" | head -n 1)
  if [ $status -ne 0 ] && [ -n "$line" ] && grep -Eq -- "$pattern" <<< "$line"; then
    echo "PASS $name: $line"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected an assertion matching '$pattern', saw '${line:-${errors:-${last:-no result}}}' (status $status), see $log"
    failed=$((failed + 1))
  fi
}

# The sign-off bench's runs
for index in "${!runs[@]}"; do
  check "bench_$index" top "${runs[$index]}"
done

# Stream of one-beat chunks into core resets
check stream_1 stream "+seed=1"
check stream_2 stream "+seed=2"
check stream_3 stream "+seed=3"

# Register port that starts a command while a read is in flight
for test in registers "transfer +reset=core"; do
  plusargs=$(printf '%s\n' "${runs[@]}" | grep -m 1 -- "^+test=$test " || true)
  [ -n "$plusargs" ] || fail "no +test=$test run in design.json"
  check "overlap_${test%% *}" top_overlap "$plusargs" \
    "u_partition_[0-5]\.u_port_rules: cfg_valid [1-8] edges after a read, before its data has been collected"
done

# Partition reset taken straight from the core reset
check early_reset_1 stream_early_reset "+seed=1" \
  "u_partition_[0-5]\.u_port_rules: first beat sampled while the partition's rst_n is low"
check early_reset_2 stream_early_reset "+seed=2" \
  "u_partition_[0-5]\.u_port_rules: first beat sampled while the partition's rst_n is low"

echo "BENCH RULES $passed passed, $failed failed"
[ $failed -eq 0 ] || exit 1
echo "BENCH RULES PASS"
