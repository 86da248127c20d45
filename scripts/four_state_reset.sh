#!/usr/bin/env bash
# Four-state reset check of motion_estimator, on the RTL or a gate netlist
#
# usage: scripts/four_state_reset.sh [--netlist FILE] [--seed N] [--cycles N] [--swap FILE]...
# --swap uses FILE for the RTL file of the same name. To see the check fail, take the reset of vec_valid out:
#   sed '/vec_valid <= 1.b0;/d' rtl/me_out.sv > build/me_out.sv && scripts/four_state_reset.sh --swap build/me_out.sv

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build_dir=${BUILD_DIR:-$root/build/four_state_reset}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
  echo "FOUR-STATE RESET FAIL: $*"
  exit 1
}

netlist=""
seed=1
cycles=6000
swaps=()
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$(realpath -e "$2") || fail "no netlist $2"; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    --swap) path=$(realpath -e "$2") || fail "no file $2"; swaps+=("$path"); shift 2 ;;
    *) sed -n '4,6p' "$0"; exit 2 ;;
  esac
done

# The simulator's command line stands with the other tool commands.
hooks=${SIM_HOOKS:-$root/tools/simulate.sh}
[ -f "$hooks" ] || fail "no simulator hooks in $hooks"
. "$hooks"
declare -F four_state_sim > /dev/null || fail "$hooks defines no four_state_sim"

# File list
if [ -n "$netlist" ]; then
  level=gate
else
  level=rtl
fi
mkdir -p "$build_dir" || fail "cannot make $build_dir"
file_list=$build_dir/${level}_seed$seed.f
log=$build_dir/${level}_seed$seed.log

swap_args=()
for path in "${swaps[@]}"; do
  swap_args+=(--swap "$path")
done
python3 "$root/scripts/sim_file_list.py" --root "$root" --kit "$kit" --bench tb/me_reset_tb.sv --netlist "$netlist" \
  "${swap_args[@]}" > "$file_list" || fail "bad file list, see $file_list"

# Run
echo "four-state reset check on the $level view, seed $seed, log in $log"
four_state_sim "$file_list" me_reset_tb "$seed" "$level" "+cycles=$cycles" > "$log" 2>&1
status=$?

grep -E "^[0-9.]+ ns: |^judged |^  .* samples$" "$log" | head -40
if grep -q "^FOUR-STATE RESET FAIL" "$log"; then
  grep "^FOUR-STATE RESET FAIL" "$log"
  exit 1
fi
if [ $status -ne 0 ]; then
  tail -20 "$log"
  fail "the simulator ended with status $status"
fi
grep -q "^FOUR-STATE RESET PASS" "$log" || fail "the run ended without a verdict"
echo "FOUR-STATE RESET PASS ($level, seed $seed)"
