import json
import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCRIPT = os.path.join(ROOT, "scripts", "check_reset_domains.py")
CASES = os.path.join(ROOT, "tests", "cases", "reset_domains")


def check(design, environment=None):
    result = subprocess.run([sys.executable, SCRIPT, "--design", design], cwd=ROOT,
                            env={**os.environ, **(environment or {})},
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
    return result.returncode, result.stdout


def write_design(folder, files):
    path = os.path.join(folder, "design.json")
    with open(path, "w") as stream:
        json.dump({"top": "reset_crossing", "files": files, "macros": []}, stream)
    return path


def test_router_has_no_reset_crossing():
    status, output = check(os.path.join(ROOT, "design.json"))
    assert status == 0, output
    assert "RESET DOMAINS PASS: rtr_top, 1 allowed crossing" in output
    for port in range(6):
        assert f"masked by g_fabric[{port}].u_port.reset_request_n:" in output


def test_partial_reset_into_whole_reset_fails():
    status, output = check(os.path.join(CASES, "crossing.json"))
    assert status == 1, output
    assert "source reset by request_n reaches 1 register not reset by it" in output
    assert "    q (reset by rst_n)" in output


def test_crossing_masked_by_its_request_passes():
    status, output = check(os.path.join(CASES, "masked.json"))
    assert status == 0, output
    assert "masked by request_n: 1 source register" in output


def test_crossing_masked_one_cycle_late_fails():
    status, output = check(os.path.join(CASES, "masked_late.json"))
    assert status == 1, output
    assert "source reset by request_n reaches 1 register not reset by it" in output


def test_crossing_masked_with_wrong_polarity_fails():
    status, output = check(os.path.join(CASES, "masked_inverted.json"))
    assert status == 1, output
    assert "source reset by request_n reaches 1 register not reset by it" in output


def test_missing_file_fails(tmp_path):
    status, output = check(write_design(str(tmp_path), ["absent.sv"]))
    assert status == 1, output
    assert "absent.sv is missing" in output


def test_unparsed_source_fails(tmp_path):
    source = os.path.join(CASES, "crossing.sv")
    broken = tmp_path / "crossing.sv"
    broken.write_text(open(source).read().replace("q <= source;", "q <= source"))
    status, output = check(write_design(str(tmp_path), [str(broken)]))
    assert status == 1, output
    assert "yosys failed" in output


def test_missing_yosys_fails(tmp_path):
    status, output = check(os.path.join(CASES, "crossing.json"), {"PATH": str(tmp_path)})
    assert status == 1, output
    assert "yosys is not on PATH" in output
