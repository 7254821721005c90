#!/usr/bin/env bash
# Buffer count by cause

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BUFFER_COUNT_DIR:-$root/build/own_checks/buffers}

usage() {
  cat <<USAGE
usage: $0 [-p DATABASE] RESULTS
  RESULTS      results folder of a layout, with 2_floorplan.odb to 6_final.odb
  -p DATABASE  the global route before the shift mode repair, for layouts
               whose shift cells do not carry the prefix shift_
USAGE
  exit 2
}

fail() {
  echo "buffer_count: $*" >&2
  echo "BUFFER COUNT FAIL"
  exit 1
}

pre_shift=""
while getopts "p:h" option; do
  case $option in
    p) pre_shift=$(realpath "$OPTARG") ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 1 ] || usage
results=$(realpath "$1")

tool=${BUFFER_COUNT_TOOL:-}
if [ -z "$tool" ]; then
  tool=$(make -s --no-print-directory -C "$root" -f tools/own_checks.mk own-print-CLOCK_REPORT_TOOL) \
    || fail "cannot read CLOCK_REPORT_TOOL from tools/own_checks.mk"
fi
[ -n "$tool" ] || fail "no place-and-route command"
mkdir -p "$out"

# names of each earlier stage
stages=""
for entry in floorplan=2_floorplan.odb place=3_place.odb cts=4_cts.odb ${pre_shift:+grt_func=$pre_shift} \
    grt=5_1_grt.odb; do
  label=${entry%%=*}
  file=${entry#*=}
  [[ $file = /* ]] || file=$results/$file
  [ -f "$file" ] || fail "missing $file"
  echo "buffer_count: names of $label"
  BUFFER_DB=$file BUFFER_LIST=$out/$label.names $tool "$root/scripts/buffer_count.tcl" > "$out/$label.log" 2>&1 \
    || { tail -5 "$out/$label.log"; fail "listing $file failed"; }
  stages="$stages $label=$out/$label.names"
done

# classes of the final stage
final=$results/6_final.odb
[ -f "$final" ] || fail "missing $final"
status=0
BUFFER_DB=$final BUFFER_STAGES="$stages" BUFFER_TABLE=$out/buffers.tsv \
  $tool "$root/scripts/buffer_count.tcl" > "$out/final.log" 2>&1 || status=$?
grep -E '^buffer_count: |^class +cells|^[a-z].* +[0-9]+( +[0-9.]+)?$' "$out/final.log" || true
if [ "$status" -ne 0 ]; then
  grep -E 'ERROR|^Error' "$out/final.log" | tail -5 || true
  fail "classes of $final failed (exit code $status)"
fi
echo "buffer_count: table in $out/buffers.tsv"
echo "BUFFER COUNT PASS"
