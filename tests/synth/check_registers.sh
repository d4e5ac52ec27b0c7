#!/usr/bin/env bash
# ==============================================================================
# check_registers.sh: kept registers present in a synthesized netlist
# ==============================================================================
# check_registers.sh NETLIST NAME...   fails unless each NAME is one flop
# check_registers.sh --self-test       a netlist whose copies were merged fails
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

if [ "${1:-}" = --self-test ]; then
  output=$("$0" tests/cases/registers_merged.v u_reset_pipeline.west_copy_n u_reset_pipeline.east_copy_n 2>&1)
  status=$?
  printf '%s\n' "$output"
  if [ $status -ne 0 ] && printf '%s\n' "$output" | grep -q '^REGISTERS FAIL u_reset_pipeline.east_copy_n: 0 flops'; then
    echo "REGISTERS SELF-TEST PASS"
    exit 0
  fi
  echo "REGISTERS SELF-TEST FAIL"
  exit 1
fi

[ $# -ge 2 ] || { echo "REGISTERS FAIL usage: check_registers.sh NETLIST NAME..."; exit 1; }
netlist=$1
shift
[ -f "$netlist" ] || { echo "REGISTERS FAIL $netlist not found"; exit 1; }

status=0
for name in "$@"; do
  count=$(grep -cE "^\s+(DFF|SDF)\S+\s+\\\\?${name//./\\.}(\\\$\S*)?\s+\($" "$netlist")
  if [ "$count" -eq 1 ]; then
    echo "REGISTERS found $name"
  else
    echo "REGISTERS FAIL $name: $count flops in $netlist"
    status=1
  fi
done
[ $status -eq 0 ] && echo "REGISTERS PASS" || echo "REGISTERS FAIL"
exit $status
