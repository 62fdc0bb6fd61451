passed=0
failed=0
required=""
group=""

# Every test named by -r must have a result line in one of the logs that follow it
check_group() {
  for name in $required; do
    if ! cat $group /dev/null 2>/dev/null | grep -qE "^$name +(passed|FAILED) \("; then
      echo "$name: no result in any log after -r, counted as one failure"
      failed=$((failed + 1))
    fi
  done
}

while [ $# -gt 0 ]; do
  if [ "$1" = "-r" ]; then
    check_group
    required=$2
    group=""
    shift 2
    continue
  fi
  log=$1
  shift
  group="$group $log"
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
check_group

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
