passed=0
failed=0
for log in "$@"; do
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" 2>/dev/null | tail -1)
  code=$(grep -E '^exit [0-9]+$' "$log" 2>/dev/null | tail -1 | cut -d' ' -f2)
  if [ -z "$line" ]; then
    echo "$log: no summary line, counted as one failure"
    tail -5 "$log" 2>/dev/null
    failed=$((failed + 1))
    continue
  fi
  p=${line%% passed*}
  f=${line#*passed, }
  f=${f%% failed}
  if [ "$f" -eq 0 ] && [ "$code" != "0" ]; then
    echo "$log: exit code $code with no failed test, counted as one failure"
    f=1
  fi
  grep -E '^(ERROR|\[.*\] ERROR|latency side|simulated|wall)' "$log" | head -40
  echo "$log: $line"
  passed=$((passed + p))
  failed=$((failed + f))
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
