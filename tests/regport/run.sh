#!/usr/bin/env bash
# ==============================================================================
# run.sh: register port under resets that race its decisions, in a gate
# netlist with unequal wire delays
# ==============================================================================
#
# run.sh [--rtl FILE] [--work DIR] [--random N] [--seed S] [--jobs J]
# run.sh --self-test [--rtl FILE] [--work DIR] ...
#
# Synthesizes the register port (rtl/rse_register_port.sv, or FILE) with Yosys
# into a flat netlist of Yosys internal gates, flops and latches, and simulates
# it in Icarus with tests/regport/cells.v, in which every flop's and latch's D
# and asynchronous reset inputs pass through a transport delay of 10 or 60 ps
# per instance. The delay patterns are all 10 ps, all 60 ps, each register
# group at 60 ps with the rest at 10 ps and the inverse, and N seeded random
# patterns (default 64, seed 1). regport_tb.sv runs the scenarios of each
# pattern. The last line is REGPORT PASS or REGPORT FAIL n, and the exit
# status is 1 on any failure.
#
# --self-test runs on tests/cases/rse_register_port_split.sv, the port before
# the reset mend, unless --rtl is given, and passes only if that run fails
# with both splits seen: an rst_n failure of scenario a (a read acknowledged
# with an earlier read's word, or a write acknowledged but never performed)
# and a reg_rst_n failure of scenario b (write A performed again after its
# acknowledge). Its last line is REGPORT SELFTEST PASS or REGPORT SELFTEST FAIL.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
caller=$PWD
cd "$root"

die() {
  echo "REGPORT FAIL: $*"
  exit 1
}

rtl=""
work=""
self_test=0
random_count=64
seed=1
jobs=4
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)
      [ $# -ge 2 ] || die "--rtl needs a file"
      rtl=$2
      shift 2
      ;;
    --work)
      [ $# -ge 2 ] || die "--work needs a folder"
      work=$2
      shift 2
      ;;
    --random)
      [ $# -ge 2 ] || die "--random needs a count"
      random_count=$2
      shift 2
      ;;
    --seed)
      [ $# -ge 2 ] || die "--seed needs a number"
      seed=$2
      shift 2
      ;;
    --jobs)
      [ $# -ge 2 ] || die "--jobs needs a number"
      jobs=$2
      shift 2
      ;;
    --self-test)
      self_test=1
      shift
      ;;
    *)
      die "unknown option $1"
      ;;
  esac
done

if [ -z "$rtl" ]; then
  if [ $self_test -eq 1 ]; then
    rtl=tests/cases/rse_register_port_split.sv
  else
    rtl=rtl/rse_register_port.sv
  fi
fi
if [ -z "$work" ]; then
  work=/tmp/regport.$(id -u)/$([ $self_test -eq 1 ] && echo self-test || echo run)
