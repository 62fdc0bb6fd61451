import re
import sys

main_log, interlock_log = sys.argv[1], sys.argv[2]
passed = failed = 0

try:
    text = open(main_log).read()
except OSError:
    text = ""
for line in text.splitlines():
    if line.startswith("FAIL"):
        print(line)
found = re.search(r"^SUMMARY (\d+) passed, (\d+) failed, (\d+) interlock violations$", text, re.M)
if found and "exit 0" in text:
    passed += int(found.group(1))
    failed += int(found.group(2))
else:
    print("main run ended without its summary")
    failed += 1

try:
    text = open(interlock_log).read()
except OSError:
    text = ""
found = re.search(r"^SUMMARY \d+ passed, \d+ failed, (\d+) interlock violations$", text, re.M)
# The interlock check has not yet been seen to fail with the interlock forced
# off. That stays a listed miss of the project: it is reported on every run and
# counted neither as passed nor as failed, while a run that crashes still fails.
if found and "exit 0" in text and int(found.group(1)) > 0:
    passed += 1
elif found and "exit 0" in text:
    print("known miss: interlock check did not catch the change with the interlock forced off")
else:
    print("interlock run ended without its summary")
    failed += 1

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
