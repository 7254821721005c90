#!/usr/bin/env bash
# Timestamp window at every corner

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"

usage() {
  cat <<EOF
usage: $0 TOOL RESULTS OUT [SPEF_DIR]
  TOOL      place-and-route executable that runs the Tcl in batch
  RESULTS   results folder of a routed layout (6_final.odb, .spef, .sdc)
  OUT       folder for the logs and the table
  SPEF_DIR  hand-off folder whose kowloon_skb_<corner>.spef, extracted with
            each corner's own rules, replaces the layout's one SPEF
The libraries of each corner come from WINDOW_LIBS_<corner>, the constraints
from WINDOW_SDC (default constraints/func.sdc) and the core period from
CORE_PERIOD_NS, as in the layout run.
EOF
  exit 2
}

fail() {
  echo "timestamp_window: $*"
  echo "TIMESTAMP WINDOW FAIL"
  exit 1
}

[ $# -eq 3 ] || [ $# -eq 4 ] || usage
tool=$1
results=$(realpath -m "$2")
out=$(realpath -m "$3")
spef_dir=""
[ $# -eq 4 ] && spef_dir=$(realpath -m "$4")
sdc=$(realpath -m "${WINDOW_SDC:-$root/constraints/func.sdc}")
threads=${WINDOW_THREADS:-4}
: "${FLOW_HOME:?FLOW_HOME is not set}"
command -v "$tool" > /dev/null || fail "no executable $tool"

# check the layout before any run
for file in 6_final.odb 6_final.spef 6_final.sdc; do
  [ -s "$results/$file" ] || fail "no $file in $results"
done
[ -s "$sdc" ] || fail "no constraints $sdc"
if [ -n "$spef_dir" ]; then
  for corner in $corners; do
    [ -s "$spef_dir/kowloon_skb_$corner.spef" ] || fail "no kowloon_skb_$corner.spef in $spef_dir"
  done
fi
mkdir -p "$out"

# run one process for each corner
failures=0
for corner in $corners; do
  libs_name=WINDOW_LIBS_$corner
  libs=${!libs_name:-}
  [ -n "$libs" ] || fail "$libs_name is not set"
  log=$out/$corner.log
  spef=$results/6_final.spef
  [ -n "$spef_dir" ] && spef=$spef_dir/kowloon_skb_$corner.spef
  echo "timestamp_window: $corner with $spef, log in $log"
  status=0
  WINDOW_CORNER=$corner WINDOW_LIBS=$libs WINDOW_DB=$results/6_final.odb \
    WINDOW_SPEF=$spef WINDOW_SDC=$sdc WINDOW_LAYOUT_SDC=$results/6_final.sdc \
    "$tool" -threads "$threads" -exit "$root/scripts/timestamp_window.tcl" > "$log" 2>&1 || status=$?
  grep '^timestamp_window: ' "$log" || true
  if [ "$status" -ne 0 ] || ! grep -q "^timestamp_window: corner $corner done$" "$log"; then
    grep -E 'ERROR|^Error' "$log" | tail -5 || true
    echo "timestamp_window: $corner failed (exit code $status)"
    failures=$((failures + 1))
  fi
done

# gather the table
table=$out/timestamp_window.tsv
printf "corner\tdomain\tdata_min\tdata_max\tclock_min\tclock_max\tsetup_max\thold_max\twindow_start\twindow_end\tgclk_window_start\tgclk_window_end\n" > "$table"
for corner in $corners; do
  log=$out/$corner.log
  awk -v corner="$corner" '
    $1 == "timestamp_window:" && $2 == "corner" && $3 == corner && $6 == "data" {
      data[$5] = $7 "\t" $8 "\t" $10 "\t" $11 "\t" $14 "\t" $17 "\t" $19 "\t" $20
    }
    $1 == "timestamp_window:" && $2 == "corner" && $3 == corner && $6 == "gclk_port" {
      gclk[$5] = $10 "\t" $11
    }
    END {
      for (domain = 0; domain < 3; domain++) {
        if ((domain in data) && (domain in gclk)) {
          print corner "\t" domain "\t" data[domain] "\t" gclk[domain]
        }
      }
    }' "$log" >> "$table"
done
rows=$(($(wc -l < "$table") - 1))
column -t -s "$(printf '\t')" "$table"
echo "timestamp_window: table in $table"

if [ "$failures" -ne 0 ]; then
  echo "TIMESTAMP WINDOW FAIL ($failures of 3 corners)"
  exit 1
fi
if [ "$rows" -ne 9 ]; then
  echo "TIMESTAMP WINDOW FAIL ($rows of 9 rows)"
  exit 1
fi
echo "TIMESTAMP WINDOW PASS"