fi
# Paths given on the command line are taken from the caller's folder
if [[ $rtl != /* ]] && [ -f "$caller/$rtl" ]; then
  rtl=$caller/$rtl
fi
if [[ $work != /* ]]; then
  work=$caller/$work
fi

for tool in yosys iverilog vvp python3 timeout xargs; do
  command -v "$tool" > /dev/null || die "$tool not found"
done
here=tests/regport
for file in "$rtl" rtl/rse_synchronizer.sv rtl/rse_reset_synchronizer.sv rtl/rse_clock_gate.sv \
    $here/cells.v $here/netlist.py $here/regport_tb.sv; do
  [ -f "$file" ] || die "$file not found"
done
[[ $random_count =~ ^[0-9]+$ && $seed =~ ^[0-9]+$ && $jobs =~ ^[1-9][0-9]*$ ]] || \
  die "--random, --seed and --jobs take whole numbers"

mkdir -p "$work" || die "cannot create $work"
rm -rf "$work/patterns" "$work/logs" "$work/failures.txt" "$work/sim.vvp" "$work/netlist.v" \
  "$work/netlist_ids.v" "$work/cells.txt" "$work/synth.ys"
mkdir -p "$work/patterns" "$work/logs" || die "cannot create $work"
start=$SECONDS
echo "regport: $rtl, work folder $work"

# ==============================================================================
# Netlist
# ==============================================================================

# Enables and synchronous resets become logic in front of D, so every decision
# of a flop reaches it through its D input.
cat > "$work/synth.ys" << EOF
read_verilog -sv rtl/rse_synchronizer.sv rtl/rse_reset_synchronizer.sv rtl/rse_clock_gate.sv $rtl
hierarchy -check -top rse_register_port
proc
flatten -noscopeinfo
opt_clean
opt -nodffe -nosdff
techmap
opt -fast -nodffe -nosdff
dfflegalize -cell \$_DFF_P_ x -cell \$_DFF_PN0_ x -cell \$_DLATCH_N_ x
abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX
opt_clean
check -assert
stat
write_verilog -noexpr -noattr $work/netlist.v
EOF
yosys -q -l "$work/logs/synth.log" "$work/synth.ys" > /dev/null 2>&1 || die "yosys failed, see $work/logs/synth.log"
python3 $here/netlist.py annotate "$work/netlist.v" "$work/netlist_ids.v" "$work/cells.txt" || \
  die "netlist.py annotate failed"
cells=$(wc -l < "$work/cells.txt")
python3 $here/netlist.py patterns "$work/cells.txt" "$work/patterns" "$random_count" "$seed" || \
  die "netlist.py patterns failed"
patterns=$(wc -l < "$work/patterns/list.txt")

# ==============================================================================
# Simulation
# ==============================================================================

# The bench comes first, so that its timescale holds for the files after it
iverilog -g2012 -DREGPORT_CELLS="$cells" -o "$work/sim.vvp" -s regport_tb \
  $here/regport_tb.sv $here/cells.v "$work/netlist_ids.v" rtl/rse_reset_synchronizer.sv \
  > "$work/logs/iverilog.log" 2>&1 || { cat "$work/logs/iverilog.log"; die "iverilog failed"; }

# One simulation per pattern, $jobs at a time
export work
simulate() {
  local name=$1 phase=$2 file=$3
  timeout 600 vvp -n "$work/sim.vvp" +delays="$file" +pattern="$name" +phase="$phase" \
    > "$work/logs/$name.log" 2>&1 || echo "FAIL pattern=$name scenario=- offset=- kind=setup: vvp exit status $?" \
    >> "$work/logs/$name.log"
}
export -f simulate
xargs -P "$jobs" -L 1 bash -c 'simulate "$@"' _ < "$work/patterns/list.txt"

# ==============================================================================
# Summary
# ==============================================================================

: > "$work/failures.txt"
missing=0
while read -r name phase file; do
  log=$work/logs/$name.log
  grep '^FAIL ' "$log" >> "$work/failures.txt" || true
  if ! grep -q "^PATTERN $name " "$log"; then
    echo "FAIL pattern=$name scenario=- offset=- kind=setup: no PATTERN line in $log" >> "$work/failures.txt"
    missing=$((missing + 1))
  fi
done < "$work/patterns/list.txt"
runs=$(cat "$work"/logs/*.log | awk '/^PATTERN / { sum += $6 } END { print sum + 0 }')
count=$(wc -l < "$work/failures.txt")

echo "regport: $cells flops and latches, $patterns delay patterns, 3 scenarios (a rst_n at the" \
  "acknowledge, b reg_rst_n at the capture, c reg_rst_n at the acknowledge), offsets a 6, b 6, c 4" \
  "plus a dry run each, $runs runs, $((SECONDS - start)) s"
if [ "$count" -gt 0 ]; then
  echo "regport: failures by scenario and kind:"
  sed -E 's/.* scenario=([^ ]+) .* kind=([^:]+):.*/  \1 \2/' "$work/failures.txt" | sort | uniq -c
  if [ $self_test -eq 0 ]; then
    cat "$work/failures.txt"
  else
    head -n 20 "$work/failures.txt"
    [ "$count" -le 20 ] || echo "... $((count - 20)) more in $work/failures.txt"
  fi
fi

if [ $self_test -eq 0 ]; then
  if [ "$count" -eq 0 ] && [ $missing -eq 0 ]; then
    echo "REGPORT PASS"
    exit 0
  fi
  echo "REGPORT FAIL $count"
  exit 1
fi

# ==============================================================================
# Self-test verdict
# ==============================================================================

# The rst_n split: read B acknowledged with read A's word, or write C
# acknowledged but never performed (scenario a)
split_a=$(grep -E ' scenario=a .* kind=(stale_rdata|ack_unperformed):' "$work/failures.txt" || true)
# The reg_rst_n split: write A performed again, with its own data, after its
# acknowledge (scenario b)
split_b=$(grep -E ' scenario=b .* kind=repeat_after_ack: write A ' "$work/failures.txt" || true)
verdict=PASS
echo "regport self-test: the run on $rtl ends with REGPORT $([ "$count" -eq 0 ] && [ $missing -eq 0 ] && echo PASS || echo "FAIL $count")"
if [ "$count" -eq 0 ]; then
  echo "regport self-test: the run on $rtl passed, expected it to fail"
  verdict=FAIL
fi
if [ -n "$split_a" ]; then
  echo "regport self-test: rst_n split seen in $(wc -l <<< "$split_a") failures of scenario a, for example"
  head -n 3 <<< "$split_a" | sed 's/^/  /'
else
  echo "regport self-test: no rst_n split (scenario a, stale_rdata or ack_unperformed)"
  verdict=FAIL
fi
if [ -n "$split_b" ]; then
  echo "regport self-test: reg_rst_n split seen in $(wc -l <<< "$split_b") failures of scenario b, for example"
  head -n 3 <<< "$split_b" | sed 's/^/  /'
else
  echo "regport self-test: no reg_rst_n split (scenario b, write A performed again)"
  verdict=FAIL
fi
echo "REGPORT SELFTEST $verdict"
[ $verdict = PASS ]
