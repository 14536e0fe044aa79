#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MODEL_BUILD_DIR:-$root/build/murphi}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
mode=${1:-check}

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur)" >&2
    exit 1
  fi
done
mkdir -p "$work"

# Writes a copy of a model with some constants changed, as NAME=VALUE pairs.
configure() {
  local source=$1 target=$2
  shift 2
  cp "$source" "$target"
  for setting in "$@"; do
    local name=${setting%%=*} value=${setting#*=}
    if ! grep -q "^  $name : " "$target"; then
      echo "FAIL: constant $name not found in $source" >&2
      exit 1
    fi
    sed -i "s/^  $name : [^;]*;/  $name : $value;/" "$target"
  done
}

# run NAME MODEL EXPECT [NAME=VALUE ...], EXPECT is pass or the text of the
# property that must fail.
failures=0
run() {
  local name=$1 model=$2 expect=$3
  shift 3
  local base=$work/$name
  configure "$here/$model" "$base.m" "$@"
  rumur --threads "$threads" --deadlock-detection stuck --pack-state off \
    --set-capacity 1073741824 --colour off --counterexample-trace full \
    "$base.m" -o "$base.c" >"$base.gen.log" 2>&1
  cc -O2 -mcx16 -o "$base" "$base.c" -lpthread
  local start=$SECONDS status=0
  timeout "$limit" "$base" >"$base.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$base.log" | awk '{print $1}' || true)

  local verdict
  if [ "$status" -eq 124 ]; then
    verdict="FAIL (time-out after ${limit} s)"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$base.log"; then
      verdict=PASS
    else
      verdict="FAIL (see $base.log)"
    fi
  else
    if [ "$status" -ne 0 ] && grep -q "error(s) found" "$base.log" \
        && grep -qF "$expect" "$base.log"; then
      verdict="PASS (counterexample: $expect)"
    else
      verdict="FAIL (expected a counterexample: $expect)"
    fi
  fi
  case $verdict in
    PASS*) ;;
    *) failures=$((failures + 1)) ;;
  esac
  printf '%-34s %10s states %5d s  %s\n' "$name" "${states:-?}" "$seconds" "$verdict"
}

case $mode in
  check)
    run messages lpm_messages.m pass
    run pipeline_two_ways lpm_lane_pipeline.m pass CHECK_PROGRESS=false
    run pipeline_one_way lpm_lane_pipeline.m pass WAYS=1
    ;;
  --switches)
    run messages_no_fill_drop lpm_messages.m \
      "cached next hops are current after the acknowledge" DROP_QUEUED_FILLS=false
    run messages_broadcast_first lpm_messages.m \
      "cached next hops are current after the acknowledge" BROADCAST_AFTER_BITMAP=false
    run pipeline_no_fill_drop lpm_lane_pipeline.m \
      "cached next hops are current after the acknowledge" WAYS=1 DROP_QUEUED_FILLS=false
    run pipeline_no_bypass lpm_lane_pipeline.m \
      "one pending entry per key" WAYS=1 ALLOCATION_BYPASS=false
    run pipeline_no_confirm lpm_lane_pipeline.m \
      "every waiter belongs to an allocated entry" WAYS=1 CONFIRM_MATCH=false
    run pipeline_no_resend lpm_lane_pipeline.m \
      "miss result outside the allowed table versions" WAYS=1 RESEND_RETURNING=false
    run pipeline_single_way lpm_lane_pipeline.m \
      "a key is filled into one way" CHECK_PROGRESS=false CHECK_SINGLE_WAY=true
    ;;
  *)
    echo "usage: $0 [--switches]" >&2
    exit 2
    ;;
esac

if [ "$failures" -ne 0 ]; then
  echo "$failures model run(s) failed"
  exit 1
fi
