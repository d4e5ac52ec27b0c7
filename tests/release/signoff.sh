#!/usr/bin/env bash
# ==============================================================================
# signoff.sh: the release run behind `make signoff`
# ==============================================================================
# Builds both levels from committed files, signs off the partition and the
# top in both modes, runs the own checks and builds the hand-off views. Every
# step runs even when an earlier one failed, unless it needs that step's
# result. The summary gives each step's result and time; the script fails if
# any step failed or did not run. SIGNOFF OPEN counts as a completed sign-off
# run; its open items are on signoff/pending.
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

flags=${1:--j 8 --record}
# GRADE=1100 runs the 1.10 GHz grade in its own build folders
suffix=${GRADE:+_$GRADE}
logs=build/logs$suffix
mkdir -p "$logs"
declare -a summary=()
failed=0

stamp() { date -u +%H:%M:%S; }

# step NAME COMMAND...: run, log, and note the result
step() {
  local name=$1
  shift
  echo "$(stamp) start $name"
  "$@" > "$logs/release_$name.log" 2>&1
  local status=$?
  local result=PASS
  [ $status -eq 0 ] || { result="FAIL (status $status)"; failed=1; }
  summary+=("$name: $result")
  echo "$(stamp) $name: $result"
  return $status
}

# verdict NAME LOG: a sign-off run's last line
verdict() {
  local name=$1 log=$2 line
  line=$(tail -n 1 "$log" 2> /dev/null)
  case $line in
    "SIGNOFF PASS"* | "SIGNOFF OPEN"*) summary+=("$name: $line") ;;
    *) summary+=("$name: FAIL: ${line:-no verdict}"); failed=1 ;;
  esac
  echo "$(stamp) $name: $line"
}

for tool in make openroad yosys sta signoff; do
  command -v "$tool" > /dev/null || { echo "signoff.sh: $tool not found"; exit 1; }
done

started=$(date +%s)
echo "$(stamp) release run starts"

# Partition, then its sign-off beside the top's flow
partition_ok=0
step partition-flow make final-partition && partition_ok=1
if [ $partition_ok -eq 1 ]; then
  echo "$(stamp) start partition-signoff"
  # shellcheck disable=SC2086
  signoff run signoff/rse_partition$suffix.toml $flags > "$logs/release_partition_signoff.log" 2>&1 &
  partition_signoff=$!
  step views-partition make views-partition
  top_ok=0
  step top-flow make final-top && top_ok=1
  wait $partition_signoff
  verdict partition-signoff "$logs/release_partition_signoff.log"
  if [ $top_ok -eq 1 ]; then
    echo "$(stamp) start top-signoff"
    # shellcheck disable=SC2086
    signoff run signoff/kohuhu_rse$suffix.toml $flags > "$logs/release_top_signoff.log" 2>&1
    verdict top-signoff "$logs/release_top_signoff.log"
    # -k: a failed own check does not keep the others from running (in run
    # 033 flat timing's failure at 1.10 GHz left targets, four-state and
    # ir-spread unrun)
    step own-checks make -k -j 2 own-checks
    step handoff make handoff-grade
    step images make images
  else
    summary+=("top-signoff, own-checks, handoff, images: not run (top flow failed)")
    failed=1
  fi
else
  summary+=("partition-signoff, top-flow, top-signoff, own-checks, handoff, images: not run (partition flow failed)")
  failed=1
fi

echo "$(stamp) release run ends, $(( ($(date +%s) - started) / 60 )) minutes"
echo "release run summary"
for line in "${summary[@]}"; do
  echo "  $line"
done
if [ $failed -ne 0 ]; then
  echo "RELEASE RUN FAIL"
  exit 1
fi
echo "RELEASE RUN DONE"
