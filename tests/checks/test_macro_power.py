# Macro power script tests

import json
import os

MACROS = {
    "u_window_store0": "fakeram_256x128",
    "u_window_store1": "fakeram_256x128",
    "u_ref_raw": "fakeram_256x128",
    "u_luma_store": "fakeram7_64x256",
    "u_ref_luma": "fakeram7_64x256",
    "u_acc_bank0": "fakeregfile_128x64",
    "u_acc_bank1": "fakeregfile_128x64",
    "u_acc_bank2": "fakeregfile_128x64",
    "u_acc_bank3": "fakeregfile_128x64",
}
FIGURES_MW = {"fakeram_256x128": 1.5, "fakeram7_64x256": 1.5, "fakeregfile_128x64": 1.0}
LEAKAGE_MW = 0.1289

# Liberty power of each macro with its clock running free, as release 1.0.1's idle run gives it
FREE_RUNNING_MW = {"fakeram_256x128": 2.8194, "fakeram7_64x256": 2.8194, "fakeregfile_128x64": 5.5100}

LIBERTY = """library({cell}) {{
    voltage_unit : "1V";
    leakage_power_unit : "{unit}";
    default_cell_leakage_power : 0;
}}
cell({cell}) {{
    area : 100.0;
    /* cell({cell}_comment) */
    cell_leakage_power : {value};
}}
"""


def write_liberty(folder, unit="1uW", value=128.9, with_leakage=True):
    # Write one small Liberty for each macro master
    paths = []
    for cell in sorted(set(MACROS.values())):
        text = LIBERTY.format(cell=cell, unit=unit, value=value)
        if not with_leakage:
            text = text.replace(f"    cell_leakage_power : {value};\n", "")
        path = folder / f"{cell}.lib"
        path.write_text(text)
        paths.append(path)
    return paths


