import os
import time

import pytest

from conftest import REPO
from taumodel.__main__ import main


@pytest.mark.slow
def test_ten_thousand_events():
    case_dir = os.path.join(REPO, "build", "model", "full_rate")
    start = time.time()
    assert main(["gen", case_dir, "--events", "10000", "--objects", "3"]) == 0
    elapsed = time.time() - start
    print("10000 events generated and run in %.1f s" % elapsed)
    with open(os.path.join(case_dir, "expected.txt")) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    assert len(lines) == 80000
    assert lines[-1].startswith("9999 7 F ")
    assert elapsed < 300
