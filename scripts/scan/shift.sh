#!/bin/bash
# usage: scripts/scan/shift.sh, with TOP, NETLIST, CHAINS_FILE and WORK set, and
# PARTITION_NETLISTS for a level holding partitions
set -uo pipefail

stop() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

for name in TOP NETLIST CHAINS_FILE WORK PDK_ROOT; do
  [ -n "${!name:-}" ] || stop "$name is not set"
done
for tool in iverilog vvp; do
  command -v $tool > /dev/null || stop "$tool not found"
done

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sources="$cells/primitives.v $cells/sky130_fd_sc_hd.v ${PARTITION_NETLISTS:-} $NETLIST"
case $TOP in
  road_match) defines="" ;;
  falzarego_am) defines="-DTOP_LEVEL"; sources="$sources scripts/reset_sim/sram_four_state.v" ;;
  *) stop "no scan bench for $TOP" ;;
esac
for file in $sources $CHAINS_FILE scripts/scan/scan_shift_tb.sv; do
  [ -r "$file" ] || stop "cannot read $file"
done

# functional cell models, with a unit clock-to-output delay so that flops on deeper
# clock branches never capture their neighbours' new values
mkdir -p $WORK
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 $defines -s scan_shift_tb -o $WORK/shift.vvp \
  $sources scripts/scan/scan_shift_tb.sv > $WORK/compile.log 2>&1 \
  || { tail -20 $WORK/compile.log; stop "bench for $TOP not compiled"; }

vvp -n $WORK/shift.vvp +chains=$CHAINS_FILE | tee $WORK/shift.log
status=$?
grep -q "^SCAN SHIFT PASS" $WORK/shift.log || exit 1
exit $status
