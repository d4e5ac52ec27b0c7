#!/usr/bin/env bash
# ==============================================================================
# partition_reset_cosim.sh: random co-simulation of released and new partition
# ==============================================================================
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

fail() {
  echo "COSIM FAIL $*"
  exit 1
}

# Options
# partition_reset_cosim.sh [--work DIR] [--cycles N] [--seed N] [--partition FILE]
work=build/equiv/partition_reset_cosim
cycles=20000000
seed=1
partition=
while [ $# -gt 0 ]; do
  case "$1" in
    --work | --cycles | --seed | --partition)
      [ $# -ge 2 ] || fail "$1 needs a value"
      case "$1" in
        --work) work=$2 ;;
        --cycles) cycles=$2 ;;
        --seed) seed=$2 ;;
        --partition) partition=$(realpath -- "$2") ;;
      esac
      shift 2
      ;;
    *)
      fail "unknown option $1"
      ;;
  esac
done

for tool in verilator python3 timeout make; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
reference=tests/equiv/released_partition.sv
for file in designs/rse_partition.json model/fakeram_256x64.v "$reference" \
  tests/equiv/partition_reset_cosim.sv tests/equiv/partition_reset_cosim.cpp; do
  [ -f "$file" ] || fail "$file not found"
done
[ -z "$partition" ] || [ -f "$partition" ] || fail "$partition not found"
mkdir -p "$work" || fail "cannot create $work"

# Sources of the new partition, with an optional replacement top
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/rse_partition.json)
[ ${#sources[@]} -gt 0 ] || fail "no source files in designs/rse_partition.json"
if [ -n "$partition" ]; then
  for index in "${!sources[@]}"; do
    [ "$(basename "${sources[$index]}")" != rse_partition.sv ] || sources[$index]=$partition
  done
fi

# Build
verilator --cc --exe --build -j 4 -O3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module partition_reset_cosim --Mdir "$work/obj" -o cosim \
  "${sources[@]}" "$reference" model/fakeram_256x64.v \
  tests/equiv/partition_reset_cosim.sv tests/equiv/partition_reset_cosim.cpp \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "build, see $work/build.log"; }

# Run
start=$EPOCHREALTIME
status=0
timeout 3600 "$work/obj/cosim" --cycles "$cycles" --seed "$seed" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
[ "$status" -ne 124 ] || fail "time-out"
[ "$status" -eq 0 ] || exit 1
grep -q '^COSIM PASS$' "$work/run.log" || fail "no result line in $work/run.log"
python3 -c "import sys; print(f'COSIM {float(sys.argv[2]) - float(sys.argv[1]):.1f} s')" "$start" "$EPOCHREALTIME"
