#!/usr/bin/env bash
# ==============================================================================
# rebudget_selftest.sh: the rebudget script on its committed input and on
# broken copies of it
# ==============================================================================
# The committed budgets must be exactly what flow/rebudget.py derives from the
# committed run 017 input, and the script must refuse an input that lacks an
# instance, a port group, a corner's figure or the run's last line.
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

cases=tests/cases
work=build/flat/rebudget_selftest
mkdir -p "$work"
source_name="run 017 flat timing"
passed=0
failed=0

# check NAME EXPECTED SS FF [--check]
check() {
  local name=$1 expected=$2 ss=$3 ff=$4
  shift 4
  cp constraints/rse_partition.shared.sdc "$work/$name.sdc"
  cp signoff/rse_partition.toml "$work/$name.toml"
  local output status=0
  output=$(python3 flow/rebudget.py "$ss" "$ff" --sdc "$work/$name.sdc" --toml "$work/$name.toml" \
    --source "$source_name" "$@" 2>&1) || status=$?
  local last
  last=$(printf '%s\n' "$output" | tail -n 1)
  if [[ $expected == "REBUDGET SAME" ]]; then
    if [ $status -eq 0 ] && [ "$last" = "REBUDGET SAME" ]; then
      echo "PASS $name"
      passed=$((passed + 1))
      return
    fi
  elif [ $status -ne 0 ] && [[ $last == "REBUDGET FAIL"* ]] && [[ $last == *"$expected"* ]]; then
    echo "PASS $name: $last"
    passed=$((passed + 1))
    return
  fi
  echo "FAIL $name: expected '$expected', got status $status: $last"
  failed=$((failed + 1))
}

ss=$cases/rebudget_run017_ss.txt
ff=$cases/rebudget_run017_ff.txt

# The committed constraints follow from the committed input
check committed "REBUDGET SAME" "$ss" "$ff" --check

# The 1.10 GHz grade's committed budgets follow from their own input
status=0
output=$(python3 flow/rebudget.py "$cases/rebudget_run024_ss.txt" "$cases/rebudget_run024_ff.txt" \
  --sdc constraints/rse_partition_1100.budgets.sdc --toml signoff/rse_partition_1100.toml \
  --source "run 024 flat timing" --grade 1100 --check 2>&1) || status=$?
if [ $status -eq 0 ] && [ "$(printf '%s\n' "$output" | tail -n 1)" = "REBUDGET SAME" ]; then
  echo "PASS committed_1100"
  passed=$((passed + 1))
else
  echo "FAIL committed_1100: $(printf '%s\n' "$output" | tail -n 1)"
  failed=$((failed + 1))
fi

# Broken inputs
grep -v "^instance u_partition_4 " "$ss" > "$work/no_instance_ss.txt"
check missing_instance "no fp_control input figure for u_partition_4" "$work/no_instance_ss.txt" "$ff"
grep -v "budget_match_output" "$ff" > "$work/no_group_ff.txt"
check missing_group "no match output figure for u_partition_0" "$ss" "$work/no_group_ff.txt"
head -n -1 "$ss" > "$work/unfinished_ss.txt"
check unfinished_run "did not end with FLAT DONE" "$work/unfinished_ss.txt" "$ff"
check swapped_corners "min figure in a ss report" "$ff" "$ss"
sed 's/budget_cfg_data_input_max_ps 626.0/budget_cfg_data_input_max_ps 626.0ps/' "$ss" > "$work/unreadable_ss.txt"
check unreadable_value "unreadable value" "$work/unreadable_ss.txt" "$ff"
sed 's/^parasitics extracted/parasitics estimated/' "$ss" > "$work/estimated_ss.txt"
check estimated "expected extracted" "$work/estimated_ss.txt" "$ff"
check missing_file "No such file" "$work/none.txt" "$ff"

# A changed budget in the constraints is caught by --check
sed -i "s/^\(    {fp_control  input  {fp_valid fp_first}\) \S* \S*}/\1 10 340}/" "$work/committed.sdc"
cp "$work/committed.sdc" "$work/edited.sdc"
output=$(python3 flow/rebudget.py "$ss" "$ff" --sdc "$work/edited.sdc" --toml "$work/committed.toml" \
  --source "$source_name" --check 2>&1) && status=0 || status=$?
if [ $status -ne 0 ] && [[ $(printf '%s\n' "$output" | tail -n 1) == "REBUDGET FAIL"*"differ"* ]]; then
  echo "PASS edited_budget"
  passed=$((passed + 1))
else
  echo "FAIL edited_budget: --check passed a hand-edited budget"
  failed=$((failed + 1))
fi

echo "rebudget selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
