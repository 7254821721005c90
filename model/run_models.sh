#!/usr/bin/env bash
# Run the protocol models

set -u

usage="usage: model/run_models.sh [--as-written] [--set NAME=VALUE]... [handshake|sequencer]..."

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
time_limit=300
threads=4

# handshake checks STOP and RESTART and drstn_n pulses in separate runs,
# because both together run past the time limit
runs=(
  "handshake handshake"
  "handshake_drstn handshake STOP_COMMANDS=false DRSTN_PULSES=true"
  "sequencer sequencer"
)

declare -A as_written=(
  [handshake]="COUNT_REALIGNS=false RESET_PULSES=0 EMPTY_STOP_POINT=false NO_DEAD_ON_TOGGLE=false
    DEAD_QUIET_CYCLES=0 TOGGLE_WITHDRAWS_DEAD=false RAN_FROM_RING=false POINT_WITHDRAWS=false"
  [sequencer]="NO_DEAD_ON_TOGGLE=false EMPTY_STOP_POINT=false
    DEAD_QUIET_CYCLES=0 TOGGLE_WITHDRAWS_DEAD=false RAN_FROM_RING=false
    POINT_WITHDRAWS=false CROSSING_CYCLES=0"
)

models=()
settings=()
written=0
while [ $# -gt 0 ]; do
  case $1 in
    --set) settings+=("$2"); shift 2 ;;
    --as-written) written=1; shift ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) models+=("$1"); shift ;;
  esac
done
[ ${#models[@]} -gt 0 ] || models=(handshake sequencer)
for model in "${models[@]}"; do
  case $model in
    handshake|sequencer) ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

for tool in rumur cc timeout; do
  if ! command -v $tool >/dev/null; then
    echo "run_models: $tool not found (Debian package rumur for rumur)" >&2
    exit 2
  fi
done
mkdir -p "$out" || exit 2

failed=0
for run in "${runs[@]}"; do
  read -r name model fixed <<<"$run"
  [[ " ${models[*]} " == *" $model "* ]] || continue
  source_file=$root/model/$model.m
  if [ ! -f "$source_file" ]; then
    echo "run_models: no model $source_file" >&2
    failed=1
    continue
  fi

  # apply the constant overrides to a copy
  copy=$out/$name.m
  cp "$source_file" "$copy"
  changes=($fixed "${settings[@]}")
  [ $written = 1 ] && changes+=(${as_written[$model]})
  for setting in "${changes[@]}"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -Eq "^  $constant: [^;]+;" "$copy"; then
      echo "run_models: $model has no constant $constant" >&2
      failed=1
      continue 2
    fi
    sed -Ei "s/^(  $constant: )[^;]+;/\1$value;/" "$copy"
    echo "$name: $constant = $value"
  done

  # generate and build the checker
  echo "$name: generating the checker"
  if ! rumur --threads $threads --deadlock-detection stuck \
      --output "$out/$name.c" "$copy" >"$out/$name.rumur.log" 2>&1; then
    cat "$out/$name.rumur.log"
    echo "$name: FAIL (model does not translate)"
    failed=1
    continue
  fi
  echo "$name: compiling"
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
      >"$out/$name.cc.log" 2>&1; then
    cat "$out/$name.cc.log"
    echo "$name: FAIL (checker does not compile)"
    failed=1
    continue
  fi

  # run the checker, reporting progress every half minute
  echo "$name: checking, limit $time_limit s"
  log=$out/$name.log
  timeout $time_limit "$out/$name" >"$log" 2>&1 &
  checker=$!
  seconds=0
  while kill -0 $checker 2>/dev/null; do
    sleep 1
    seconds=$((seconds + 1))
    if [ $((seconds % 30)) = 0 ] && kill -0 $checker 2>/dev/null; then
      latest=$(grep -aoE "[0-9]+ states explored in [0-9]+s" "$log" | tail -n 1)
      echo "$name: ${latest:-started}"
    fi
  done
  wait $checker
  status=$?

  # judge the result
  grep -a -E '^[[:space:]]*cover ' "$log" | sed "s/^[[:space:]]*/$name: /"
  summary=$(grep -a -A2 'State Space Explored:' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
  [ -n "$summary" ] && echo "$name: $summary"
  if [ $status = 124 ]; then
    echo "$name: FAIL (time-out after $time_limit s)"
    failed=1
  elif [ $status != 0 ] || ! grep -aq 'No error found' "$log"; then
    grep -a -A2 'error trace for the error' "$log" | tail -n 1 | sed "s/^[[:space:]]*/$name: /"
    echo "$name: FAIL (exit $status, trace in $log)"
    failed=1
  else
    echo "$name: PASS"
  fi
done

exit $failed
