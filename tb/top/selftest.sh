dir=$1
shift
passed=0
failed=0
clean=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/clean.log" | tail -1)
if [ -n "$clean" ] && [ "${clean#*passed, }" = "0 failed" ] && grep -qx 'exit 0' "$dir/clean.log"; then
  echo "clean run: $clean"
  passed=$((passed + 1))
else
  echo "clean run failed: ${clean:-no summary line}"
  grep ERROR "$dir/clean.log" | head -20
  failed=$((failed + 1))
fi
for fault in "$@"; do
  log="$dir/fault_$fault.log"
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  caught=$(grep -E 'FAILED' "$log" | awk '{print $1}' | tr '\n' ' ')
  if [ -n "$line" ] && [ "${line#*passed, }" != "0 failed" ] && ! grep -qx 'exit 0' "$log"; then
    echo "fault $fault caught by: $caught"
    passed=$((passed + 1))
  else
    echo "fault $fault NOT caught: ${line:-no summary line}"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
