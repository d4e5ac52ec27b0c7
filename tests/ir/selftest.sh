#!/usr/bin/env bash
# =============================================================================
# selftest.sh: the spread-current drop check's own scripts on known inputs
# =============================================================================
# flow/split_supply_pins.py must cut only the supply rectangles, into pieces
# that share their edges and cover the strap, and must refuse an abstract
# without supply pins. tests/ir/verdict.py must pass a report whose two rails
# pass, and fail one with a failed rail, one rail, an item without a figure,
# no ir check or no report at all.
set -uo pipefail
cd "$(dirname "$0")/../.."

PYTHON=${PYTHON_EXE:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cases=tests/cases
failed=0

expect() {
    local want=$1 name=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
        echo "ir self-test: ok   $name (expected $want)"
    else
        echo "ir self-test: MISS $name (expected $want, exit $status)"
        sed 's/^/    /' "$work/$name.log"
        failed=$((failed + 1))
    fi
}

# Pieces of at most 5.4 um: 16.2 um gives 3, 10 um gives 2, 5 um stays whole
expect pass split "$PYTHON" flow/split_supply_pins.py $cases/split_pins.lef "$work/split.lef" 5.4
expect pass split-count "$PYTHON" - "$work/split.lef" <<'PY'
import sys
text = open(sys.argv[1]).read()
vdd = text.split("PIN VDD")[1].split("END VDD")[0]
vss = text.split("PIN VSS")[1].split("END VSS")[0]
sig = text.split("PIN a")[1].split("END a")[0]
obs = text.split("OBS")[1].split("END")[0]
rects = lambda part: [tuple(float(v) for v in line.split()[1:5]) for line in part.splitlines() if line.strip().startswith("RECT")]
assert len(rects(vdd)) == 5, rects(vdd)
assert len(rects(vss)) == 1, rects(vss)
assert rects(sig) == [(1.0, 9.5, 1.1, 10.0)], rects(sig)
assert rects(obs) == [(0.0, 0.0, 20.0, 10.0)], rects(obs)
first = sorted(r for r in rects(vdd) if r[1] == 1.0)
assert [r[0] for r in first] == [0.0, 5.4, 10.8] and [r[2] for r in first] == [5.4, 10.8, 16.2], first
assert all(r[2] - r[0] <= 5.4 + 1e-9 for r in rects(vdd))
PY
expect fail split-no-supply "$PYTHON" flow/split_supply_pins.py $cases/split_pins_none.lef "$work/none.lef" 5.4
expect fail split-zero-piece "$PYTHON" flow/split_supply_pins.py $cases/split_pins.lef "$work/zero.lef" 0

expect pass verdict-pass "$PYTHON" tests/ir/verdict.py $cases/ir_report_pass.json "$work/pass.txt"
expect fail verdict-fail "$PYTHON" tests/ir/verdict.py $cases/ir_report_fail.json "$work/fail.txt"
expect fail verdict-one-rail "$PYTHON" tests/ir/verdict.py $cases/ir_report_one_rail.json "$work/one.txt"
expect fail verdict-no-figure "$PYTHON" tests/ir/verdict.py $cases/ir_report_no_figure.json "$work/figure.txt"
expect fail verdict-no-check "$PYTHON" tests/ir/verdict.py $cases/ir_report_no_check.json "$work/check.txt"
expect fail verdict-no-report "$PYTHON" tests/ir/verdict.py "$work/missing.json" "$work/missing.txt"

if [ $failed -ne 0 ]; then
    echo "ir self-test: $failed misses"
    exit 1
fi
echo "ir self-test: all cases as expected"
