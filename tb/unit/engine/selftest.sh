#!/bin/sh
[ $# -eq 2 ] || { echo "usage: selftest.sh TB BUILD_DIR" >&2; exit 2; }
tb=$1
build=$2
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$build"
caught=0
missed=0

# CLEAN RUNS
# The planted runs mean something only if the same vectors pass without the fault.
for family in random density; do
  if python3 "$here/array_vectors.py" "$family" "$build/$family.txt" > "$build/$family.gen.log" 2>&1 \
     && "$tb" +vectors="$build/$family.txt" > "$build/$family.log" 2>&1 \
     && grep -q '^RESULT PASS' "$build/$family.log"; then
    echo "clean $family passes"
    caught=$((caught + 1))
  else
    echo "clean $family does not pass (see $build/$family.log)"
    missed=$((missed + 1))
  fi
done

# PLANTED FAULTS
plant() {
  name=$1
  vectors=$2
  args=$3
  text=$4
  log=$build/plant_$name.log
  # shellcheck disable=SC2086
  "$tb" +vectors="$vectors" $args > "$log" 2>&1
  if grep -q 'RESULT FAIL' "$log" && grep -q "$text" "$log"; then
    echo "caught $name"
    caught=$((caught + 1))
  else
    echo "missed $name (see $log)"
    missed=$((missed + 1))
  fi
}

if python3 "$here/array_vectors.py" random "$build/random_expected.txt" --plant-expected > "$build/random_expected.gen.log" 2>&1; then
  plant wrong_expected "$build/random_expected.txt" "" "seed 15: got"
else
  echo "missed wrong_expected (vectors not written)"
  missed=$((missed + 1))
fi
if python3 "$here/array_vectors.py" density "$build/density_wrong.txt" --plant-density > "$build/density_wrong.gen.log" 2>&1; then
  plant wrong_density "$build/density_wrong.txt" "" ": got"
else
  echo "missed wrong_density (vectors not written)"
  missed=$((missed + 1))
fi
plant flipped_bit_seed_7 "$build/random.txt" "+plant_flip=7" "seed 7: got"
plant dropped_result_seed_15 "$build/random.txt" "+plant_drop=15" "seed 15: no result within"
plant second_result_seed_8 "$build/random.txt" "+plant_extra=8" "seed 8:"
plant latency_limit_40 "$build/random.txt" "+latency_limit=40" "no result within 40 cycles"
plant result_cycle_37 "$build/random.txt" "+result_offset=37" "cycles after win_start, expected 37"

# BAD VECTORS
# A check that cannot run must fail: each file below is spoiled in one place.
refuse() {
  name=$1
  text=$2
  shift 2
  log=$build/refuse_$name.log
  "$@" > "$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q "$text" "$log"; then
    echo "caught $name"
    caught=$((caught + 1))
  else
    echo "missed $name (see $log)"
    missed=$((missed + 1))
  fi
}

head -c 100000 "$build/random.txt" > "$build/truncated.txt"
refuse truncated_vectors "ends early" "$tb" +vectors="$build/truncated.txt"

python3 "$here/array_vectors.py" cuts "$build/cuts.txt" > "$build/cuts.gen.log" 2>&1
awk 'NR == 4 { $1 = 0 } { print }' "$build/cuts.txt" > "$build/no_drain.txt"
refuse configuration_without_drain "without a drain" "$tb" +vectors="$build/no_drain.txt"
awk 'NR == 4 { $2 = 32 } { print }' "$build/cuts.txt" > "$build/late_density.txt"
refuse density_change_outside "is outside" "$tb" +vectors="$build/late_density.txt"

refuse coverage_item_missing "misses: core_d2 15 iso_d2 15" \
  python3 "$here/array_vectors.py" saturation "$build/saturation.txt" --need "core_d2 15 iso_d2 15"

mkdir -p "$build/trace_spoiled"
cp "$here/../../../tests/cases/unit/config.txt" "$here/../../../tests/cases/unit/trace.txt" "$build/trace_spoiled/"
awk '!done && $1 == "R" && $3 == "1" { $8 = ($8 == "0") ? "1" : "0"; done = 1 } { print }' \
  "$here/../../../tests/cases/unit/trace.txt" > "$build/trace_spoiled/trace.txt"
refuse trace_disagrees "differ from its own trace" \
  python3 "$here/array_vectors.py" trace "$build/trace_spoiled.txt" --case "$build/trace_spoiled"

echo "$caught passed, $missed failed"
if [ "$missed" -eq 0 ]; then echo "RESULT PASS"; else echo "RESULT FAIL"; exit 1; fi
