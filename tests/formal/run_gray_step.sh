#!/usr/bin/env bash
# Prove the deskew pointer Gray step for every depth

set -u

# Settings from the environment
#   DEPTHS        depths to prove (default "4 5 ... 20")
#   JOBS          proofs run at once (default 2)
#   PROOF_TIMEOUT seconds allowed for one depth (default 300)
#   RTL_OVERRIDE  folder whose lane_aligner.sv, deskew_lane.sv or sync_bit.sv
#                 replace those of rtl/ (default none)

root=$(cd "$(dirname "$0")/../.." && pwd)
formal=$root/tests/formal
depths=${DEPTHS:-$(seq -s ' ' 4 20)}
jobs=${JOBS:-2}
proof_timeout=${PROOF_TIMEOUT:-300}
override=${RTL_OVERRIDE:-}
output=$root/build/formal

# Pick each design file from the override folder or rtl/
source_of() {
  if [ -n "$override" ] && [ -f "$override/$1" ]; then
    echo "$override/$1"
  else
    echo "$root/rtl/$1"
  fi
}
aligner_source=$(source_of lane_aligner.sv)
lane_source=$(source_of deskew_lane.sv)
sync_source=$(source_of sync_bit.sv)

# Check the tools
for tool in sby yosys yosys-abc python3 timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "formal: $tool not found" >&2
    exit 1
  fi
done
if ! grep -q 'gray_step' "$aligner_source"; then
  echo "formal: no gray_step assertion in $aligner_source" >&2
  exit 1
fi

# Prove one depth in its own folder, where an undecided or timed-out proof fails
prove_depth() {
  local depth=$1
  local folder=$output/depth$depth
  local start=$SECONDS
  local verdict

  rm -rf "$folder"
  mkdir -p "$folder"

  # Copy the package with this depth
  sed -E "s/^([[:space:]]*localparam int DESKEW_DEPTH = )[0-9]+;/\1$depth;/" \
    "$root/rtl/ingress_pkg.sv" > "$folder/ingress_pkg.sv"
  if [ "$(grep -cE "^[[:space:]]*localparam int DESKEW_DEPTH = $depth;" "$folder/ingress_pkg.sv")" != 1 ]; then
    echo "ERROR could not set DESKEW_DEPTH" > "$folder/result.txt"
    return
  fi

  # Copy the design, its assertions in a form the front end reads
  if ! python3 "$formal/rewrite_assertions.py" "$aligner_source" "$folder/lane_aligner.sv" > "$folder/rewrite.log" 2>&1 ||
     ! python3 "$formal/rewrite_assertions.py" "$lane_source" "$folder/deskew_lane.sv" >> "$folder/rewrite.log" 2>&1; then
    echo "ERROR assertion rewrite failed, see $folder/rewrite.log" > "$folder/result.txt"
    return
  fi

  # Rename the synchronizer, which the metastable model wraps
  sed -E 's/^module sync_bit\b/module sync_chain/' "$sync_source" > "$folder/sync_chain.sv"
  if ! grep -q '^module sync_chain\b' "$folder/sync_chain.sv"; then
    echo "ERROR could not rename sync_bit" > "$folder/result.txt"
    return
  fi
  cp "$formal/gray_step.sby" "$formal/gray_step_harness.sv" "$formal/sync_bit_model.sv" "$folder/"

  # Run the proof
  (cd "$folder" && timeout "$proof_timeout" sby -f gray_step.sby > sby.log 2>&1)
  if [ "$(cat "$folder/gray_step/status" 2>/dev/null | cut -d' ' -f1)" = PASS ]; then
    verdict=PASS
  elif [ "$(cat "$folder/gray_step/status" 2>/dev/null | cut -d' ' -f1)" = FAIL ]; then
    verdict="FAIL $(grep -o 'failed assertion .*' "$folder/sby.log" | head -n 1)"
  elif ! [ -f "$folder/gray_step/status" ]; then
    verdict="TIMEOUT or ERROR, see $folder/sby.log"
  else
    verdict="$(cat "$folder/gray_step/status"), see $folder/sby.log"
  fi
  echo "$verdict ($((SECONDS - start)) s)" > "$folder/result.txt"
  echo "formal: depth $depth finished: $(cat "$folder/result.txt")"
}

mkdir -p "$output"
echo "formal: proving the pointer Gray step for depths $depths ($jobs at once)"
echo "formal: design $aligner_source $lane_source $sync_source"
begin=$SECONDS

# Run the depths, a few at a time
for depth in $depths; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "formal: depth $depth started"
  prove_depth "$depth" &
done
wait

# Sum up each depth
echo "formal: summary"
failures=0
for depth in $depths; do
  result=$(cat "$output/depth$depth/result.txt" 2>/dev/null || echo "ERROR no result")
  echo "formal: depth $depth: $result"
  case $result in
    PASS*) ;;
    *) failures=$((failures + 1)) ;;
  esac
done

echo "formal: $failures of $(echo $depths | wc -w) depths not proved, $((SECONDS - begin)) s in all"
[ "$failures" = 0 ]
