import os
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import antenna_gds  # noqa: E402


def check(tmp_path, kind):
    gds = tmp_path / f"{kind}.gds"
    antenna_gds.layout_case(kind).write(str(gds))
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_antenna_gds.py"), "--gds", str(gds),
                             "--top", "antenna_case", "--work", str(tmp_path / kind), "--threads", "2",
                             "--timeout", "300"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            check=False)
    print(result.stdout)
    return result


def test_long_wire_fails(tmp_path):
    result = check(tmp_path, "long_wire")
    assert result.returncode == 1
    assert "Ant.b_Metal2: 1" in result.stdout


def test_diode_on_metal1_passes(tmp_path):
    result = check(tmp_path, "diode_metal1")
    assert result.returncode == 0
    assert "antenna_gds PASS" in result.stdout


# the kit's own deck passes this case, since the diode is on the net once Metal3 is drawn
def test_diode_joined_on_metal3_fails(tmp_path):
    result = check(tmp_path, "diode_metal3")
    assert result.returncode == 1
    assert "Ant.b_Metal2: 1" in result.stdout


def test_missing_gds_fails(tmp_path):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_antenna_gds.py"), "--gds",
                             str(tmp_path / "none.gds"), "--top", "antenna_case", "--work", str(tmp_path / "none")],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, check=False)
    assert result.returncode == 2
    assert "antenna_gds FAIL" in result.stdout
