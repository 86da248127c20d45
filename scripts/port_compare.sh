#!/usr/bin/env bash
# Cycle-by-cycle comparison of motion_estimator's ports, baseline RTL against the working RTL
#
# usage: scripts/port_compare.sh [--swap FILE]... [--seed N]
# Runs every bench run of design.json on both, with tb/me_port_signature.sv bound into the block, and
# compares the signatures of all outputs, taken every 4,096 clk cycles. BASE names the baseline commit.
# --swap uses FILE for the working RTL file of the same name. To see it fail: make port-compare-negative
# The baseline's IDCODE value (IDCODE_VALUE in rtl/me_tap.sv) is set to the working one, since the
# bench expects the working version; each must stand exactly once, or the comparison fails.
# PORT_DIFFER names the runs (by +test) in which the working RTL is meant to differ: there the working
# run must pass and the two must differ, or the baseline run fail, and the first difference is printed.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
base=${BASE:-29eae9e}
build_dir=${BUILD_DIR:-$root/build/port_compare}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
jobs=4

fail() {
  echo "PORT COMPARE FAIL: $*"
  exit 1
}

swaps=()
seed=()
while [ $# -gt 0 ]; do
  case $1 in
    --swap) path=$(realpath -e "$2") || fail "no file $2"; swaps+=("$path"); shift 2 ;;
    --seed) seed=("+seed=$2"); shift 2 ;;
    *) sed -n '4,7p' "$0"; exit 2 ;;
  esac
done

git -C "$root" rev-parse -q --verify "$base^{commit}" > /dev/null || fail "no baseline commit $base"
mkdir -p "$build_dir" || fail "cannot make $build_dir"
build_dir=$(realpath "$build_dir")
rm -rf "$build_dir/base_rtl" "$build_dir/runs"
mkdir -p "$build_dir/base_rtl" "$build_dir/base" "$build_dir/work" "$build_dir/runs/base" "$build_dir/runs/work"

# File lists of both builds (the baseline's RTL from git, as its design.json
# lists it) and the runs, one "NAME<tab>PLUSARGS" a line
python3 - "$root" "$base" "$build_dir" "$cells" "${swaps[@]}" <<'EOF' || fail "bad file lists"
import glob
import json
import os
import re
import subprocess
import sys

root, base, build, cells = sys.argv[1:5]
swaps = {os.path.basename(path): path for path in sys.argv[5:]}


def show(path):
    return subprocess.run(["git", "-C", root, "show", f"{base}:{path}"], check=True, capture_output=True).stdout


design = json.load(open(os.path.join(root, "design.json")))
base_design = json.loads(show("design.json"))
bench = [os.path.join(root, path) for path in design["bench"]["files"]]
package = [path for path in bench if path.endswith("/me_sram_test_pkg.sv")]
models = sorted(glob.glob(os.path.join(root, "tb/sram_models/*.sv")))
head = [f"-v {cells}/sg13g2_udp.v", f"-v {cells}/sg13g2_stdcell.v"] + package + models
tail = [path for path in bench if path not in package] + [os.path.join(root, "tb/me_port_signature.sv")]

base_rtl = []
for path in base_design["files"]:
    copy = os.path.join(build, "base_rtl", path)
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "wb") as out:
        out.write(show(path))
    base_rtl.append(copy)
# The one intended difference: the IDCODE value, read only through the TAP
idcode = re.compile(rb"(localparam logic \[31:0\] IDCODE_VALUE = )32'h[0-9A-Fa-f_]+;")
tap_base = os.path.join(build, "base_rtl", "rtl/me_tap.sv")
tap_work = swaps.get("me_tap.sv", os.path.join(root, "rtl/me_tap.sv"))
base_text = open(tap_base, "rb").read()
work_text = open(tap_work, "rb").read()
work_match = idcode.search(work_text)
if len(idcode.findall(base_text)) != 1 or len(idcode.findall(work_text)) != 1:
    sys.exit("the IDCODE value does not stand exactly once in both copies of rtl/me_tap.sv")
with open(tap_base, "wb") as out:
    out.write(idcode.sub(lambda m: work_match.group(0), base_text))
print("port_compare: the baseline's IDCODE value set to the working one:",
      work_match.group(0).decode().split("= ")[1])

work_rtl = [swaps.pop(os.path.basename(path), os.path.join(root, path)) for path in design["files"]]
for name in swaps:
    sys.exit(f"{name} matches no design file")

