#!/bin/bash
set -u -o pipefail

cd "$(dirname "$0")/../.."

partition_netlist=${PARTITION_NETLIST:-build/signoff/road_match/layout/final.v}
top_netlist=${TOP_NETLIST:-build/signoff/falzarego_am/layout/final.v}
sram_models=${SRAM_MODELS:-project four_state}
work=${RESET_SIM_DIR:-build/reset_sim}
time_limit=${RESET_SIM_TIME_LIMIT:-600}
extra_args=${RESET_SIM_ARGS:-}
levels=${*:-road_match falzarego_am}

fail() {
  echo "reset_sim: FAIL: $*" >&2
  exit 1
}

# tools and cell models
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -s "$file" ] || fail "missing $file"
done

need_module() {
  [ -s "$1" ] || fail "missing netlist $1"
  grep -Eq "^\s*module\s+$2\b" "$1" || fail "$1 does not define module $2"
}

# Functional cell models with one time unit per flop and latch, without timing
# checks or notifiers, so an unknown stays unknown and is never resolved at random.
compile_flags=(-g2012 -Wportbind -DFUNCTIONAL -DUNIT_DELAY=#1 -I rtl -I scripts/reset_sim)

compile() {
  local dir=$1 bench=$2
  shift 2
  mkdir -p "$dir"
  echo "reset_sim: compiling $dir"
  iverilog "${compile_flags[@]}" -s "$bench" -o "$dir/sim.vvp" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$@" > "$dir/compile.log" 2>&1 \
    || { cat "$dir/compile.log" >&2; fail "compile error in $dir"; }
  # a floating or misfitted port would feed the netlist a constant unknown
  if grep -E "dangling input port|expects [0-9]+ bit|Unknown module|Unable to bind" "$dir/compile.log"; then
    fail "port binding problem in $dir, see $dir/compile.log"
  fi
}

mkdir -p "$work"
summary=()
failures=0

simulate() {
  local dir=$1 name=$2 expect=$3
  shift 3
  local start=$SECONDS result
  timeout "$time_limit" vvp -n "$dir/sim.vvp" $extra_args "$@" > "$dir/$name.log" 2>&1
  local status=$?
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "^reset_sim pass" "$dir/$name.log" \
        && ! grep -q "^reset_sim fail" "$dir/$name.log"; then
      result=pass
    else
      result=FAIL
    fi
  else
    # self-check: the bench itself must report the unknown outputs
    if [ $status -ne 0 ] && [ $status -ne 124 ] && grep -q "^reset_sim fail" "$dir/$name.log"; then
      result="pass (failed as expected)"
    else
      result="FAIL (not detected)"
    fi
  fi
  [ $status -eq 124 ] && result="FAIL (time limit)"
  case $result in pass*) ;; *) failures=$((failures + 1)); grep "^reset_sim" "$dir/$name.log" | head -25 ;; esac
  summary+=("$(printf '%-48s %-26s %4d s  %s' "$dir/$name" "$result" $((SECONDS - start)) \
    "$(grep -m1 "^reset_sim \(pass\|fail\)" "$dir/$name.log")")")
}

for level in $levels; do
  case $level in
    road_match)
      need_module "$partition_netlist" road_match
      echo "reset_sim: road_match netlist $partition_netlist"
      compile "$work/road_match" road_match_reset_tb "$partition_netlist" \
        scripts/reset_sim/road_match_reset_tb.sv
      simulate "$work/road_match" reset pass
      simulate "$work/road_match" no_reset fail +no_reset
      ;;
    falzarego_am)
      need_module "$top_netlist" falzarego_am
      echo "reset_sim: falzarego_am netlist $top_netlist"
      partition=()
      if ! grep -Eq "^\s*module\s+road_match\b" "$top_netlist"; then
        need_module "$partition_netlist" road_match
        echo "reset_sim: road_match netlist $partition_netlist, in each of the four instances"
        partition=("$partition_netlist")
      fi
      first=1
      for model in $sram_models; do
        case $model in
          project) sram=(tb/sram_fault.sv tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv) ;;
          four_state) sram=(scripts/reset_sim/sram_four_state.v) ;;
          *) fail "unknown SRAM model $model" ;;
        esac
        compile "$work/falzarego_am_$model" falzarego_am_reset_tb "$top_netlist" "${partition[@]}" \
          "${sram[@]}" scripts/reset_sim/falzarego_am_reset_tb.sv
        simulate "$work/falzarego_am_$model" reset pass
        if [ $first -eq 1 ]; then
          simulate "$work/falzarego_am_$model" no_reset fail +no_reset
          first=0
        fi
      done
      ;;
    *)
      fail "unknown level $level (road_match or falzarego_am)"
      ;;
  esac
done

printf '%s\n' "${summary[@]}" | tee "$work/summary.txt"
[ $failures -eq 0 ] || fail "$failures run(s) failed"
echo "reset_sim: all runs passed"
