# Power ratio script tests

import json


def write_report(folder, name, total, macro, status="pass", netlist="a1"):
    # Lay the figures out as a sign-off report does: per check, and again in the run's summary
    figures = {key: value for key, value in (("power_mw", total), ("macro_power_mw", macro)) if value is not None}
    report = {
        "name": name,
        "verdict": "PARTIAL",
        "figures": dict(figures),
        "checks": {
            "power": {
                "status": status,
                "items": [{"name": "workload", "status": status, "text": f"run test={name}"}],
                "figures": {key: {"value": value, "recorded": False, "scale": None} for key, value in figures.items()},
            }
        },
        "inputs": {"build/flow/6_final.v": netlist},
    }
    path = folder / f"{name}.json"
    path.write_text(json.dumps(report))
    return path


def ratios(run_script, full, idle, half):
    return run_script("power_ratios.py", "--full", full, "--idle", idle, "--half", half)


def test_ratios_within_limits_pass(tmp_path, run_script):
    full = write_report(tmp_path, "workload", 10.0, 3.0)
    idle = write_report(tmp_path, "idle", 3.7, 3.0)
    half = write_report(tmp_path, "half_rate", 7.0, 3.0)
    result = ratios(run_script, full, idle, half)
    assert result.returncode == 0
    assert "full total 10.0000 mW, macros 3.0000 mW, standard cells 7.0000 mW" in result.stdout
    assert "idle/full 10.00% (idle over workload)" in result.stdout
    assert "half/full 57.14% (half_rate over workload)" in result.stdout
    assert "power_ratios: PASS" in result.stdout


def test_idle_above_limit_fails(tmp_path, run_script):
    full = write_report(tmp_path, "workload", 10.0, 3.0)
    idle = write_report(tmp_path, "idle", 4.2, 3.0)
    half = write_report(tmp_path, "half_rate", 7.0, 3.0)
    result = ratios(run_script, full, idle, half)
    assert result.returncode != 0
    assert "power_ratios: FAIL, idle ratio 17.14% is above 15%" in result.stdout


def test_half_rate_above_limit_fails(tmp_path, run_script):
    full = write_report(tmp_path, "workload", 10.0, 3.0)
    idle = write_report(tmp_path, "idle", 3.7, 3.0)
    half = write_report(tmp_path, "half_rate", 7.5, 3.0)
    result = ratios(run_script, full, idle, half)
    assert result.returncode != 0
    assert "power_ratios: FAIL, half-rate ratio 64.29% is above 60%" in result.stdout


def test_missing_figure_fails(tmp_path, run_script):
    full = write_report(tmp_path, "workload", 10.0, 3.0)
    idle = write_report(tmp_path, "idle", 3.7, None)
    half = write_report(tmp_path, "half_rate", 7.0, 3.0)
    result = ratios(run_script, full, idle, half)
    assert result.returncode != 0
    assert "figure macro_power_mw is missing" in result.stdout


def test_failed_power_check_fails(tmp_path, run_script):
    full = write_report(tmp_path, "workload", 10.0, 3.0, status="fail")
    idle = write_report(tmp_path, "idle", 3.7, 3.0)
    half = write_report(tmp_path, "half_rate", 7.0, 3.0)
    result = ratios(run_script, full, idle, half)
    assert result.returncode != 0
    assert "the power check did not pass (status fail)" in result.stdout


def test_different_netlists_fail(tmp_path, run_script):
    full = write_report(tmp_path, "workload", 10.0, 3.0)
    idle = write_report(tmp_path, "idle", 3.7, 3.0, netlist="b2")
    half = write_report(tmp_path, "half_rate", 7.0, 3.0)
    result = ratios(run_script, full, idle, half)
    assert result.returncode != 0
    assert "the runs read different versions of build/flow/6_final.v" in result.stdout


def test_missing_report_fails(tmp_path, run_script):
    full = write_report(tmp_path, "workload", 10.0, 3.0)
    half = write_report(tmp_path, "half_rate", 7.0, 3.0)
    result = ratios(run_script, full, tmp_path / "absent.json", half)
    assert result.returncode != 0
    assert "power_ratios: FAIL, " in result.stdout
