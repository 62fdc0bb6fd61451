import os
import shutil
import subprocess

import pytest

from stand_ins import ROOT, route_counter

GOLDEN = 0x400000


def run(*command):
    return subprocess.run([str(c) for c in command], cwd=ROOT, capture_output=True, text=True,
                          env=dict(os.environ, TMPDIR="/tmp"))


@pytest.fixture(scope="module")
def image(tmp_path_factory):
    folder = tmp_path_factory.mktemp("multiboot")
    config = route_counter(folder, dict(os.environ, TMPDIR="/tmp"))
    result = run("make", "--no-print-directory", "-f", "flow/multiboot.mk", "multiboot",
                 f"WORKING={config}", f"MULTIBOOT={folder / 'out'}")
    assert result.returncode == 0, result.stdout + result.stderr
    return folder / "out" / "flash.bin"


def check(path, golden=GOLDEN):
    return run("python3", "flow/check_multiboot.py", path, "--flash-mbit", "128", "--golden", hex(golden))


def test_missing_configuration_fails(tmp_path):
    result = run("make", "--no-print-directory", "-f", "flow/multiboot.mk", "multiboot",
                 f"WORKING={tmp_path / 'absent.config'}", f"MULTIBOOT={tmp_path / 'out'}")
    assert result.returncode != 0
    assert "absent.config is missing" in result.stdout + result.stderr
    assert not (tmp_path / "out" / "flash.bin").exists()


def test_layout(image):
    result = check(image)
    assert result.returncode == 0, result.stdout
    assert "jump table points to 0x400000" in result.stdout


def test_wrong_golden_address_rejected(image):
    result = check(image, golden=0x800000)
    assert result.returncode != 0
    assert "golden image: no LFE5U-85F-8CABGA381 header and preamble at 0x800100" in result.stdout


def test_spoiled_jump_table_rejected(image, tmp_path):
    spoiled = tmp_path / "flash.bin"
    shutil.copy(image, spoiled)
    data = bytearray(spoiled.read_bytes())
    at = data.index(b"\x7e\x00\x00\x00\x03", 0xFFFF00) + 5
    data[at] ^= 0x10
    spoiled.write_bytes(bytes(data))
    result = check(spoiled)
    assert result.returncode != 0
    assert "jump table points to 0x500000" in result.stdout


def test_missing_golden_image_rejected(image, tmp_path):
    spoiled = tmp_path / "flash.bin"
    data = bytearray(image.read_bytes())
    data[GOLDEN:0xFFFF00] = b"\xff" * (0xFFFF00 - GOLDEN)
    spoiled.write_bytes(bytes(data))
    result = check(spoiled)
    assert result.returncode != 0
    assert "golden image: no LFE5U-85F-8CABGA381 header" in result.stdout


def test_working_image_without_next_address_rejected(image, tmp_path):
    # The golden image copied over the working image has next address 0
    spoiled = tmp_path / "flash.bin"
    data = bytearray(image.read_bytes())
    golden = data[GOLDEN:0xFFFF00].rstrip(b"\xff")
    data[0:GOLDEN] = golden + b"\xff" * (GOLDEN - len(golden))
    spoiled.write_bytes(bytes(data))
    result = check(spoiled)
    assert result.returncode != 0
    assert "working image: next address 0x000000, expected 0x400000" in result.stdout
