import os
import shutil
import subprocess
import sys
import types

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases", "views")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import check_views  # noqa: E402

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")

MAKE_DATABASE = """
read_lef $::env(TECH_LEF)
read_def $::env(CASE_DEF)
write_db $::env(CASE_ODB)
"""

# as write_views.tcl does, without the tx_clk arcs that this design lacks
WRITE_MODEL = """
read_liberty $::env(CASE_LIBERTY)
read_verilog $::env(CASE_NETLIST)
link_design rtr_top
read_spef $::env(CASE_SPEF)
read_sdc $::env(CASE_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name rtr_top_$::env(CASE_CORNER) $::env(CASE_OUTPUT)
"""


def case(name):
    return os.path.join(CASES, name)


def run(command, environment=None, cwd=ROOT):
    result = subprocess.run(command, cwd=cwd, env={**os.environ, **(environment or {})},
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=120)
    return result.returncode, result.stdout


def script(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as stream:
        stream.write(text)
    return path


@pytest.fixture(scope="module")
def views(tmp_path_factory):
    folder = str(tmp_path_factory.mktemp("views"))
    for tool in ("openroad", "sta"):
        assert shutil.which(tool), f"{tool} is not installed"
    odb = os.path.join(folder, "block.odb")
    status, output = run(["openroad", "-exit", "-no_init", "-threads", "1", script(folder, "database.tcl", MAKE_DATABASE)],
                         {"TECH_LEF": os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"), "CASE_DEF": case("block.def"),
                          "CASE_ODB": odb})
    assert status == 0, output

    # the abstract as make views writes it
    lef = os.path.join(folder, "rtr_top.lef")
    status, output = run(["openroad", "-exit", "-no_init", "-threads", "1", "scripts/write_views.tcl"],
                         {"VIEW_KIND": "lef", "VIEW_ODB": odb, "VIEW_OUTPUT": lef, "VIEW_TOP_LAYER": "Metal5"})
    assert status == 0 and "obstructions above Metal5 removed on 1 layers" in output, output

    def models(netlist, name):
        paths = []
        for corner in CORNERS:
            path = os.path.join(folder, f"{name}_{corner}.lib")
            status, output = run(["sta", "-no_init", "-no_splash", "-exit", script(folder, "model.tcl", WRITE_MODEL)],
                                 {"CASE_LIBERTY": os.path.join(PLATFORM, "lib", f"sg13g2_stdcell_{corner}.lib"),
                                  "CASE_NETLIST": netlist, "CASE_SPEF": case("block.spef"), "CASE_SDC": case("block.sdc"),
                                  "CASE_CORNER": corner, "CASE_OUTPUT": path})
            assert status == 0, output
            paths.append(path)
        return paths

    return types.SimpleNamespace(folder=folder, odb=odb, lef=lef, lib=models(case("block.v"), "rtr_top"),
                                 slow_lib=models(case("model_slow_output.v"), "slow_output"))


def command(views, **changes):
    options = {"gds": case("block.gds.txt"), "lef": views.lef, "odb": views.odb, "netlist": case("block.v"),
               "sdc": case("block.sdc"), "limits": case("limits.toml"), "corners": CORNERS,
               "spef": [case("block.spef")] * 3, "lib": views.lib, "margin": "0.05",
               "work": os.path.join(views.folder, "work"), "threads": "1", "timeout": "60"}
    options.update(changes)
    words = [sys.executable, "scripts/check_views.py"]
    for key, value in options.items():
        words.append("--" + key)
        words += value if isinstance(value, list) else [value]
    return words


def arguments(views, **changes):
    return check_views.arguments(command(views, **changes)[2:])


def test_good_views_pass(views):
    status, output = run(command(views))
    assert status == 0, output
    assert "PASS views" in output
    assert "lef: 14 signal pins as placed, 2 supply pins on TopMetal1" in output
    assert output.count("largest difference") == 12


def test_missing_view_fails(views):
    status, output = run(command(views, spef=[case("block.spef"), case("block.spef"), case("none.spef")]))
    assert status == 1
    assert "none.spef is missing or empty" in output


def test_missing_tool_fails(views, tmp_path):
    status, output = run(command(views), {"PATH": str(tmp_path)})
    assert status == 1
    assert "openroad did not start" in output
    assert "flat timing failed" in output


def test_supply_pins_off_topmetal1_fail(views):
    problems = check_views.check_lef(arguments(views, lef=case("lef_supply_metal5.lef")),
                                     os.path.join(views.folder, "supply.log"))
    assert "supply pin VDD has a shape on Metal5, not TopMetal1" in problems


def test_obstruction_on_topmetal2_fails(views):
    problems = check_views.check_lef(arguments(views, lef=case("lef_obstruction_topmetal2.lef")),
                                     os.path.join(views.folder, "obstruction.log"))
    assert "obstruction on TopMetal2" in problems


def test_gds_on_topmetal2_fails(views):
    macro, size, pins = check_views.lef_macro(views.lef)
    assert check_views.check_gds(case("block.gds.txt"), macro, size, pins, "^$") == []
    problems = check_views.check_gds(case("gds_topmetal2.gds.txt"), macro, size, pins, "^$")
    assert any(problem.endswith("shapes on TopMetal2 (134/0)") for problem in problems), problems


@pytest.mark.parametrize("model, message", [
    ("lib_missing_port.lib", "ports missing from the model: loc_out_valid; model pins not in the netlist: none"),
    ("lib_extra_port.lib", "ports missing from the model: none; model pins not in the netlist: spare_out"),
])
def test_model_pins_against_netlist(views, model, message):
    args = arguments(views, lib=[case(model), *views.lib[1:]])
    macro, _, pins = check_views.lef_macro(views.lef)
    problems = check_views.check_pins(args, macro, pins)
    assert f"{case(model)}: {message}" in problems, problems


def test_model_timing_off_flat_fails(views):
    status, output = run(command(views, lib=views.slow_lib))
    assert status == 1
    assert "setup of 1 loc_* outputs differs by more than 0.05 ns" in output
