#!/usr/bin/env bash
# =============================================================================
# checks.sh: landing checks behind make ci
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Result of one check
record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: PASS $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: FAIL $name (log: $out/$name.log)"
    fi
}

# A signoff run passes only on its own verdict line
signoff_check() {
    local name=$1
    shift
    signoff run "$@" --out "$out/$name" > "$out/$name.log" 2>&1
    local status=$?
    tail -n 20 "$out/$name.log"
    if [ $status -eq 0 ] && tail -n 1 "$out/$name.log" | grep -Eq '^SIGNOFF (PASS|PARTIAL)'; then
        return 0
    fi
    return 1
}

# Function checks and the partition flow side by side
signoff_check top-function signoff/kohuhu_rse.toml --only lock,design,bench,coverage,mutants -j 4 &
top_function=$!
signoff_check partition-function signoff/rse_partition.toml --only lock,design,bench,coverage,mutants -j 4 &
partition_function=$!

make ci-flow > "$out/partition-flow.log" 2>&1
record partition-flow $?
make abstract-partition ABSTRACT_SOURCE=5_2_place > "$out/partition-abstract.log" 2>&1
record partition-abstract $?
make synth-top > "$out/top-synth.log" 2>&1
record top-synth $?

# Registers that the RTL keeps apart, in both synthesized netlists
tests/synth/check_registers.sh build/kohuhu_rse/1_synth.v u_reset_pipeline.stage_reset_n \
    u_reset_pipeline.west_copy_n u_reset_pipeline.centre_copy_n u_reset_pipeline.east_copy_n \
    > "$out/kept-registers.log" 2>&1 &&
  tests/synth/check_registers.sh build/rse_partition/1_synth.v datapath_copy_n coefficients_copy_n \
    table_copy_n >> "$out/kept-registers.log" 2>&1
record kept-registers $?
tests/synth/check_registers.sh --self-test > "$out/kept-registers-self-test.log" 2>&1
record kept-registers-self-test $?

signoff_check partition-early signoff/rse_partition.toml --early build/rse_partition/5_2_place.odb -j 4
record partition-early $?
signoff_check top-early signoff/kohuhu_rse.toml --early build/kohuhu_rse/1_synth.v -j 4
record top-early $?

tests/fourstate/run.sh --all > "$out/fourstate.log" 2>&1
record fourstate $?

# The own checks must fail on their bad inputs
tests/scan/run.sh --self-test > "$out/scan-self-test.log" 2>&1
record scan-self-test $?
tests/flat/selftest.sh > "$out/flat-self-test.log" 2>&1
record flat-self-test $?
tests/flat/rebudget_selftest.sh > "$out/rebudget-self-test.log" 2>&1
record rebudget-self-test $?
tests/ir/selftest.sh > "$out/ir-self-test.log" 2>&1
record ir-self-test $?
tests/bench/selftest.sh --work "$out/bench-self-test" > "$out/bench-self-test.log" 2>&1
record bench-self-test $?
tests/bench/rules.sh --work "$out/bench-rules" > "$out/bench-rules.log" 2>&1
record bench-rules $?
tests/bench/contest_guards.sh --work "$out/contest-guards" > "$out/contest-guards.log" 2>&1
record contest-guards $?

# Register port under resets that race its decisions, with unequal wire delays
tests/regport/run.sh --work "$out/regport" > "$out/regport.log" 2>&1
record regport $?
tests/regport/run.sh --self-test --work "$out/regport-self-test" > "$out/regport-self-test.log" 2>&1
record regport-self-test $?

# Documents, run records and case files
python3 tests/docs/build.py --work "$out/docs" > "$out/docs.log" 2>&1
record docs $?
python3 tests/docs/build.py --self-test --work "$out/docs" > "$out/docs-self-test.log" 2>&1
record docs-self-test $?
tests/casegen/run.sh --self-test --work "$out/case-files" > "$out/case-files.log" 2>&1
record case-files $?
python3 flow/grade_designs.py --check > "$out/grade-designs.log" 2>&1
record grade-designs $?

# Equivalence of changed units with their released versions
tests/equiv/result_queue.sh --work "$out/equiv-result-queue" > "$out/equiv-result-queue.log" 2>&1
record equiv-result-queue $?
tests/equiv/result_queue.sh --self-test --work "$out/equiv-result-queue-self-test" \
    > "$out/equiv-result-queue-self-test.log" 2>&1
record equiv-result-queue-self-test $?
tests/equiv/result_queue_cosim.sh --work "$out/cosim-result-queue" > "$out/cosim-result-queue.log" 2>&1
record cosim-result-queue $?
tests/equiv/result_queue_cosim.sh --self-test --cycles 3000000 --work "$out/cosim-result-queue-self-test" \
    > "$out/cosim-result-queue-self-test.log" 2>&1
record cosim-result-queue-self-test $?
tests/equiv/partition_reset.sh --work "$out/equiv-partition-reset" > "$out/equiv-partition-reset.log" 2>&1
record equiv-partition-reset $?
tests/equiv/partition_reset.sh --self-test --work "$out/equiv-partition-reset-self-test" \
    > "$out/equiv-partition-reset-self-test.log" 2>&1
record equiv-partition-reset-self-test $?
tests/equiv/partition_reset_cosim.sh --work "$out/cosim-partition-reset" > "$out/cosim-partition-reset.log" 2>&1
record cosim-partition-reset $?
# The co-simulation must fail on a partition whose beat valid resets late
tests/equiv/partition_reset_cosim.sh --partition tests/cases/rse_partition_reset_fault.sv --cycles 100000 \
    --work "$out/cosim-partition-reset-self-test" > "$out/cosim-partition-reset-self-test.log" 2>&1
status=$?
[ $status -ne 0 ] && grep -q '^COSIM FAIL cycle ' "$out/cosim-partition-reset-self-test.log"
record cosim-partition-reset-self-test $?
tests/equiv/partition_reset_fourstate.sh --work "$out/fourstate-partition-reset" \
    > "$out/fourstate-partition-reset.log" 2>&1
record fourstate-partition-reset $?
tests/equiv/partition_reset_fourstate.sh --self-test --work "$out/fourstate-partition-reset-self-test" \
    > "$out/fourstate-partition-reset-self-test.log" 2>&1
record fourstate-partition-reset-self-test $?

wait $top_function
record top-function $?
wait $partition_function
record partition-function $?

echo "ci: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
    echo "ci: failed: ${failures[*]}"
    exit 1
fi
