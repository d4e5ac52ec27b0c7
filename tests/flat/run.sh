#!/usr/bin/env bash
# ==============================================================================
# run.sh: flat timing at each corner, one OpenSTA session each
# ==============================================================================
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

fail() {
  echo "FLAT FAIL $*"
  exit 1
}

estimate=0
corners=()
for argument in "$@"; do
  case $argument in
    --estimate) estimate=1 ;;
    ss | ff | ss-hold) corners+=("$argument") ;;
    *) fail "unknown argument '$argument' (use [--estimate] [ss] [ss-hold] [ff])" ;;
  esac
done
[ ${#corners[@]} -gt 0 ] || corners=(ss ss-hold ff)

for tool in sta timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Speed grade: GRADE=1100 reads the build folders of the 1.10 GHz grade
suffix=${GRADE:+_$GRADE}

# Development parasitics
# --estimate times a placed checkpoint with parasitics estimated from the
# placement. Its figures are a development aid only, so they go to a folder
# of their own.
if [ $estimate -eq 1 ]; then
  export FLAT_DIR=${FLAT_DIR:-build/flat$suffix/estimate}
  export PARASITICS=estimated
  command -v openroad > /dev/null || fail "openroad not found"
  export STAGE=${STAGE:-5_2_place}
  [ -f build/rse_partition$suffix/abstract/rse_partition_ss.lib ] ||
    fail "missing file build/rse_partition$suffix/abstract/rse_partition_ss.lib"
  mkdir -p "$FLAT_DIR"
  cat > "$FLAT_DIR/estimate.tcl" << 'EOF'
# Written by tests/flat/run.sh --estimate
set design       $::env(DESIGN)
set suffix       $::env(SUFFIX)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] {
            if {[string match *250407* $lib]} continue
            read_liberty $lib
        }
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
if {$design eq "kohuhu_rse"} {
    read_liberty build/rse_partition$suffix/abstract/rse_partition_ss.lib
}
read_db build/$design$suffix/$::env(STAGE).odb
set ::rse_flow 1
read_sdc constraints/$design$suffix.func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer [expr {$design eq "kohuhu_rse" ? "M6" : "M5"}]

# Propagated clocks get estimated wires, which ideal clocks don't
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $::env(OUT_DIR)/$::env(STAGE).spef
write_verilog $::env(OUT_DIR)/$::env(STAGE).v
EOF
  export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
  for design in rse_partition kohuhu_rse; do
    odb=build/$design$suffix/$STAGE.odb
    [ -f "$odb" ] || fail "missing file $odb"
    out=$FLAT_DIR/$design
    mkdir -p "$out"
    DESIGN=$design SUFFIX=$suffix OUT_DIR=$out timeout 1800 openroad -no_init -exit \
      -log "$out/estimate.log" "$FLAT_DIR/estimate.tcl" > /dev/null 2>&1 ||
      fail "estimate of $odb failed, see $out/estimate.log"
  done
  export TOP_NETLIST=$FLAT_DIR/kohuhu_rse/$STAGE.v
  export TOP_SPEF=$FLAT_DIR/kohuhu_rse/$STAGE.spef
  export PART_NETLIST=$FLAT_DIR/rse_partition/$STAGE.v
  export PART_SPEF=$FLAT_DIR/rse_partition/$STAGE.spef
fi

# Flat timing
export FLAT_DIR=${FLAT_DIR:-build/flat$suffix}
mkdir -p "$FLAT_DIR"
failed=()
for corner in "${corners[@]}"; do
  log=$FLAT_DIR/flat_timing_${corner/-/_}.log
  status=0
  CORNER=${corner%-hold} CHECK=$([ "$corner" = ss ] && echo setup || echo hold) \
    timeout 3600 sta -no_init -no_splash -threads 4 -exit flow/flat_timing.tcl > "$log" 2>&1 || status=$?
  grep -E '^(corner|design|top|instance) ' "$log"
  last=$(tail -n 1 "$log")
  if [ $status -eq 124 ]; then
    echo "FLAT FAIL $corner: time-out, see $log"
    failed+=("$corner")
  elif [[ $last == "FLAT DONE" && $status -eq 0 ]]; then
    echo "$last"
  elif [[ $last == "FLAT FAIL"* ]]; then
    echo "$last"
    failed+=("$corner")
  else
    echo "FLAT FAIL $corner: sta exit status $status without a result line, see $log"
    failed+=("$corner")
  fi
done

[ ${#failed[@]} -eq 0 ] || fail "corners ${failed[*]}"
echo "FLAT DONE"
