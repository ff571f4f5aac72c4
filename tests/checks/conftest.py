import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "checks")


@pytest.fixture
def run_check():
    def run(script, *args):
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *args],
                                cwd=ROOT, capture_output=True, text=True, timeout=60)
        return result.returncode, result.stdout
    return run


@pytest.fixture
def case():
    return lambda name: os.path.join(CASES, name)
