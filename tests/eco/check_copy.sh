#!/usr/bin/env bash
# ==============================================================================
# check_copy.sh: the patched copy keeps the locked bench and cases
# ==============================================================================
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

fail() {
  echo "ECO COPY FAIL $*"
  exit 1
}

# check_copy.sh [--self-test] [COPY [WORK]]
self_test=0
if [ "${1:-}" = --self-test ]; then
  self_test=1
  shift
fi
copy=${1:-build/eco/src}
work=${2:-build/eco_copy_check}
locked=(tb/kohuhu_rse_tb.sv tb/rse_partition_tb.sv
  tests/cases/clear.hex tests/cases/contest.hex tests/cases/overflow.hex tests/cases/registers.hex
  tests/cases/regmap.hex tests/cases/resets.hex tests/cases/stream.hex tests/cases/workload.hex)

# compare COPY: the locked files, then the copy's case files from its model
compare() {
  local tree=$1
  [ -f "$tree/.patched" ] || { echo "$tree is not a patched copy (make eco-src)"; return 1; }
  for file in "${locked[@]}"; do
    [ -f "$file" ] || { echo "$file not found"; return 1; }
    cmp -s "$file" "$tree/$file" || { echo "$file differs in the copy"; return 1; }
  done
  mkdir -p "$work"
  (cd "$tree" && tests/casegen/run.sh --work "$root/$work") > "$work/casegen.log" 2>&1 ||
    { tail -n 5 "$work/casegen.log"; echo "the copy's case files differ from what its model writes"; return 1; }
  return 0
}

if [ $self_test -eq 1 ]; then
  broken=$work/broken
  rm -rf "$broken"
  mkdir -p "$broken"
  cp -r "$copy/." "$broken/" || fail "cannot copy $copy"
  echo "0" >> "$broken/tests/cases/regmap.hex"
  if compare "$broken" > "$work/self_test.log" 2>&1; then
    fail "a copy with a changed regmap.hex passed"
  fi
  grep -q "regmap.hex differs" "$work/self_test.log" || fail "no message for the changed regmap.hex"
  echo "ECO COPY SELF-TEST PASS"
  exit 0
fi

message=$(compare "$copy") || fail "$message"
echo "ECO COPY PASS: ${#locked[@]} locked files equal, case files regenerate from the patched model"
