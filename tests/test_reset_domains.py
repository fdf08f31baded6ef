import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCRIPT = os.path.join(ROOT, "scripts", "check_reset_domains.py")
CASES = os.path.join(ROOT, "tests", "cases", "reset_domains")


def check(design, environment=None, parameters=()):
    result = subprocess.run([sys.executable, SCRIPT, "--design", design]
                            + [item for value in parameters for item in ("--param", value)], cwd=ROOT,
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


@pytest.mark.parametrize("slots", [40, 48])
def test_router_has_no_reset_crossing_at_other_sizes(slots):
    status, output = check(os.path.join(ROOT, "design.json"), parameters=[f"SLOTS={slots}"])
    assert status == 0, output
    assert f"RESET DOMAINS PASS: rtr_top SLOTS={slots}, 1 allowed crossing" in output


def test_unknown_parameter_fails():
    status, output = check(os.path.join(CASES, "crossing.json"), parameters=["SLOTS=40"])
    assert status == 1, output
    assert "reset_crossing has no parameter SLOTS" in output


def test_partial_reset_into_whole_reset_fails():
    status, output = check(os.path.join(CASES, "crossing.json"))
    assert status == 1, output
    assert "source reset by request_n reaches 1 register not reset by it" in output
    assert "    q (reset by rst_n)" in output


def masked_case(folder, mask):
    # crossing.sv with the destination reading the source through the given mask
    text = open(os.path.join(CASES, "crossing.sv")).read()
    text = text.replace("  logic       source;\n", "  logic       source;\n  logic       request_late_n;\n")
    text = text.replace("  assign part_rst_n = stages[1];\n", "  assign part_rst_n = stages[1];\n\n"
                        "  always_ff @(posedge clk or negedge rst_n) begin\n"
                        "    if (!rst_n) begin\n      request_late_n <= 1'b0;\n"
                        "    end else begin\n      request_late_n <= request_n;\n    end\n  end\n")
    text = text.replace("q <= source;", f"q <= source && {mask};")
    path = os.path.join(folder, "crossing.sv")
    with open(path, "w") as stream:
        stream.write(text)
    return write_design(folder, [path])


def test_crossing_masked_by_its_request_passes(tmp_path):
    status, output = check(masked_case(str(tmp_path), "request_n"))
    assert status == 0, output
    assert "masked by request_n: 1 source register" in output


def test_crossing_masked_one_cycle_late_fails(tmp_path):
    # the copy is still high in the cycle in which the clear travels
    status, output = check(masked_case(str(tmp_path), "request_late_n"))
    assert status == 1, output
    assert "source reset by request_n reaches 1 register not reset by it" in output


def test_crossing_masked_with_wrong_polarity_fails(tmp_path):
    status, output = check(masked_case(str(tmp_path), "!request_n"))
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
