#!/bin/sh
# Check the route insertion models
set -u

models="route_messages route_pipeline"
source_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=$(cd "$source_dir/../.." && pwd)/build/model
threads=${MODEL_THREADS:-4}
status=0

mkdir -p "$build_dir"

for model in $models; do
  echo "model $model: generating"
  if ! rumur --threads "$threads" --output "$build_dir/$model.c" "$source_dir/$model.m"; then
    echo "model $model: FAIL (rumur)"
    status=1
    continue
  fi

  echo "model $model: compiling"
  if ! cc -O2 -mcx16 -pthread -o "$build_dir/$model" "$build_dir/$model.c"; then
    echo "model $model: FAIL (compile)"
    status=1
    continue
  fi

  # Run with a time limit of five minutes, because a longer run means the model is too big
  echo "model $model: checking"
  start=$(date +%s)
  timeout 300 "$build_dir/$model" > "$build_dir/$model.log" 2>&1
  result=$?
  seconds=$(( $(date +%s) - start ))
  grep -v "states explored" "$build_dir/$model.log" | grep -E "states, .* rules fired|cover " | sed "s/^/model $model: /"
  if [ $result -eq 0 ] && grep -q "No error found" "$build_dir/$model.log"; then
    echo "model $model: PASS in ${seconds} s"
  else
    echo "model $model: FAIL after ${seconds} s, see $build_dir/$model.log"
    status=1
  fi
done

exit $status
