#!/usr/bin/env bash
# Clock insertion and skew at every corner

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${CLOCK_REPORT_DIR:-$root/build/own_checks/clock}
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
modes="func shift"

usage() {
  cat <<EOF
usage: $0 [-s SPEF] [-c DIR] DATABASE
  DATABASE  routed layout, .odb or .def
  -s SPEF   parasitics for every corner; %c in the name stands for the corner
  -c DIR    folder of func.sdc and shift.sdc (constraints)
Without -s, the routed wires are extracted.
EOF
  exit 2
}

fail() {
  echo "clock_report: $*" >&2
  echo "CLOCK REPORT FAIL"
  exit 1
}

spef_pattern=""
constraints=$root/constraints
while getopts "s:c:h" option; do
  case $option in
    s) spef_pattern=$OPTARG ;;
    c) constraints=$(realpath "$OPTARG") ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 1 ] || usage
database=$(realpath -m "$1")
[ -f "$database" ] || fail "missing $database"
: "${FLOW_HOME:?FLOW_HOME is not set}"
: "${PDK_ROOT:?PDK_ROOT is not set}"

# timer command from the environment or the make include
tool=${CLOCK_REPORT_TOOL:-}
if [ -z "$tool" ]; then
  tool=$(make -s --no-print-directory -C "$root" -f tools/own_checks.mk own-print-CLOCK_REPORT_TOOL) \
    || fail "cannot read CLOCK_REPORT_TOOL from tools/own_checks.mk"
fi
[ -n "$tool" ] || fail "CLOCK_REPORT_TOOL is empty"

mkdir -p "$out"
table=$out/clock_report.tsv
printf "mode\tcorner\tclock\tbranch\tsinks\tmin_ns\tmean_ns\tmax_ns\tskew_ns\tmax_insertion_ns\tmax_skew_ns\tresult\n" > "$table"
split_table=$out/clock_split.tsv
printf "mode\tcorner\tclock\tmux\troot\tsink\tpin_to_mux_ns\tmux_to_root_ns\troot_to_branch_ns\tbranch_to_leaf_ns\tkept_to_leaf_ns\ttotal_ns\ttrunk_cells\ttree_cells\n" > "$split_table"

failures=0
for mode in $modes; do
  for corner in $corners; do
    rows=$out/${mode}_${corner}.tsv
    split_rows=$out/${mode}_${corner}.split.tsv
    log=$out/${mode}_${corner}.log
    rm -f "$rows" "$split_rows"
    spef=none
    if [ -n "$spef_pattern" ]; then
      spef=${spef_pattern//%c/$corner}
      [ -f "$spef" ] || fail "missing $spef"
    fi

    # one session for each mode and corner
    echo "clock_report: $mode at $corner, log in $log"
    status=0
    (cd "$out" && CLOCK_DB=$database CLOCK_SDC=$constraints/$mode.sdc CLOCK_MODE=$mode \
       CLOCK_CORNER=$corner CLOCK_SPEF=$spef CLOCK_ROWS=$rows CLOCK_SPLIT_ROWS=$split_rows \
       $tool "$root/scripts/clock_report.tcl") > "$log" 2>&1 || status=$?
    grep -E '^clock_report: |^clock +branch|^[^ ]+ +(free|gated|sram|port|all) |^split |^aim |^upper |^pass ' "$log" || true
    if [ "$status" -ne 0 ] || [ ! -s "$rows" ] || [ ! -s "$split_rows" ]; then
      grep -E 'ERROR|^Error' "$log" | tail -5 || true
      echo "clock_report: $mode at $corner failed (exit code $status)"
      failures=$((failures + 1))
    fi
    [ -f "$rows" ] && cat "$rows" >> "$table"
    [ -f "$split_rows" ] && cat "$split_rows" >> "$split_table"
  done
done

echo "clock_report: table in $table, split of the latest paths in $split_table"
if [ "$failures" -eq 0 ]; then
  echo "CLOCK REPORT PASS"
else
  echo "CLOCK REPORT FAIL ($failures of 6 runs)"
  exit 1
fi
