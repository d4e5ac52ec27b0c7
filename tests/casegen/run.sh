#!/usr/bin/env bash
# ==============================================================================
# run.sh: testbench case files regenerated and compared
# ==============================================================================
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

fail() {
  echo "CASE FILES FAIL $*"
  exit 1
}

# Options
# run.sh [--work DIR] [--cases-dir DIR] [--self-test]
work=build/casegen
cases=tests/cases
self_test=0
while [ $# -gt 0 ]; do
  case "$1" in
    --work)
      [ $# -ge 2 ] || fail "--work needs a folder"
      work=$2
      shift 2
      ;;
    --cases-dir)
      [ $# -ge 2 ] || fail "--cases-dir needs a folder"
      cases=$2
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

for tool in python3 timeout cmp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in model/rse_cases.py model/rse_model.py rtl/rse_pkg.sv; do
  [ -f "$file" ] || fail "$file not found"
done
[ -d "$cases" ] || fail "$cases not found"
names=(clear contest overflow registers regmap resets stream workload wrap
  min_votes_regmap min_votes_counts min_votes_sweep min_votes_resets min_votes_first min_votes_race)

# ==============================================================================
# Generation
# ==============================================================================

# The contest case takes most of the time, so it runs beside the others
generated=$work/generated
rm -rf "$generated"
mkdir -p "$generated/contest" "$generated/others" || fail "cannot create $generated"
timeout 300 python3 model/rse_cases.py --case contest --out "$generated/contest" \
  > "$work/contest.log" 2>&1 &
contest=$!
timeout 300 python3 model/rse_cases.py --case workload --case stream --case registers \
  --case clear --case overflow --case resets --case wrap --case min_votes --out "$generated/others" > "$work/others.log" 2>&1
others_status=$?
wait $contest
contest_status=$?
rm -f "$generated/contest/regmap.hex"
mv "$generated/contest/contest.hex" "$generated/others/" 2> /dev/null
generated=$generated/others

[ $contest_status -eq 0 ] || fail "contest case generation exited with $contest_status, see $work/contest.log"
[ $others_status -eq 0 ] || fail "case generation exited with $others_status, see $work/others.log"

# ==============================================================================
# Comparison
# ==============================================================================

# compare REFERENCE_DIR: one line a case file, status 1 on any difference
compare() {
  local reference=$1 name differences=0
  for name in "${names[@]}"; do
    if [ ! -f "$reference/$name.hex" ]; then
      echo "FAIL $name.hex: missing in $reference"
      differences=$((differences + 1))
    elif [ ! -f "$generated/$name.hex" ]; then
      echo "FAIL $name.hex: not written by model/rse_cases.py"
      differences=$((differences + 1))
    elif ! cmp "$reference/$name.hex" "$generated/$name.hex" > "$work/cmp.txt" 2>&1; then
      echo "FAIL $name.hex: $(head -n 1 "$work/cmp.txt")"
      differences=$((differences + 1))
    else
      echo "PASS $name.hex: identical, $(wc -c < "$generated/$name.hex") bytes"
    fi
  done
  [ $differences -eq 0 ]
}

compare "$cases"
status=$?

# A damaged copy must fail: one byte changed in stream.hex, regmap.hex removed
if [ $self_test -eq 1 ]; then
  damaged=$work/damaged
  rm -rf "$damaged"
  mkdir -p "$damaged" || fail "cannot create $damaged"
  for name in "${names[@]}"; do
    cp "$generated/$name.hex" "$damaged/" || fail "cannot copy $name.hex"
  done
  rm "$damaged/regmap.hex"
  python3 - "$damaged/stream.hex" <<'PY' || fail "cannot change $damaged/stream.hex"
import sys
path = sys.argv[1]
data = bytearray(open(path, "rb").read())
offset = len(data) // 2
while data[offset] not in b"0123456789abcdef":
    offset += 1
data[offset] = ord("1") if data[offset] == ord("0") else ord("0")
open(path, "wb").write(bytes(data))
PY
  echo "Damaged copy $damaged"
  compare "$damaged" > "$work/damaged.txt"
  damaged_status=$?
  sed 's/^/    /' "$work/damaged.txt"
  if [ $damaged_status -eq 0 ] || [ "$(grep -c '^FAIL' "$work/damaged.txt")" -ne 2 ] \
      || ! grep -q '^FAIL regmap.hex: missing' "$work/damaged.txt" \
      || ! grep -q '^FAIL stream.hex: .* differ: ' "$work/damaged.txt"; then
    echo "FAIL self-test: the damaged copy was not refused on exactly its two faults"
    status=1
  else
    echo "PASS self-test: the damaged copy was refused on its two faults"
  fi
fi

[ $status -eq 0 ] || fail "see above"
echo "CASE FILES PASS"
