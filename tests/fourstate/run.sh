#!/usr/bin/env bash
# ==============================================================================
# run.sh: four-state reset simulation with Icarus Verilog
# ==============================================================================
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
list=${1:+$(realpath -- "$1")}
cd "$root"

fail() {
  echo "FOURSTATE FAIL $*"
  exit 1
}

for tool in iverilog vvp timeout python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Icarus 12 cannot elaborate the constant functions of the RTL
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' || true)
[ "${version:-0}" -ge 13 ] || fail "iverilog 13 or later required, found '${version:-none}'"

work=build/fourstate
mkdir -p "$work"

# Sources
# An optional file list replaces the RTL of design.json, for example a
# netlist with its cell models. It holds one path a line, relative to the
# repository.
defines=()
if [ -n "$list" ]; then
  [ -f "$list" ] || fail "file list $1 not found"
  mapfile -t sources < <(grep -v -e '^[[:space:]]*#' -e '^[[:space:]]*$' "$list")
  defines=(-DNETLIST)
else
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi
[ ${#sources[@]} -gt 0 ] || fail "no source files"

# Compile
iverilog -g2012 "${defines[@]}" -s kohuhu_rse_fourstate_tb -o "$work/fourstate.vvp" \
  "${sources[@]}" model/fakeram_256x64.v tests/fourstate/kohuhu_rse_fourstate_tb.sv \
  > "$work/compile.log" 2>&1 || { grep -v "constant selects in always_" "$work/compile.log"; fail "compile error"; }

# Icarus only widens the sensitivity of an always_comb with a constant part
# select, which cannot change its result. Every other "sorry" is fatal.
if grep -i 'sorry' "$work/compile.log" | grep -v 'constant selects in always_\* processes'; then
  fail "construct not supported by iverilog"
fi

# Simulate
status=0
timeout 120 vvp -n "$work/fourstate.vvp" > "$work/simulation.log" 2>&1 || status=$?
grep '^FOURSTATE' "$work/simulation.log" || true
[ "$status" -ne 124 ] || fail "simulation time-out"
[ "$status" -eq 0 ] || fail "vvp exit status $status"
grep -q '^FOURSTATE FAIL' "$work/simulation.log" && exit 1
grep -q '^FOURSTATE PASS$' "$work/simulation.log" || fail "no result line in $work/simulation.log"
