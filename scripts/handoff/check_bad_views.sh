#!/usr/bin/env bash
# usage: check_bad_views.sh HANDOFF_DIR SCRATCH_DIR [check_views.py options]
set -uo pipefail
good=$(realpath "$1")
scratch=$2
shift 2
check="python3 $(dirname "$0")/check_views.py"
rm -rf "$scratch"
mkdir -p "$scratch"

cat > "$scratch/gds_cell.py" <<'PY'
import pya
layout = pya.Layout()
layout.read(source)
cell = layout.cell(name)
if cell is None:
    raise SystemExit(f"no cell {name} in {source}")
if action == "delete":
    layout.delete_cell(cell.cell_index())
else:
    cell.clear()
layout.write(target)
PY

# a linked copy of the views, less the named file
copy() {
  local case=$1 file=$2
  mkdir -p "$scratch/$case"
  cp -rs "$good/road_match" "$good/falzarego_am" "$scratch/$case/"
  if [ -n "$file" ]; then
    rm "$scratch/$case/$file"
  fi
}

expect() {
  local case=$1 pattern=$2
  shift 2
  "$@" > "$scratch/$case.log" 2>&1
  local status=$?
  local line
  line=$(grep -m1 -E "$pattern" "$scratch/$case.log")
  if [ "$status" -ne 0 ] && [ -n "$line" ]; then
    echo "PASS $case: check failed as expected: $line"
    passed=$((passed + 1))
  else
    echo "FAIL $case: check exit $status, no line matching '$pattern'"
    failed=$((failed + 1))
  fi
}
passed=0
failed=0

case=liberty_port
file=road_match/road_match_ss_100C_1v60.lib
copy $case $file
awk '/^ *pin\("cand_done"\) *\{/ { skip = 1; match($0, /^ */); closing = sprintf("%" RLENGTH "s}", ""); next }
     skip && $0 == closing { skip = 0; next }
     !skip' "$good/$file" > "$scratch/$case/$file"
expect $case '^FAIL road_match Liberty ss_100C_1v60: .*cand_done' $check "$scratch/$case" "$@"

case=liberty_truncated
file=falzarego_am/falzarego_am_ff_n40C_1v95.lib
copy $case $file
head -c $(($(stat -c %s "$good/$file") / 2)) "$good/$file" > "$scratch/$case/$file"
expect $case '^FAIL falzarego_am Liberty ff_n40C_1v95: ' $check "$scratch/$case" "$@"

case=gds_cell_deleted
file=falzarego_am/falzarego_am.gds
copy $case $file
klayout -b -rd source="$good/$file" -rd target="$scratch/$case/$file" \
  -rd name=sky130_sram_2kbyte_1rw1r_32x512_8 -rd action=delete -r "$scratch/gds_cell.py"
expect $case '^FAIL falzarego_am GDS: .*not in the layout: sky130_sram_2kbyte_1rw1r_32x512_8' \
  $check "$scratch/$case" "$@"

case=gds_cell_empty
file=road_match/road_match.gds
copy $case $file
klayout -b -rd source="$good/$file" -rd target="$scratch/$case/$file" \
  -rd name=sky130_fd_sc_hd__sdfxtp_1 -rd action=clear -r "$scratch/gds_cell.py"
expect $case '^FAIL road_match GDS: empty cells referenced: .*sky130_fd_sc_hd__sdfxtp_1' \
  $check "$scratch/$case" "$@"

case=lef_pin
file=falzarego_am/falzarego_am.lef
copy $case $file
sed '/^ *PIN bist_start$/,/^ *END bist_start$/d' "$good/$file" > "$scratch/$case/$file"
expect $case '^FAIL falzarego_am LEF: .*bist_start' $check "$scratch/$case" "$@"

case=sdc_port
file=road_match/road_match_func.sdc
copy $case $file
cp "$good/$file" "$scratch/$case/$file"
echo 'set_input_delay 1.0 -clock [get_clocks core_clk] [get_ports lookup_spare]' >> "$scratch/$case/$file"
expect $case '^FAIL road_match SDC func: .*lookup_spare' $check "$scratch/$case" "$@"

case=sdc_unresolved
file=falzarego_am/falzarego_am_shift.sdc
copy $case $file
cp constraints/falzarego_am_shift.sdc "$scratch/$case/$file"
expect $case '^FAIL falzarego_am SDC shift: still sources' $check "$scratch/$case" "$@"

case=spef_missing
file=falzarego_am/falzarego_am_tt_025C_1v80.spef
copy $case $file
expect $case '^FAIL falzarego_am SPEF: .*missing' $check "$scratch/$case" "$@"

case=no_sta
copy $case ""
expect $case '^FAIL road_match SDC func: sta not found' env PATH=/usr/bin:/bin $check "$scratch/$case" "$@"

echo "check_bad_views: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
