#!/usr/bin/env bash
# ==============================================================================
# run.sh: four-state reset simulation with Icarus Verilog
# ==============================================================================
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
script="$root/tests/fourstate/run.sh"

fail() {
  echo "FOURSTATE FAIL $*"
  exit 1
}

# Options
# run.sh [--level kohuhu_rse|rse_partition] [file list]
# run.sh --self-test [file list]
# run.sh --all
level=kohuhu_rse
mode=level
list_argument=
while [ $# -gt 0 ]; do
  case "$1" in
    --level)
      [ $# -ge 2 ] || fail "--level needs a level name"
      level=$2
      shift 2
      ;;
    --all | --self-test)
      mode=${1#--}
      shift
      ;;
    -*)
      fail "unknown option $1"
      ;;
    *)
      [ -z "$list_argument" ] || fail "more than one file list"
      list_argument=$1
      shift
      ;;
  esac
done
list=${list_argument:+$(realpath -- "$list_argument")}
cd "$root"

# ==============================================================================
# Every level and the self-test
# ==============================================================================

# Each run is a separate invocation, so that one failure does not stop the
# others. Its lines are prefixed with the level.
if [ "$mode" = all ]; then
  [ -z "$list" ] || fail "--all takes no file list"
  command -v awk > /dev/null || fail "awk not found"
  status=0
  summary=()
  for run in "--level kohuhu_rse" "--level rse_partition" "--self-test"; do
    name=${run#--level }
    [ "$run" != --self-test ] || name="rse_partition self-test"
    start=$EPOCHREALTIME
    result=PASS
    # shellcheck disable=SC2086
    "$script" $run 2>&1 | sed "s/^/$name: /" || result=FAIL
    seconds=$(awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f", end - start }')
    [ "$result" = PASS ] || status=1
    summary+=("FOURSTATE $name $result $seconds s")
  done
  printf '%s\n' "${summary[@]}"
  exit "$status"
fi

# ==============================================================================
# One level
# ==============================================================================

if [ "$mode" = self-test ]; then
  level=rse_partition
fi

# GRADE=1100 reads the routed netlists of the 1.10 GHz grade and works in
# folders of its own
suffix=${GRADE:+_$GRADE}

case "$level" in
  kohuhu_rse)
    design=design.json
    bench=kohuhu_rse_fourstate_tb
    work=build/fourstate$suffix
    ;;
  rse_partition)
    design=designs/rse_partition.json
    bench=rse_partition_fourstate_tb
    work=build/fourstate_partition$suffix
    ;;
  *)
    fail "unknown level $level"
    ;;
esac

# A run on a netlist works in a folder of its own, since make runs the RTL
# and netlist runs of a level side by side (own-checks with -j 2), and a
# shared folder let one run read the other's compile log (release run 039)
if [ -n "$list" ]; then
  work=${work}_netlist
fi

# The self-test adds a module that forces cfg_busy unknown, and the check
# must report exactly that
roots=(-s "$bench")
extra=()
if [ "$mode" = self-test ]; then
  work=$work/self_test
  roots+=(-s fourstate_partition_x)
  extra=(tests/cases/fourstate_partition_x.sv)
fi

for tool in iverilog vvp timeout python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Icarus 12 cannot elaborate the constant functions of the RTL
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' || true)
[ "${version:-0}" -ge 13 ] || fail "iverilog 13 or later required, found '${version:-none}'"

mkdir -p "$work"

# Sources
# An optional file list replaces the RTL of the level's design file, for
# example a netlist with its cell models. It holds one path a line, relative
# to the repository.
defines=()
if [ -n "$list" ]; then
  [ -f "$list" ] || fail "file list $list_argument not found"
  mapfile -t sources < <(grep -v -e '^[[:space:]]*#' -e '^[[:space:]]*$' "$list" |
    sed -e "s#^build/\(scan/\)\{0,1\}\(kohuhu_rse\|rse_partition\)/#build/\1\2$suffix/#")
  # The cell models' specify blocks hold only zero delays and edge-sensitive
  # ifnone paths, which Icarus does not support, so they are compiled out.
  defines=(-DNETLIST -gno-specify)
else
  [ -f "$design" ] || fail "$design not found"
  mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
fi
[ ${#sources[@]} -gt 0 ] || fail "no source files"

# Compile
iverilog -g2012 "${defines[@]}" "${roots[@]}" -o "$work/fourstate.vvp" \
  "${sources[@]}" model/fakeram_256x64.v "tests/fourstate/$bench.sv" "${extra[@]}" \
  > "$work/compile.log" 2>&1 || { grep -v "constant selects in always_" "$work/compile.log"; fail "compile error"; }

# Icarus only widens the sensitivity of an always_comb with a constant part
# select, which cannot change its result. Every other "sorry" is fatal.
# A netlist's specify paths are compiled out, so their message is expected.
accepted=(-e 'constant selects in always_\* processes')
[ -z "$list" ] || accepted+=(-e 'ifnone with an edge-sensitive path')
if grep -i 'sorry' "$work/compile.log" | grep -v "${accepted[@]}"; then
  fail "construct not supported by iverilog"
fi

# Simulate
status=0
timeout 120 vvp -n "$work/fourstate.vvp" > "$work/simulation.log" 2>&1 || status=$?

# Self-test result
if [ "$mode" = self-test ]; then
  sed -n 's/^FOURSTATE/expected: &/p' "$work/simulation.log"
  [ "$status" -ne 124 ] || { echo "FOURSTATE SELF-TEST FAIL simulation time-out"; exit 1; }
  [ "$status" -eq 0 ] || { echo "FOURSTATE SELF-TEST FAIL vvp exit status $status"; exit 1; }
  if ! grep -q '^FOURSTATE X forced on cfg_busy after edge 3$' "$work/simulation.log"; then
    echo "FOURSTATE SELF-TEST FAIL X not forced, see $work/simulation.log"
    exit 1
  fi
  if ! grep -q '^FOURSTATE FAIL cfg_busy unknown after edge 3 ' "$work/simulation.log"; then
    echo "FOURSTATE SELF-TEST FAIL forced X on cfg_busy not reported, see $work/simulation.log"
    exit 1
  fi
  echo "FOURSTATE SELF-TEST PASS"
  exit 0
fi

grep '^FOURSTATE' "$work/simulation.log" || true
[ "$status" -ne 124 ] || fail "simulation time-out"
[ "$status" -eq 0 ] || fail "vvp exit status $status"
grep -q '^FOURSTATE FAIL' "$work/simulation.log" && exit 1
grep -q '^FOURSTATE PASS$' "$work/simulation.log" || fail "no result line in $work/simulation.log"
