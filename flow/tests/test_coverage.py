import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow", "coverage.py")

# Points as Verilator writes them, on ten lines of rtl/unit.sv. The if branch is never taken,
# but its line 6 counts as reached, because Verilator puts the else point on the line of the if.
# The last line is reached in the second shard only. The testbench file is not counted.
UNIT = "\n".join(f"  line {n};" for n in range(1, 13)) + "\n"


def point(name, line, lines, count, kind="block"):
    keys = {"f": name, "l": str(line), "n": "3", "t": "line", "page": "v_line/unit", "o": kind,
            "S": lines, "h": "tb.u"}
    return "C '" + "".join(f"\x01{k}\x02{v}" for k, v in keys.items()) + f"' {count}\n"


def shard(counts):
    text = "# SystemC::Coverage-3\n"
    text += point("rtl/unit.sv", 2, "2-5", counts[0])
    text += point("rtl/unit.sv", 6, "6-9", counts[1], "if")
    text += point("rtl/unit.sv", 6, "10", counts[2], "else")
    text += point("rtl/unit.sv", 11, "11", counts[3])
    text += point("tb/bench.sv", 1, "1-3", 0)
    return text


@pytest.fixture
def tree(tmp_path):
    (tmp_path / "rtl").mkdir()
    (tmp_path / "rtl" / "unit.sv").write_text(UNIT)
    (tmp_path / "rtl" / "types_pkg.sv").write_text("package types_pkg;\nendpackage\n")
    (tmp_path / "one.dat").write_text(shard([5, 0, 2, 0]))
    (tmp_path / "two.dat").write_text(shard([1, 0, 0, 3]))
    return tmp_path


def table(tree, *data, limit=70):
    command = [sys.executable, SCRIPT, "--root", str(tree), "--min", str(limit),
               "--merged", str(tree / "merged.dat"), "--missed", str(tree / "missed.txt"),
               *[str(tree / name) for name in data]]
    return subprocess.run(command, capture_output=True, text=True, cwd=tree)


def test_merged_table(tree):
    result = table(tree, "one.dat", "two.dat")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "rtl/unit.sv                          10      7   70.0%" in result.stdout
    assert "tb/bench.sv" not in result.stdout
    assert "rtl/types_pkg.sv: no line coverage point" in result.stdout
    assert result.stdout.strip().endswith("1 passed, 0 failed")
    missed = (tree / "missed.txt").read_text().splitlines()
    assert [line.split(":")[1] for line in missed] == ["7", "8", "9"]


def test_total_under_limit(tree):
    result = table(tree, "one.dat", "two.dat", limit=71)
    assert result.returncode == 1
    assert "total 70.0 % is under 71 %" in result.stdout
    assert result.stdout.strip().endswith("0 passed, 1 failed")


def test_missing_shard(tree):
    result = table(tree, "one.dat", "three.dat")
    assert result.returncode == 1
    assert "three.dat: missing" in result.stdout


def test_cut_inside_a_line(tree):
    text = (tree / "two.dat").read_text()
    (tree / "two.dat").write_text(text[:len(text) - 20])
    result = table(tree, "one.dat", "two.dat")
    assert result.returncode == 1
    assert "unparsed line" in result.stdout


def test_cut_at_a_line_end(tree):
    text = (tree / "two.dat").read_text().splitlines(keepends=True)
    (tree / "two.dat").write_text("".join(text[:3]))
    result = table(tree, "one.dat", "two.dat")
    assert result.returncode == 1
    assert "2 points where" in result.stdout


def test_empty_file(tree):
    (tree / "two.dat").write_text("")
    result = table(tree, "one.dat", "two.dat")
    assert result.returncode == 1
    assert "header" in result.stdout


def test_no_rtl_points(tree):
    text = (tree / "one.dat").read_text().replace("rtl/unit.sv", "sim/unit.sv")
    (tree / "one.dat").write_text(text)
    result = table(tree, "one.dat")
    assert result.returncode == 1
    assert "no rtl/ file" in result.stdout