def write_run(folder, liberty_mw, cells_mw=2.78, run="test=idle", status="pass", drop=(), macro_mw=None,
              with_macro=True, with_power=True):
    # Lay the run out as sign-off writes it: report.json and power/instances.tsv
    liberty_mw = {wrapper: liberty_mw.get(wrapper, liberty_mw.get(master)) for wrapper, master in MACROS.items()}
    if macro_mw is None:
        macro_mw = sum(liberty_mw[wrapper] + FIGURES_MW[master] for wrapper, master in MACROS.items())
    total = macro_mw + cells_mw
    figures = {"power_mw": total, "leakage_power_mw": 1.39, "clock_power_mw": 2.17, "workload_ns": 1999.1}
    if with_macro:
        figures["macro_power_mw"] = macro_mw
    items = [
        {"name": "annotated", "status": "pass", "text": "100 % (at least 95), of 234554 pins"},
        {"name": "total", "status": "pass", "text": f"{total:.4g} mW on the run {run}, mode func, corner TT"},
        {"name": "period/clk", "status": "pass", "text": f"the workload {run} runs clk at 1 ns, and the mode func signs it off at 1 ns"},
    ]
    power = {
        "status": status,
        "seconds": 523.8,
        "items": items,
        "figures": {name: {"value": value, "recorded": name == "power_mw", "scale": None}
                    for name, value in figures.items()},
        "notes": ["activity comes from a run without cell delays, so glitch power is left out"],
    }
    report = {
        "version": "1.6d",
        "name": "dianthus",
        "top": "dianthus",
        "verdict": "PARTIAL",
        "release": False,
        "not_run": ["lock", "design", "bench"],
        "figures": figures,
        "checks": {"power": power} if with_power else {},
        "inputs": {"build/flow/6_final.odb": "a1"},
    }
    run_folder = folder / "power_idle"
    (run_folder / "power").mkdir(parents=True)
    (run_folder / "report.json").write_text(json.dumps(report))

    # Write a few standard cells and every macro not dropped, in watts
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w",
             "place2100\tBUFx3_ASAP7_75t_L\t0.0\t0.0\t1.97e-9\t1.97e-9",
             "u_acc_bank0.u_macro_363\tTIEHIx1_ASAP7_75t_L\t0.0\t0.0\t1.15e-12\t1.15e-12"]
    for wrapper, master in MACROS.items():
        if wrapper in drop:
            continue
        watts = liberty_mw[wrapper] / 1e3
        lines.append(f"{wrapper}.u_macro\t{master}\t{watts - LEAKAGE_MW / 1e3}\t0.0\t{LEAKAGE_MW / 1e3}\t{watts}")
    (run_folder / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
    return run_folder / "report.json"


def check(run_script, report, liberty):
    options = [word for path in liberty for word in ("--liberty", path)]
    return run_script("macro_power.py", *options, report)


def last_line(result):
    return result.stdout.strip().splitlines()[-1]


def test_free_running_macros_fail(tmp_path, run_script):
    report = write_run(tmp_path, FREE_RUNNING_MW, cells_mw=2.77)
    result = check(run_script, report, write_liberty(tmp_path))
    assert result.returncode == 1
    assert "macro_power: total 50.4070 mW, macros 47.6370 mW" in result.stdout
    assert "9 of 9 macros above their limit" in result.stdout
    assert "macros 47.6370 mW, at most 13.1601 mW (figures 11.5000, leakage 1.1601, tolerance 0.5000)" in result.stdout
    assert last_line(result).startswith("macro_power: FAIL, macros 47.64 mW of 50.41 mW on test=idle")


def test_gated_macros_pass(tmp_path, run_script):
    report = write_run(tmp_path, {master: 0.5 / 9 for master in FIGURES_MW})
    result = check(run_script, report, write_liberty(tmp_path))
    assert result.returncode == 0
    assert "macro_power: report macro_power_mw 12.0000 mW" in result.stdout
    assert "u_acc_bank3      fakeregfile_128x64" in result.stdout
    assert last_line(result) == "macro_power: PASS, macros 12.00 mW of 14.78 mW on test=idle, at most 13.16 mW"


def test_leakage_and_tolerance_pass(tmp_path, run_script):
    report = write_run(tmp_path, {master: LEAKAGE_MW + 0.05 for master in FIGURES_MW})
    result = check(run_script, report, write_liberty(tmp_path))
    assert result.returncode == 0
    assert last_line(result).startswith("macro_power: PASS, macros 13.11 mW")


def test_above_tolerance_fails(tmp_path, run_script):
    report = write_run(tmp_path, {master: LEAKAGE_MW + 0.06 for master in FIGURES_MW})
    result = check(run_script, report, write_liberty(tmp_path))
    assert result.returncode == 1
    assert "are 0.0400 mW above the limit" in result.stdout
    assert last_line(result).startswith("macro_power: FAIL, macros 13.20 mW")


def test_one_open_gate_fails(tmp_path, run_script):
    liberty_mw = {master: LEAKAGE_MW for master in FIGURES_MW}
    liberty_mw["u_acc_bank2"] = FREE_RUNNING_MW["fakeregfile_128x64"]
    report = write_run(tmp_path, liberty_mw)
    result = check(run_script, report, write_liberty(tmp_path))
    assert result.returncode == 1
    assert "1 of 9 macros above their limit: u_acc_bank2" in result.stdout
    assert last_line(result).startswith("macro_power: FAIL")


def test_missing_macro_figure_fails(tmp_path, run_script):
    report = write_run(tmp_path, FREE_RUNNING_MW, with_macro=False)
    result = check(run_script, report, write_liberty(tmp_path))
    assert result.returncode == 1
    assert last_line(result).endswith("the power check has no figure macro_power_mw")


def test_missing_power_check_fails(tmp_path, run_script):
    report = write_run(tmp_path, FREE_RUNNING_MW, with_power=False)
    result = check(run_script, report, write_liberty(tmp_path))
    assert result.returncode == 1
    assert last_line(result).endswith("the report holds no power check")


def test_failed_power_check_fails(tmp_path, run_script):
    report = write_run(tmp_path, {master: LEAKAGE_MW for master in FIGURES_MW}, status="fail")
    result = check(run_script, report, write_liberty(tmp_path))
    assert result.returncode == 1
    assert last_line(result).endswith("the power check did not pass (status fail)")


def test_other_run_fails(tmp_path, run_script):
    report = write_run(tmp_path, {master: LEAKAGE_MW for master in FIGURES_MW}, run="test=workload")
    result = check(run_script, report, write_liberty(tmp_path))
    assert result.returncode == 1
    assert last_line(result).endswith("the power check measured the run test=workload, not test=idle")


def test_missing_report_fails(tmp_path, run_script):
    result = check(run_script, tmp_path / "absent" / "report.json", write_liberty(tmp_path))
    assert result.returncode == 1
    assert last_line(result).startswith("macro_power: FAIL, ")


def test_missing_instance_table_fails(tmp_path, run_script):
    report = write_run(tmp_path, {master: LEAKAGE_MW for master in FIGURES_MW})
    os.remove(report.parent / "power" / "instances.tsv")
    result = check(run_script, report, write_liberty(tmp_path))
    assert result.returncode == 1
    assert last_line(result).startswith("macro_power: FAIL, ")
    assert "instances.tsv" in last_line(result)


def test_missing_macro_instance_fails(tmp_path, run_script):
    report = write_run(tmp_path, {master: LEAKAGE_MW for master in FIGURES_MW}, drop=("u_ref_luma",))
    result = check(run_script, report, write_liberty(tmp_path))
    assert result.returncode == 1
    assert last_line(result).endswith("0 macros under u_ref_luma, not one")


def test_unparsed_instance_power_fails(tmp_path, run_script):
    report = write_run(tmp_path, {master: LEAKAGE_MW for master in FIGURES_MW})
    table = report.parent / "power" / "instances.tsv"
    text = table.read_text().splitlines()
    text[-1] = "\t".join(text[-1].split("\t")[:-1] + ["n/a"])
    table.write_text("\n".join(text) + "\n")
    result = check(run_script, report, write_liberty(tmp_path))
    assert result.returncode == 1
    assert last_line(result).endswith("has a power that is not a number")


def test_table_apart_from_report_fails(tmp_path, run_script):
    report = write_run(tmp_path, {master: LEAKAGE_MW for master in FIGURES_MW}, macro_mw=12.5)
    result = check(run_script, report, write_liberty(tmp_path))
    assert result.returncode == 1
    assert "so the report counts the macros some other way" in last_line(result)


def test_leakage_in_nanowatts_pass(tmp_path, run_script):
    report = write_run(tmp_path, {master: LEAKAGE_MW for master in FIGURES_MW})
    result = check(run_script, report, write_liberty(tmp_path, unit="1nW", value=128900))
    assert result.returncode == 0
    assert "cell_leakage_power 128900 x 1nW = 0.1289 mW" in result.stdout
    assert last_line(result).startswith("macro_power: PASS")


def test_liberty_without_leakage_fails(tmp_path, run_script):
    report = write_run(tmp_path, {master: LEAKAGE_MW for master in FIGURES_MW})
    result = check(run_script, report, write_liberty(tmp_path, with_leakage=False))
    assert result.returncode == 1
    assert last_line(result).endswith("1 cells and 0 cell_leakage_power values, not one of each")


def test_missing_liberty_fails(tmp_path, run_script):
    report = write_run(tmp_path, {master: LEAKAGE_MW for master in FIGURES_MW})
    result = check(run_script, report, write_liberty(tmp_path)[:2])
    assert result.returncode == 1
    assert last_line(result).startswith("macro_power: FAIL, no Liberty names ")


def test_kit_liberty_leakage(tmp_path, run_script):
    report = write_run(tmp_path, {master: LEAKAGE_MW for master in FIGURES_MW})
    result = run_script("macro_power.py", report)
    assert result.returncode == 0
    for master in FIGURES_MW:
        assert f"{master} cell_leakage_power 128.900 x 1uW = 0.1289 mW" in result.stdout
    assert last_line(result).startswith("macro_power: PASS, macros 12.66 mW")
