#!/usr/bin/env bash
# Decap capacitance per cell at the typical corner, and the total for a DEF's decap cells
# usage: scripts/decap_capacitance.sh [DEF]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
deck=$root/tests/cases/decap_capacitance.sp
: "${PDK_ROOT:?PDK_ROOT is not set}"
export PDK=ihp-sg13g2
spiceinit=$PDK_ROOT/$PDK/libs.tech/ngspice/.spiceinit
[ -f "$spiceinit" ] || { echo "FAIL: no $spiceinit" >&2; exit 1; }

# ngspice takes .spiceinit from its working folder only.
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp "$spiceinit" "$work/"
(cd "$work" && ngspice -b "$deck" > "$work/ngspice.log" 2>&1) || {
  tail -n 20 "$work/ngspice.log" >&2
  echo "FAIL: ngspice exited with an error" >&2
  exit 1
}

value() {
  awk -v name="$1" '$1 == name && $2 == "=" { print $3; found = 1 } END { exit !found }' "$work/ngspice.log" ||
    { echo "FAIL: no $1 in the ngspice output" >&2; exit 1; }
}
c4_low=$(value c4_10meg)
c4_high=$(value c4_100meg)
c8_low=$(value c8_10meg)
c8_high=$(value c8_100meg)
leak=$(awk '$1 == "leak4" && $2 == "=" { l4 = $3 } $1 == "leak8" && $2 == "=" { l8 = $3 } END { if (l4 == "" || l8 == "") exit 1; print l4, l8 }' "$work/ngspice.log") ||
  { echo "FAIL: no leakage in the ngspice output" >&2; exit 1; }

python3 - "$c4_low" "$c4_high" "$c8_low" "$c8_high" $leak "${1:-}" <<'PY'
import re, sys
c4_low, c4_high, c8_low, c8_high, leak4, leak8 = map(float, sys.argv[1:7])
def_file = sys.argv[7]
for low, high in ((c4_low, c4_high), (c8_low, c8_high)):
    if not 1e-15 < low < 1e-12 or abs(high - low) > 0.01 * low:
        sys.exit(f"FAIL: capacitance {low:.4g} F at 10 MHz, {high:.4g} F at 100 MHz")
print("cell             C at 10 MHz  C at 100 MHz  leakage at 1.2 V")
print(f"sg13g2_decap_4   {c4_low * 1e15:8.2f} fF  {c4_high * 1e15:9.2f} fF  {leak4 * 1e9:8.3f} nA")
print(f"sg13g2_decap_8   {c8_low * 1e15:8.2f} fF  {c8_high * 1e15:9.2f} fF  {leak8 * 1e9:8.3f} nA")
if def_file:
    counts = {"sg13g2_decap_4": 0, "sg13g2_decap_8": 0}
    with open(def_file) as text:
        for line in text:
            match = re.match(r"\s*-\s+\S+\s+(sg13g2_decap_[48])\s", line)
            if match:
                counts[match.group(1)] += 1
    total = counts["sg13g2_decap_4"] * c4_low + counts["sg13g2_decap_8"] * c8_low
    leakage = counts["sg13g2_decap_4"] * leak4 + counts["sg13g2_decap_8"] * leak8
    print(f"{def_file}: {counts['sg13g2_decap_4']} sg13g2_decap_4, {counts['sg13g2_decap_8']} sg13g2_decap_8, "
          f"{total * 1e9:.3f} nF, leakage {leakage * 1e6:.1f} uA")
PY
