#!/usr/bin/env bash
# Settings crossing with skew: tb/me_ring_skew_tb.sv on a copy of the RTL whose
# settings ring reads the held word and the update toggle through delays
#
# usage: scripts/ring_skew.sh [--swap FILE]... [--seed N]
# --swap uses FILE for the RTL file of the same name, before the delays go in.
# Four runs: the even and odd bits of the held word at 0.5 and 7.0 ns or at
# 7.0 and 0.5 ns, each with the toggle at 0.5 and at 7.0 ns, all within the
# 8.333 ns bound of the ring crossing constraint.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build_dir=${BUILD_DIR:-$root/build/ring_skew}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
  echo "RING SKEW FAIL: $*"
  exit 1
}

seed=1
swaps=()
while [ $# -gt 0 ]; do
  case $1 in
    --swap) path=$(realpath -e "$2") || fail "no file $2"; swaps+=("$path"); shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) sed -n '4,9p' "$0"; exit 2 ;;
  esac
done

hooks=${SIM_HOOKS:-$root/tools/simulate.sh}
[ -f "$hooks" ] || fail "no simulator hooks in $hooks"
. "$hooks"
declare -F four_state_sim > /dev/null || fail "$hooks defines no four_state_sim"

mkdir -p "$build_dir" || fail "cannot make $build_dir"

# The ring with its clk-domain reads delayed
ring=$root/rtl/me_ring.sv
for path in "${swaps[@]}"; do
  [ "$(basename "$path")" = me_ring.sv ] && ring=$path
done
python3 - "$ring" "$build_dir/me_ring.sv" <<'EOF' || fail "the delays do not fit $ring"
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
reads = len(re.findall(r"<=\s*held_q\s*;", text))
if reads == 0:
    sys.exit("no clk-domain read of held_q")
text = re.sub(r"<=\s*held_q\s*;", "<= held_late;", text)
text, toggles = re.subn(r"\.d\s*\(\s*toggle_q\s*\)", ".d (toggle_late)", text)
if toggles != 1:
    sys.exit(f"{toggles} synchronizer inputs of toggle_q")
declaration = re.search(r"^\s*logic\s+toggle_q\s*;\s*$", text, re.M)
if not declaration:
    sys.exit("no declaration of toggle_q")
delays = """
  logic [19:0] held_late;
  logic        toggle_late;
  for (genvar i = 0; i < 20; i++) begin : g_late
    assign #((i % 2) ? `RING_SKEW_ODD : `RING_SKEW_EVEN) held_late[i] = held_q[i];
  end
  assign #(`RING_SKEW_TOGGLE) toggle_late = toggle_q;
"""
text = text[:declaration.end()] + delays + text[declaration.end():]
open(target, "w").write(text)
print(f"{reads} reads of the held word and the toggle delayed in {target}")
EOF

swap_args=()
for path in "${swaps[@]}"; do
  [ "$(basename "$path")" = me_ring.sv ] || swap_args+=(--swap "$path")
done
status=0
for delays in "0.5 7.0 0.5" "0.5 7.0 7.0" "7.0 0.5 0.5" "7.0 0.5 7.0"; do
  set -- $delays
  name=even$1_odd$2_toggle$3
  file_list=$build_dir/$name.f
  log=$build_dir/$name.log
  python3 "$root/scripts/sim_file_list.py" --root "$root" --kit "$kit" --bench tb/me_ring_skew_tb.sv \
    --define RING_SKEW_EVEN=$1 --define RING_SKEW_ODD=$2 --define RING_SKEW_TOGGLE=$3 \
    "${swap_args[@]}" --swap "$build_dir/me_ring.sv" > "$file_list" || fail "bad file list, see $file_list"
  four_state_sim "$file_list" me_ring_skew_tb "$seed" rtl > "$log" 2>&1
  sim=$?
  if grep -q "^RING SKEW PASS" "$log" && [ $sim -eq 0 ]; then
    echo "$name: pass ($(grep -c '^offset' "$log") offsets)"
  elif grep -q "^RING SKEW FAIL" "$log"; then
    echo "$name: FAIL"
    grep -E "^[0-9.]+: |^RING SKEW FAIL" "$log" | head -6
    status=1
  else
    echo "$name: FAIL, no verdict (simulator status $sim), see $log"
    tail -5 "$log"
    status=1
  fi
done
[ $status -eq 0 ] || fail "see $build_dir"
echo "RING SKEW PASS"
