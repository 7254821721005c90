#!/usr/bin/env bash
# Current density check test

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

run=${CURRENT_RUN:-build/signoff/kowloon_skb}
layout=${CURRENT_DEF:-build/flow/results/sky130hd/kowloon_skb/base/6_final.def}
tech=${CURRENT_TECH_LEF:-${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef}
macros=${CURRENT_MACRO_LEFS:-build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef}
work=${CURRENT_WORK:-build/own_checks/current_density}

macro_options=()
for lef in $macros; do
  macro_options+=(--macro-lef "$lef")
done

failed=0
rm -rf "$work"
mkdir -p "$work"

density() {
  local name=$1 folder=$2 tech_lef=$3
  python3 scripts/current_density.py "$folder" "$layout" "$tech_lef" "${macro_options[@]}" > "$work/$name.log" 2>&1
}

# Copy the current files without the logs, so that a raised current is judged alone
copy_run() {
  local name=$1
  mkdir -p "$work/$name/ir"
  cp "$run/ir/VDD.current.csv" "$run/ir/VSS.current.csv" "$work/$name/ir/"
}

# Replace one line of a current file by awk's output for it
rewrite() {
  local file=$1 line=$2 program=$3
  awk -F, -v OFS=, -v target="$line" "NR == target { $program } { print }" "$file" > "$file.new" && mv "$file.new" "$file"
}

largest_row() {
  local file=$1 layer0=$2 layer1=$3
  awk -F, -v a="$layer0" -v b="$layer1" \
    'NR > 1 && $1 == a && $4 == b && $7 + 0 > top { top = $7 + 0; line = NR } END { print line }' "$file"
}

expect_fail() {
  local name=$1 pattern=$2
  if [ "$status" -ne 0 ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "current_density test: $name failed as expected ($(grep -m1 -- "$pattern" "$work/$name.log"))"
  else
    echo "current_density test: $name was expected to fail with '$pattern', exit status $status"
    tail -n 5 "$work/$name.log"
    failed=1
  fi
}

# Real files
echo "current_density test: real files of $run"
density real "$run" "$tech"
status=$?
if [ "$status" -eq 0 ] && grep -q "^CURRENT DENSITY PASS" "$work/real.log"; then
  echo "current_density test: real files pass"
  sed -n '/^layer /,/^$/p' "$work/real.log"
else
  echo "current_density test: real files fail, exit status $status"
  grep "FAIL" "$work/real.log" | head -n 10
  failed=1
fi

# Via array over its cut limit
echo "current_density test: one VSS via3 row raised to 10 mA"
copy_run via3
line=$(largest_row "$work/via3/ir/VSS.current.csv" met3 met4)
rewrite "$work/via3/ir/VSS.current.csv" "$line" '$7 = "1.000e-02"'
density via3 "$work/via3" "$tech"
status=$?
expect_fail via3 "FAIL via3:"

# Strap a hundred times its current
echo "current_density test: the largest VDD met4 row raised a hundredfold"
copy_run met4
line=$(largest_row "$work/met4/ir/VDD.current.csv" met4 met4)
rewrite "$work/met4/ir/VDD.current.csv" "$line" '$7 = sprintf("%.3e", $7 * 100)'
density met4 "$work/met4" "$tech"
status=$?
expect_fail met4 "FAIL met4:"

# Row off every shape
echo "current_density test: one VDD met1 row moved 1 um off its rail"
copy_run offgrid
rewrite "$work/offgrid/ir/VDD.current.csv" 2 '$3 = sprintf("%.4f", $3 + 1); $6 = sprintf("%.4f", $6 + 1)'
density offgrid "$work/offgrid" "$tech"
status=$?
expect_fail offgrid "rows match no shape"

# Line that does not parse
echo "current_density test: one VDD current garbled"
copy_run garbled
rewrite "$work/garbled/ir/VDD.current.csv" 1000 '$7 = "1.2e-0x5"'
density garbled "$work/garbled" "$tech"
status=$?
expect_fail garbled "does not parse"

# Missing file
echo "current_density test: VSS file missing"
copy_run missing
rm "$work/missing/ir/VSS.current.csv"
density missing "$work/missing" "$tech"
status=$?
expect_fail missing "missing current file"

# Empty file
echo "current_density test: VDD file empty"
copy_run empty
: > "$work/empty/ir/VDD.current.csv"
density empty "$work/empty" "$tech"
status=$?
expect_fail empty "empty current file"

# Layer without a limit
echo "current_density test: technology LEF without the met1 limit"
awk '/^LAYER met1/ { inside = 1 } inside && /DCCURRENTDENSITY AVERAGE/ { next } /^END met1/ { inside = 0 } { print }' \
  "$tech" > "$work/no_met1_limit.tlef"
density no_limit "$run" "$work/no_met1_limit.tlef"
status=$?
expect_fail no_limit "layer met1 carries current but has no DCCURRENTDENSITY"

if [ "$failed" -ne 0 ]; then
  echo "CURRENT DENSITY TEST FAIL"
  exit 1
fi
echo "CURRENT DENSITY TEST PASS"