for name, rtl, incs in (("base", base_rtl, base_design["inc"]), ("work", work_rtl, design["inc"])):
    with open(os.path.join(build, f"{name}.f"), "w") as out:
        lines = head + [f"+incdir+{os.path.join(root, inc)}" for inc in incs] + rtl + tail
        out.write("\n".join(lines) + "\n")
    for path in rtl + tail + package + models:
        if not os.path.isfile(path):
            sys.exit(f"missing {path}")

with open(os.path.join(build, "runs.tsv"), "w") as out:
    for number, plusargs in enumerate(design["bench"]["plusargs"], 1):
        words = [re.sub(r"^\+(test=|case=)?", "", word).replace("=", "") for word in plusargs.split()]
        out.write(f"{number}_{'_'.join(words)}\t{plusargs}\n")
EOF

# Builds, both at once with two threads each
build() {
  rm -f "$build_dir/$1/bench"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -Wno-SPECIFYIGN \
    -j 2 --top-module me_tb --Mdir "$build_dir/$1" -o bench -f "$build_dir/$1.f" > "$build_dir/$1.build.log" 2>&1
}
echo "port_compare: baseline $base against the working RTL${swaps[*]:+ with ${swaps[*]}}, in $build_dir"
build base & base_build=$!
build work & work_build=$!
wait $base_build || { tail -20 "$build_dir/base.build.log"; fail "the baseline build failed"; }
wait $work_build || { tail -20 "$build_dir/work.build.log"; fail "the working build failed"; }

# Runs, at most four at a time, from the root, where the bench finds its cases
run() {
  local out=$build_dir/runs/$1/$2
  read -ra args <<< "$3"
  (cd "$root" && "$build_dir/$1/bench" "${args[@]}" "${seed[@]}" "+signature_file=$out.sig") > "$out.log" 2>&1
  echo $? > "$out.status"
}
runs=0
while IFS=$'\t' read -r name plusargs; do
  runs=$((runs + 1))
  for design in base work; do
    while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do wait -n; done
    run $design "$name" "$plusargs" &
  done
done < "$build_dir/runs.tsv"
wait
[ $runs -gt 0 ] || fail "design.json lists no bench runs"

# A run must pass the bench and end its signature file
ran() {
  local out=$build_dir/runs/$1/$2
  [ "$(cat "$out.status" 2> /dev/null)" = 0 ] && grep -qx "BENCH PASS" "$out.log" && ! grep -q "BENCH FAIL" "$out.log" \
    && grep -q "^final " "$out.sig" 2> /dev/null
}
differ=" ${PORT_DIFFER:-} "
failed=0
while IFS=$'\t' read -r name plusargs; do
  test_name=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$plusargs")
  declared=0
  [[ -n "$test_name" && "$differ" == *" $test_name "* ]] && declared=1
  for design in base work; do
    [ $declared -eq 1 ] && [ $design = base ] && continue
    ran $design "$name" || { echo "port_compare: $name: the $design run failed, see $build_dir/runs/$design/$name.log"; failed=1; }
  done
  if [ $declared -eq 1 ]; then
    ran work "$name" || continue
    touch "$build_dir/runs/base/$name.sig"
  else
    ran base "$name" && ran work "$name" || continue
  fi
  difference=$(paste -d '|' "$build_dir/runs/base/$name.sig" "$build_dir/runs/work/$name.sig" | awk -F '|' '
    $1 == $2 {n = split($1, f, " "); last = f[n - 1]; next}
    {nb = split($1, b, " "); nw = split($2, w, " "); eb = nb ? b[nb - 1] : ""; ew = nw ? w[nw - 1] : ""
     e = (eb == "" || (ew != "" && ew + 0 < eb + 0)) ? ew : eb
     printf "cycles %d to %d (baseline %s, working %s)\n", last + 1, e, $1, $2; exit}')
  if [ $declared -eq 1 ]; then
    ended="passes the bench"
    ran base "$name" || ended="ends without a pass: $(grep -m1 -e 'ERROR' -e 'Error' -e 'BENCH FAIL' \
      "$build_dir/runs/base/$name.log" | cut -c1-160)"
    if [ -n "$difference" ]; then
      echo "port_compare: $name: differs as declared, first in $difference; the baseline run $ended"
    elif ran base "$name"; then
      echo "port_compare: $name: declared to differ, but SAME"
      failed=1
    else
      echo "port_compare: $name: the baseline run $ended"
    fi
  elif [ -n "$difference" ]; then
    echo "port_compare: $name: DIFFERENT in $difference"
    failed=1
  else
    echo "port_compare: $name: SAME, $(tail -1 "$build_dir/runs/work/$name.sig" | cut -d ' ' -f 2) cycles"
  fi
done < "$build_dir/runs.tsv"

[ $failed -eq 0 ] || fail "see the lines above"
echo "PORT COMPARE PASS ($runs runs)"
