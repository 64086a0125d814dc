# Common fixtures for the check script tests

import subprocess
import sys
from pathlib import Path

import pytest

SCRIPTS = Path(__file__).resolve().parents[2] / "scripts"


@pytest.fixture
def run_script():
    # Run one script and show its output, which the assertions then read
    def run(name, *arguments, openroad=False):
        script = str(SCRIPTS / name)
        command = ["openroad", "-no_init", "-python", "-exit", script] if openroad else [sys.executable, script]
        result = subprocess.run(command + [str(argument) for argument in arguments], capture_output=True, text=True,
                                timeout=600)
        print(result.stdout + result.stderr)
        return result
    return run
