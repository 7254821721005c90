#!/usr/bin/env bash
# Scan shift test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${SCAN_WORK:-$root/build/own_checks/scan}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=${SRAM_MODEL:-$root/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv}

usage() {
  cat <<USAGE
usage: $0 [-t TOP] [-c CHAINS] [NETLIST.v]
  -t TOP     top module of the netlist (kowloon_skb)
  -c CHAINS  number of chains (16)
The netlist is the argument, or else \$SCAN_NETLIST.
USAGE
  exit 2
}

fail() {
  echo "scan: $*" >&2
  echo "SCAN FAIL"
  exit 1
}

top=kowloon_skb
chains=16
while getopts "t:c:h" option; do
  case $option in
    t) top=$OPTARG ;;
    c) chains=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
netlist=${1:-${SCAN_NETLIST:-}}
[ -n "$netlist" ] || fail "no netlist given"
[ -f "$netlist" ] || fail "missing netlist $netlist"
netlist=$(realpath "$netlist")

# simulator command from the environment or the make include
sim=${SCAN_SIM:-}
if [ -z "$sim" ]; then
  sim=$(make -s --no-print-directory -C "$root" -f tools/own_checks.mk own-print-SCAN_SIM) \
    || fail "cannot read SCAN_SIM from tools/own_checks.mk"
fi
[ -n "$sim" ] || fail "SCAN_SIM is empty"

for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram_model"; do
  [ -f "$file" ] || fail "missing $file"
done

run_dir=$work/$(basename "$netlist" .v)
mkdir -p "$run_dir"
rm -f "$run_dir/scan_shift_tb.sv" "$run_dir/chains.txt"

# trace the chains and write the bench
echo "scan: tracing $netlist"
python3 "$root/tests/scan/make_scan_tb.py" "$netlist" --top "$top" --chains "$chains" --out "$run_dir" \
  || fail "the chains could not be traced"

{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  echo "$sram_model"
  echo "$netlist"
  echo "$run_dir/scan_shift_tb.sv"
} > "$run_dir/files.f"

# shift through every chain
log=$run_dir/sim.log
echo "scan: simulating, log in $log"
set +e
(cd "$run_dir" && $sim "$run_dir/files.f") 2>&1 | tee "$log" | grep --line-buffered -v -E ': warning: '
status=${PIPESTATUS[0]}
set -e

verdict=$(grep -E '^SCAN (PASS|FAIL)$' "$log" | tail -n 1 || true)
if [ "$status" -eq 0 ] && [ "$verdict" = "SCAN PASS" ]; then
  echo "SCAN PASS"
else
  echo "scan: simulation ended with exit code $status, ${verdict:-no verdict}"
  echo "SCAN FAIL"
  exit 1
fi
