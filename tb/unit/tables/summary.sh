#!/bin/sh
passed=0
failed=0
for log in "$@"; do
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" 2>/dev/null | tail -1)
  if [ -z "$line" ]; then
    echo "no result line in $log"
    failed=$((failed + 1))
    continue
  fi
  errors=$(grep -c '%Error' "$log")
  if [ "$errors" -gt 0 ]; then
    echo "$errors error lines in $log"
    failed=$((failed + errors))
  fi
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
