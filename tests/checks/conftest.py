import os
import subprocess

import pytest

from check_runner import ROOT


def tool_variable(name):
    """A command from the tool make include, unless the environment sets it."""
    value = os.environ.get(name, "").strip()
    if value:
        return value
    makefile = "include tools/tools.mk\nprint:\n\t@echo $(%s)\n" % name
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "-", "print", "ROOT=" + ROOT],
                            input=makefile, cwd=ROOT, capture_output=True, text=True)
    value = result.stdout.strip()
    if result.returncode != 0 or not value:
        pytest.fail("%s is not defined by tools/tools.mk: %s" % (name, result.stderr.strip()))
    return value


@pytest.fixture(scope="session")
def simulator():
    return tool_variable("SIM_RUN")


@pytest.fixture(scope="session")
def engine():
    return tool_variable("OPENROAD_EXE")
