import os
import sys

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(REPO, "model"))


def pytest_configure(config):
    config.addinivalue_line("markers", "slow: full-rate run of several minutes at most")
