import os
import shutil
import signal
import subprocess
import sys

# A row whose build and run take longer than this many seconds is stopped and counted
# as a failure of the self-test, because an undecided row is never a caught one.
ROW_TIMEOUT = int(os.environ.get("ROW_TIMEOUT", "1200"))

# A bench that ends on its own simulated-time limit prints this line. It is undecided too.
BENCH_TIMEOUT = "FAIL time-out"


def run_row(command, log_path):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=ROW_TIMEOUT)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def main(mutation_file, build, make_dir, target, only=""):
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), "../../.."))
    rows = []
    with open(mutation_file) as f:
        for line in f:
            line = line.rstrip("\n")
            if line and not line.startswith("#"):
                rows.append(line.split(" @@ "))
    # Rows run one at a time, because each build is a full Verilator compile
    # and the machine is shared. ROWS=1,4 runs only those rows.
    chosen = {int(n) for n in only.split(",") if n} if only else set(range(len(rows)))
    missed = 0
    for number, (path, before, after) in enumerate(rows):
        if number not in chosen:
            continue
        copy = os.path.join(build, "planted", str(number))
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(os.path.join(root, "rtl"), os.path.join(copy, "rtl"))
        target_file = os.path.join(copy, path)
        text = open(target_file).read()
        if text.count(before) != 1:
            print("bug %d: '%s' found %d times in %s" % (number, before, text.count(before), path))
            missed += 1
            continue
        open(target_file, "w").write(text.replace(before, after))
        log_path = os.path.join(copy, "run.log")
        code = run_row(["make", "-C", make_dir, target, "RTL_ROOT=" + copy, "BUILD=" + os.path.join(copy, "build"),
                        "JOBS=" + os.environ.get("JOBS", "6")], log_path)
        lines = open(log_path, errors="replace").read().splitlines()
        tail = [l for l in lines if " passed, " in l]
        if code is None:
            print("bug %d in %s UNDECIDED (stopped after %d s), counted as failed" % (number, path, ROW_TIMEOUT))
            missed += 1
        elif BENCH_TIMEOUT in lines:
            print("bug %d in %s UNDECIDED (the bench reached its time-out), counted as failed" % (number, path))
            missed += 1
        elif not tail:
            print("bug %d in %s UNDECIDED (no result line, the build or the run failed), counted as failed"
                  % (number, path))
            missed += 1
        elif code == 0:
            print("bug %d in %s MISSED (%s)" % (number, path, tail[-1]))
            missed += 1
        else:
            print("bug %d in %s caught (%s)" % (number, path, tail[-1]))
    print("%d passed, %d failed" % (len(chosen) - missed, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
