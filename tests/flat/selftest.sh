#!/usr/bin/env bash
# ==============================================================================
# selftest.sh: flat timing script on small good and broken inputs
# ==============================================================================
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

command -v sta > /dev/null || { echo "FLAT SELFTEST FAIL sta not found"; exit 1; }

cases=tests/cases
work=build/flat/selftest
mkdir -p "$work"
passed=0
failed=0

# check NAME EXPECTED [VARIABLE=VALUE ...]
# The good design is the default input. EXPECTED is FLAT DONE, or a part of the
# reason that the FLAT FAIL line must give.
check() {
  local name=$1 expected=$2
  shift 2
  local log=$work/$name.log status=0
  env CORNER=ss FLAT_DIR="$work/$name" \
    TOP_NETLIST=$cases/flat_top.v PART_NETLIST=$cases/flat_partition.v \
    TOP_SPEF=$cases/flat_top.spef PART_SPEF=$cases/flat_partition.spef "$@" \
    timeout 300 sta -no_init -no_splash -threads 4 -exit flow/flat_timing.tcl > "$log" 2>&1 || status=$?
  local last
  last=$(tail -n 1 "$log")
  if [ "$expected" = "FLAT DONE" ]; then
    if [ $status -eq 0 ] && [ "$last" = "FLAT DONE" ]; then
      echo "PASS $name"
      passed=$((passed + 1))
      return
    fi
  elif [ $status -ne 0 ] && [[ $last == "FLAT FAIL"* ]] && [[ $last == *"$expected"* ]]; then
    echo "PASS $name: $last"
    passed=$((passed + 1))
    return
  fi
  echo "FAIL $name: exit status $status, expected '$expected', last line '$last'"
  failed=$((failed + 1))
}

# Good design at both corners. The small design misses hold by 49.6 ps at
# FF, so its slack bar is lowered there.
check good_ss "FLAT DONE"
check good_ff "FLAT DONE" CORNER=ff SLACK_MARGIN_PS=-100
check good_ss_hold "FLAT DONE" CHECK=hold SLACK_MARGIN_PS=-200

# Broken inputs
check missing_file     "missing file $cases/flat_absent.spef"  PART_SPEF=$cases/flat_absent.spef
check bad_corner       "CORNER must be ss or ff"               CORNER=tt
check bad_check        "CHECK must be setup or hold"           CORNER=ff CHECK=setup
check missing_instance "instance u_partition_5 not found"      TOP_NETLIST=$cases/flat_missing_instance.v
check unknown_cell     "1 cells without Liberty"               TOP_NETLIST=$cases/flat_unknown_cell.v
check wrong_path       "SPEF warnings"                         PART_SPEF=$cases/flat_wrong_path.spef
check unannotated      "1 unannotated nets in kohuhu_rse"      TOP_SPEF=$cases/flat_unannotated.spef
check unclocked        "1 unclocked_register_pins"             TOP_NETLIST=$cases/flat_unclocked.v

# Targets missed on the good design
check latest_limit     "clk_register_max_ps"                   LATEST_LIMIT_PS=-1
check skew_limit       "design kohuhu_rse clk_register_skew_ps" SKEW_LIMIT_PS=-1 CORNER=ff SLACK_MARGIN_PS=-100
check block_skew_limit "instance u_partition_0 clk_register_skew_ps" BLOCK_SKEW_LIMIT_PS=-1
check slack_margin     "design kohuhu_rse setup_ps"            SLACK_MARGIN_PS=1000000
check ss_hold_margin   "design kohuhu_rse hold_ps"             SLACK_MARGIN_PS=1000000 CHECK=hold

echo "flat: $passed passed, $failed failed"
[ $failed -eq 0 ]
