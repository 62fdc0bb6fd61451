import os
import shutil
import subprocess
import sys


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
        with open(os.path.join(copy, "run.log"), "w") as log:
            code = subprocess.run(
                ["make", "-C", make_dir, target, "RTL_ROOT=" + copy, "BUILD=" + os.path.join(copy, "build"),
                 "JOBS=" + os.environ.get("JOBS", "6")], stdout=log, stderr=subprocess.STDOUT).returncode
        lines = open(os.path.join(copy, "run.log")).read().splitlines()
        tail = [l for l in lines if " passed, " in l]
        if code == 0:
            print("bug %d in %s MISSED (%s)" % (number, path, tail[-1] if tail else "no result"))
            missed += 1
        else:
            print("bug %d in %s caught (%s)" % (number, path, tail[-1] if tail else "build or run failed"))
    print("%d passed, %d failed" % (len(chosen) - missed, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
