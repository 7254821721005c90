#!/usr/bin/env bash
# Global-route overflow before detailed routing

set -euo pipefail

# Read the router's last congestion table in each log given, in order.
# Its 'Total' row ends in the overflow count over all layers.
[ $# -ge 1 ] || { echo "usage: $0 GRT_LOG [MORE_LOGS]"; exit 2; }
last=""
for log in "$@"; do
  [ -f "$log" ] || { echo "grt_overflow: missing $log"; echo "GRT OVERFLOW FAIL"; exit 1; }
  row=$(awk '/GRT-0096\] Final congestion report/ {table = 1; next}
             table && /^Total / {row = $0; table = 0}
             END {print row}' "$log")
  if [ -n "$row" ]; then
    last="$row"
    source_log="$log"
  fi
done
if [ -z "$last" ]; then
  echo "grt_overflow: no final congestion report in $*"
  echo "GRT OVERFLOW FAIL"
  exit 1
fi

overflow=$(echo "$last" | awk '{print $NF}')
case "$overflow" in
  ''|*[!0-9]*) echo "grt_overflow: cannot read the total row: $last"; echo "GRT OVERFLOW FAIL"; exit 1 ;;
esac
echo "grt_overflow: $overflow tracks over in $source_log"
echo "grt_overflow: $last"
if [ "$overflow" -eq 0 ]; then
  echo "GRT OVERFLOW PASS"
else
  echo "GRT OVERFLOW FAIL"
  exit 1
fi
