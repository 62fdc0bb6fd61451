#!/bin/sh
[ $# -eq 2 ] || { echo "usage: mutants.sh LIST BUILD_DIR, with list lines FILE|TEST|SED_EXPRESSION (FILE under rtl/) or gone|FILE|TEST|SED_EXPRESSION" >&2; exit 2; }
root=$(cd "$(dirname "$0")/../../.." && pwd)
list=$1
build=$2
caught=0
missed=0
n=0
gone=0
while IFS='|' read -r file test edit; do
  [ -z "$file" ] && continue
  n=$((n + 1))
  # A row marked gone names a line the RTL no longer has and is kept only as a record.
  if [ "$file" = gone ]; then
    echo "mutant $n gone: $test|$edit"
    gone=$((gone + 1))
    continue
  fi
  dir=$build/mutant$n
  rm -rf "$dir"
  mkdir -p "$dir/proc" "$dir/lane" "$dir/build"
  cp "$root"/rtl/proc/*.sv "$dir/proc/"
  cp "$root"/rtl/lane/out_*.sv "$dir/lane/"
  sed -i "$edit" "$dir/$file"
  if cmp -s "$dir/$file" "$root/rtl/$file"; then
    echo "mutant $n did not apply: $edit"
    missed=$((missed + 1))
  else
    make --no-print-directory "$test" RTL="$dir" BUILD="$dir/build" > "$dir/log" 2>&1
    # Caught only when the test ran to its verdict and failed, not when it could not run.
    if grep -q 'RESULT FAIL' "$dir/log"; then
      echo "mutant $n caught by $test: $edit"
      caught=$((caught + 1))
    else
      echo "mutant $n missed by $test: $edit"
      missed=$((missed + 1))
    fi
  fi
done < "$list"
echo "$caught passed, $missed failed, $gone gone"
[ "$missed" -eq 0 ] && [ "$n" -gt 0 ]
