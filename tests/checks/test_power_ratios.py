# Power ratio script tests

import json


def write_report(folder, label, total, macro, run=None, status="pass", netlist="a1", corner="TT", with_total=True):
    # Lay the report out as sign-off writes it: the power check's items, notes and figures, the flat summary and inputs
    run = run or f"test={label}"
    figures = {"power_mw": total, "macro_power_mw": macro, "clock_power_mw": 0.5, "workload_ns": 5407.0}
    figures = {name: value for name, value in figures.items() if value is not None}
    items = [
        {"name": "annotated", "status": "pass", "text": "100 % (at least 95), of 412345 pins"},
        {"name": "period/clk", "status": status, "text": f"the workload {run} runs clk at 1 ns, and the mode func signs it off at 1 ns"},
    ]
    if with_total:
        items.insert(1, {"name": "total", "status": "pass", "text": f"{total:.4g} mW on the run {run}, mode func, corner {corner}"})
    report = {
        "version": "1.6d",
        "name": "dianthus",
        "top": "dianthus",
        "verdict": "PARTIAL",
        "release": False,
        "not_run": ["lock", "design", "bench"],
        "figures": dict(figures) if status == "pass" else {},
        "checks": {
            "power": {
                "status": status,
                "seconds": 600.0,
                "items": items,
                "figures": {name: {"value": value, "recorded": name == "power_mw", "scale": None}
                            for name, value in figures.items()} if status == "pass" else {},
                "notes": ["activity comes from a run without cell delays, so glitch power is left out",
                          "activity is counted from 4154 to 9561 ns of the run's 11769"],
            }
        },
        "inputs": {"build/flow/6_final.odb": netlist, "design.json": "d0"},
    }
    path = folder / f"{label}.json"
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
    assert "run test=workload, mode func, corner TT" in result.stdout
    assert "note: activity is counted from 4154 to 9561 ns" in result.stdout
    assert "full total 10.0000 mW, macros 3.0000 mW, standard cells 7.0000 mW" in result.stdout
    assert "idle/full 10.00% (test=idle over test=workload)" in result.stdout
    assert "half/full 57.14% (test=half_rate over test=workload)" in result.stdout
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
    assert "the power check has no figure macro_power_mw" in result.stdout


def test_failed_power_check_fails(tmp_path, run_script):
    full = write_report(tmp_path, "workload", 10.0, 3.0, status="fail")
    idle = write_report(tmp_path, "idle", 3.7, 3.0)
    half = write_report(tmp_path, "half_rate", 7.0, 3.0)
    result = ratios(run_script, full, idle, half)
    assert result.returncode != 0
    assert "the power check did not pass (status fail)" in result.stdout


def test_same_bench_run_twice_fails(tmp_path, run_script):
    full = write_report(tmp_path, "workload", 10.0, 3.0)
    idle = write_report(tmp_path, "idle", 3.7, 3.0, run="test=workload")
    half = write_report(tmp_path, "half_rate", 7.0, 3.0)
    result = ratios(run_script, full, idle, half)
    assert result.returncode != 0
    assert "which are not three different ones" in result.stdout


def test_other_corner_fails(tmp_path, run_script):
    full = write_report(tmp_path, "workload", 10.0, 3.0)
    idle = write_report(tmp_path, "idle", 3.7, 3.0, corner="SS")
    half = write_report(tmp_path, "half_rate", 7.0, 3.0)
    result = ratios(run_script, full, idle, half)
    assert result.returncode != 0
    assert "the reports differ in corner: TT, SS and TT" in result.stdout


def test_unnamed_run_fails(tmp_path, run_script):
    full = write_report(tmp_path, "workload", 10.0, 3.0)
    idle = write_report(tmp_path, "idle", 3.7, 3.0)
    half = write_report(tmp_path, "half_rate", 7.0, 3.0, with_total=False)
    result = ratios(run_script, full, idle, half)
    assert result.returncode != 0
    assert "names no bench run, mode and corner" in result.stdout


def test_different_netlists_fail(tmp_path, run_script):
    full = write_report(tmp_path, "workload", 10.0, 3.0)
    idle = write_report(tmp_path, "idle", 3.7, 3.0, netlist="b2")
    half = write_report(tmp_path, "half_rate", 7.0, 3.0)
    result = ratios(run_script, full, idle, half)
    assert result.returncode != 0
    assert "the runs read different versions of build/flow/6_final.odb" in result.stdout


def test_missing_report_fails(tmp_path, run_script):
    full = write_report(tmp_path, "workload", 10.0, 3.0)
    half = write_report(tmp_path, "half_rate", 7.0, 3.0)
    result = ratios(run_script, full, tmp_path / "absent.json", half)
    assert result.returncode != 0
    assert "power_ratios: FAIL, " in result.stdout
