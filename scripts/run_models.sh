#!/usr/bin/env bash
# Model-checks the block-ack protocol and the window manager pipeline.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_BUILD_DIR:-$root/build/models}
threads=${MODEL_THREADS:-2}
mkdir -p "$out"

for tool in rumur cc; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool not found (apt-get install rumur gcc)" >&2
    exit 2
  fi
done

failed=0
for model in ba_protocol window_pipeline; do
  rumur --threads "$threads" --pack-state off --set-capacity 1073741824 \
    --output "$out/$model.c" "$root/model/murphi/$model.m"
  cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

  start=$(date +%s)
  status=0
  "$out/$model" > "$out/$model.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))

  explored=$(grep -A2 "State Space Explored" "$out/$model.log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$model.log"; then
    echo "$model: verified, $explored ($seconds s)"
  else
    echo "$model: FAILED (exit $status), $explored, trace in $out/$model.log"
    failed=1
  fi
done

exit "$failed"
