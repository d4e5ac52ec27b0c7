#!/usr/bin/env bash
# ==============================================================================
# run.sh: scan shift simulation of a gate-level netlist
# ==============================================================================
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

usage="usage: tests/scan/run.sh rse_partition|kohuhu_rse [STAGE [PARTITION_STAGE]] | --self-test"

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

[ $# -ge 1 ] && [ $# -le 3 ] || { echo "$usage"; fail "bad arguments"; }

for tool in iverilog vvp timeout python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[ -n "${FLOW_HOME:-}" ] && [ -d "$models" ] || fail "cell models not found, FLOW_HOME='${FLOW_HOME:-}'"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# simulate NAME TOP CHAIN_FILE TIME_LIMIT NETLIST...
#
# Specify blocks are compiled out (-gno-specify). Their delays are all zero
# and Icarus does not evaluate the timing checks, so they add nothing here.
# Clock and scan data are kept apart by the clock-to-Q delay that scan_tb.py
# puts into the flop models.
simulate() {
  local name=$1 top=$2 chains=$3 limit=$4
  shift 4
  local work=build/scan/$name
  local file status start chain_count passed

  for file in "$chains" "$@"; do
    [ -f "$file" ] || { echo "SCAN FAIL $file not found"; return 1; }
  done
  mkdir -p "$work"

  # Testbench and cell models
  python3 tests/scan/scan_tb.py --top "$top" --chains "$chains" --models "$models" \
    --output "$work" "$@" > "$work/generate.log" 2>&1 || { tail -n 20 "$work/generate.log"; return 1; }
  grep -v '^chain ' "$work/generate.log"

  # Compile
  start=$SECONDS
  status=0
  timeout 600 iverilog -g2012 -gno-specify -I tests/scan -s scan_tb -o "$work/scan.vvp" \
    "$work/scan_tb.sv" "$@" "$work/cells.v" model/fakeram_256x64.v \
    > "$work/compile.log" 2>&1 || status=$?
  if [ "$status" -ne 0 ]; then
    grep -v -e 'ifnone with an edge-sensitive path' "$work/compile.log" | head -n 20
    echo "SCAN FAIL compile error, see $work/compile.log"
    return 1
  fi

  # The kit's models have edge-sensitive ifnone paths, which are compiled out
  # anyway. Any other message can hide a wrong connection.
  if grep -v -e 'ifnone with an edge-sensitive path' \
       "$work/compile.log" | grep -i -e 'sorry' -e 'warning' -e 'error'; then
    echo "SCAN FAIL compiler message, see $work/compile.log"
    return 1
  fi
  echo "compile $((SECONDS - start)) s"

  # Simulate
  start=$SECONDS
  status=0
  timeout "$limit" vvp -n "$work/scan.vvp" > "$work/simulation.log" 2>&1 < /dev/null || status=$?
  echo "simulation $((SECONDS - start)) s"
  grep -E '^(chain|SCAN) ' "$work/simulation.log" || true
  if [ "$status" -eq 124 ]; then
    echo "SCAN FAIL simulation time-out after $limit s"
    return 1
  fi
  if [ "$status" -ne 0 ]; then
    echo "SCAN FAIL vvp exit status $status"
    return 1
  fi
  grep -q '^SCAN FAIL' "$work/simulation.log" && return 1

  # Every chain of the chain file must be reported as passing
  chain_count=$(grep -c '^chain ' "$work/generate.log" || true)
  passed=$(grep -c '^chain [0-9]* length [0-9]* ok$' "$work/simulation.log" || true)
  if ! grep -q '^SCAN PASS$' "$work/simulation.log" || [ "$passed" -ne "$chain_count" ]; then
    echo "SCAN FAIL $passed of $chain_count chains reported in $work/simulation.log"
    return 1
  fi
  return 0
}

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
# The small netlist must pass with its chain file, and every broken netlist or
# chain file must end in a chain mismatch rather than in any other failure.
if [ "$1" = "--self-test" ]; then
  [ $# -eq 1 ] || fail "--self-test takes no arguments"
  cases=tests/cases
  unexpected=()
  while read -r name expected netlist chains; do
    status=0
    output=$(simulate "self_test/$name" scan_chain_small "$cases/$chains" 60 "$cases/$netlist" \
      < /dev/null) || status=$?
    printf '%s\n' "$output" | sed 's/^/  /'
    if [ "$status" -eq 0 ]; then
      result=pass
    elif printf '%s\n' "$output" | tail -n 1 | grep -q '^SCAN FAIL [0-9]* of [0-9]* chains mismatch$'; then
      result=mismatch
    else
      result=error
    fi
    echo "case $name $result, expected $expected"
    [ "$result" = "$expected" ] || unexpected+=("$name")
  done <<'EOF'
small       pass      scan_chain_small.v  scan_chain_small.txt
long        mismatch  scan_chain_small.v  scan_chain_small_long.txt
short       mismatch  scan_chain_small.v  scan_chain_small_short.txt
inversions  mismatch  scan_chain_small.v  scan_chain_small_inversions.txt
clock       mismatch  scan_chain_small.v  scan_chain_small_clock.txt
skip        mismatch  scan_chain_skip.v   scan_chain_small.txt
gate        mismatch  scan_chain_gate.v   scan_chain_small.txt
EOF
  [ ${#unexpected[@]} -eq 0 ] || fail "self-test cases ${unexpected[*]} not as expected"
  echo "SCAN PASS"
  exit 0
fi

# ------------------------------------------------------------------------------
# Netlist of a level
# ------------------------------------------------------------------------------
level=$1
stage=${2:-8_final}
partition_stage=${3:-$stage}
# GRADE=1100 reads the build folders of the 1.10 GHz grade
suffix=${GRADE:+_$GRADE}

case "$level" in
  rse_partition)
    netlists=(build/rse_partition$suffix/$stage.v)
    limit=300
    ;;
  kohuhu_rse)
    netlists=(build/kohuhu_rse$suffix/$stage.v build/rse_partition$suffix/$partition_stage.v)
    limit=600
    ;;
  *)
    echo "$usage"
    fail "unknown level '$level'"
    ;;
esac

simulate "$level$suffix/$stage" "$level" "build/$level$suffix/reports/scan_chains.txt" "$limit" \
  "${netlists[@]}" || exit 1
