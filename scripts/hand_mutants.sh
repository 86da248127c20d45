#!/usr/bin/env bash
# Survivors of the mutant check, written by hand into copies of the RTL and run on the bench
#
# usage: scripts/hand_mutants.sh [NAME]...
# Each mutant below names its file, the line as it stands and a sed command for that line. A mutant marked
# caught must fail the bench run given with it; one marked unseen has no test, and must pass every bench run of
# design.json, as its reason says. The RTL must pass every run used. BUILD_DIR holds the builds
# (default build/hand_mutants).

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build_dir=${BUILD_DIR:-$root/build/hand_mutants}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
jobs=4

fail() {
  echo "HAND MUTANTS FAIL: $*"
  exit 1
}

# name#file#line#sed command on that line#caught RUN or unseen
# The sign-off draw put vec_read_flag in u_vec_bank0 alone. A copy of the wrapper cannot pick one instance, so
# here the flag of every instance reads high.
table=$(cat <<'EOF'
row_y_bit6#rtl/me_search.sv#      gl_y_q <= gl_row_y_q;#s/gl_row_y_q;/gl_row_y_q ^ 32'sd64;/#caught +test=case +case=rounding +blocks=120
left_edge_p1#rtl/me_ref_strip.sv#        left_q[g][p]  <= (group_column[g] < -11'(p));#s/-11'(p)/((g == 1 \&\& p == 1) ? 11'sd0 : -11'(p))/#unseen
round_y_bit0#rtl/me_search.sv#  assign gl_round_y = (gl_y_q + 32'sd2048) >>> 12;#s/(gl_y_q + /($signed({gl_y_q[31:1], 1'b1}) + /#unseen
vec_read_flag#rtl/me_sram_512x32.sv#    read_q <= (macro_men & ren) | (macro_bist_men & bist_ren);#s/(macro_men & ren)/1'b1/#unseen
model_valid_early#rtl/me_fit.sv#        SEND: begin#s/begin/begin model_valid <= 1'b1;/#unseen
flip_any_state#rtl/me_solve.sv#      flip <= (state == COLLECT) && result_valid && (group > DET) && acc[63];#s/(state == COLLECT) && //#unseen
EOF
)

selected=("$@")
declare -A known
while IFS='#' read -r name _; do known[$name]=1; done <<< "$table"
for name in "${selected[@]}"; do
  [ -n "${known[$name]:-}" ] || fail "no mutant $name"
done

mkdir -p "$build_dir" || fail "cannot make $build_dir"
build_dir=$(realpath "$build_dir")
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("'"$root"'/design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("'"$root"'/design.json"))["bench"]["files"]))')
mapfile -t all_runs < <(python3 -c 'import json; print("\n".join(json.load(open("'"$root"'/design.json"))["bench"]["plusargs"]))')
[ ${#rtl[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] && [ ${#all_runs[@]} -gt 0 ] || fail "design.json lists no files or runs"

# One build: the design with FILE swapped for COPY, in DIR
build() {
  local dir=$1 file=${2:-} copy=${3:-} sources=() path
  for path in "${rtl[@]}"; do
    if [ "$path" = "$file" ]; then sources+=("$copy"); else sources+=("$root/$path"); fi
  done
  rm -rf "$dir/obj"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -Wno-SPECIFYIGN \
    -j $jobs --top-module me_tb --Mdir "$dir/obj" -o bench \
    -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" "$root/tb/me_sram_test_pkg.sv" "$root"/tb/sram_models/*.sv \
    "${sources[@]}" $(for path in "${bench[@]}"; do [ "$path" = tb/me_sram_test_pkg.sv ] || echo "$root/$path"; done) \
    > "$dir/build.log" 2>&1
}

# Runs of one build, at most four at once, from the root where the bench finds its cases
run_all() {
  local dir=$1 number=0 plusargs args
  shift
  for plusargs in "$@"; do
    number=$((number + 1))
    while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do wait -n; done
    read -ra args <<< "$plusargs"
    (cd "$root" && "$dir/obj/bench" "${args[@]}" +period_ns=8.333 > "$dir/run$number.log" 2>&1; echo $? > "$dir/run$number.status") &
  done
  wait
}

passed() {
  [ "$(cat "$1.status" 2> /dev/null)" = 0 ] && grep -q -x "BENCH PASS" "$1.log" \
    && ! grep -q -E "BENCH FAIL|^%Error" "$1.log"
}

# Mutated copies and their builds
failed=0
runs_used=()
names=()
while IFS='#' read -r name file line change expect; do
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " == *" $name "* ]]; then continue; fi
  dir=$build_dir/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  [ "$(grep -c -F -x -- "$line" "$root/$file")" = 1 ] || fail "$name: the line does not stand exactly once in $file"
  number=$(grep -n -F -x -- "$line" "$root/$file" | cut -d: -f1)
  copy=$dir/$(basename "$file")
  sed "${number}${change}" "$root/$file" > "$copy"
  [ "$(diff "$root/$file" "$copy" | grep -c '^>')" = 1 ] || fail "$name: the sed command does not change line $number of $file"
  echo "hand_mutants: $name, $file:$number: $(sed -n "${number}p" "$copy" | sed 's/^ *//')"
  build "$dir" "$file" "$copy" || { tail -20 "$dir/build.log"; fail "$name: the build failed"; }
  if [ "$expect" = unseen ]; then
    runs=("${all_runs[@]}")
  else
    runs=("${expect#caught }")
  fi
  printf '%s\n' "${runs[@]}" > "$dir/runs.txt"
  runs_used+=("${runs[@]}")
  names+=("$name|$expect")
done <<< "$table"
[ ${#names[@]} -gt 0 ] || fail "no mutant selected"

# The RTL on every run used
mapfile -t runs_used < <(printf '%s\n' "${runs_used[@]}" | awk '!seen[$0]++')
mkdir -p "$build_dir/rtl"
build "$build_dir/rtl" || { tail -20 "$build_dir/rtl/build.log"; fail "the build of the RTL failed"; }
run_all "$build_dir/rtl" "${runs_used[@]}"
for number in $(seq ${#runs_used[@]}); do
  if passed "$build_dir/rtl/run$number"; then
    echo "hand_mutants: RTL passes ${runs_used[$((number - 1))]}"
  else
    echo "hand_mutants: RTL FAILS ${runs_used[$((number - 1))]}, see $build_dir/rtl/run$number.log"
    failed=1
  fi
done

# Each mutant on its runs
for entry in "${names[@]}"; do
  name=${entry%%|*}
  expect=${entry#*|}
  dir=$build_dir/$name
  mapfile -t runs < "$dir/runs.txt"
  run_all "$dir" "${runs[@]}"
  for number in $(seq ${#runs[@]}); do
    plusargs=${runs[$((number - 1))]}
    if passed "$dir/run$number"; then
      if [ "$expect" = unseen ]; then
        echo "hand_mutants: $name passes $plusargs, as its reason says"
      else
        echo "hand_mutants: $name NOT CAUGHT by $plusargs"
        failed=1
      fi
    else
      first=$(grep -m 1 -E "^ERROR|^%Error|BENCH FAIL" "$dir/run$number.log")
      if [ "$expect" = unseen ]; then
        echo "hand_mutants: $name FAILS $plusargs, which its reason rules out: $first"
        failed=1
      else
        echo "hand_mutants: $name caught by $plusargs: $first"
      fi
    fi
  done
done

[ $failed -eq 0 ] || fail "see the lines above"
echo "HAND MUTANTS PASS (${#names[@]} mutants)"
