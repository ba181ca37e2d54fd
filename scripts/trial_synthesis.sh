#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# trial_synthesis.sh  Cell counts by unit for choosing SLICES
# ----------------------------------------------------------------------------
# Usage: scripts/trial_synthesis.sh OUT_DIR [SLICES ...]
# Maps the chip with its hierarchy kept, then the filter alone at each
# slice count given, against the slow-corner library.

set -euo pipefail
out=${1:?output folder}
shift
mkdir -p "$out"
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
files=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$root/designs/pilot_scanner.json'))['files']))")

# Views of kit macros and pads
views="read_liberty -lib $cells
read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"

# Mapping
map="synth -top TOP -noabc
dfflibmap -liberty $cells
abc -liberty $cells -D 8477
opt_clean"

# Chip
{
  echo "$views"
  echo "read_slang --keep-hierarchy $files"
  echo "${map//TOP/pilot_scanner}"
  echo "tee -o $out/chip.txt stat -liberty $cells"
} > "$out/chip.ys"
TMPDIR=/tmp yosys -q -s "$out/chip.ys"

# Filter at each slice count
for slices in "$@"; do
  {
    echo "$views"
    echo "read_slang -G SLICES=$slices $root/rtl/filter_slice.sv $root/rtl/matched_filter.sv"
    echo "${map//TOP/matched_filter}"
    echo "tee -o $out/filter_$slices.txt stat -liberty $cells"
  } > "$out/filter_$slices.ys"
  TMPDIR=/tmp yosys -q -s "$out/filter_$slices.ys"
done

# Summary
awk '/^=== /{unit=$2} / cells$/{if (unit != "") print unit, $1; unit=""}' "$out/chip.txt" > "$out/units.txt"
for slices in "$@"; do
  echo "filter_slices_$slices $(awk '/ cells$/{n=$1} END{print n}' "$out/filter_$slices.txt")"
done >> "$out/units.txt"
cat "$out/units.txt"
