#!/usr/bin/env python3
# Macro power at idle

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

# The power check's item "total" names the bench run, mode and corner it measured
TOTAL_TEXT = re.compile(r"mW on the run (?P<run>.+), mode (?P<mode>\S+), corner (?P<corner>\S+)$")

# Macro wrappers and their masters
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
MASTERS = ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64")
REGISTER_FILES = ("fakeregfile_128x64",)

# Half a milliwatt is under a fifth of the 2.69 mW that one free-running macro clock pin takes at 1 GHz
TOLERANCE_MW = 0.5

# The report's macro figure and the instance table may differ by rounding only
SUM_MARGIN_MW = 0.01

LEAKAGE_UNITS_MW = {"pW": 1e-9, "nW": 1e-6, "uW": 1e-3, "mW": 1.0, "W": 1e3}
INSTANCE_COLUMNS = ("instance", "cell", "total_w")


class ReportError(Exception):
    pass


def figure(power, name, path):
    entry = power.get("figures", {}).get(name)
    if isinstance(entry, dict):
        entry = entry.get("value")
    if isinstance(entry, bool) or not isinstance(entry, (int, float)) or not math.isfinite(entry):
        raise ReportError(f"{path}: the power check has no figure {name}")
    return float(entry)


def read_report(path, wanted_run):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: not JSON ({error})")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise ReportError(f"{path}: not a sign-off report")

    # Require a power check that ran and passed
    power = report["checks"].get("power")
    if not isinstance(power, dict):
        raise ReportError(f"{path}: the report holds no power check")
    if power.get("status") != "pass":
        raise ReportError(f"{path}: the power check did not pass (status {power.get('status')})")

    # Require the idle run
    totals = [item for item in power.get("items", []) if isinstance(item, dict) and item.get("name") == "total"]
    match = TOTAL_TEXT.search(str(totals[0].get("text", ""))) if totals else None
    if not match:
        raise ReportError(f"{path}: the power check names no bench run, mode and corner in its item total")
    if match["run"] != wanted_run:
        raise ReportError(f"{path}: the power check measured the run {match['run']}, not {wanted_run}")

    total = figure(power, "power_mw", path)
    macro = figure(power, "macro_power_mw", path)
    if total <= 0 or macro < 0 or macro > total:
        raise ReportError(f"{path}: power_mw {total:g} and macro_power_mw {macro:g} are not consistent")
    return {"run": match["run"], "mode": match["mode"], "corner": match["corner"], "total": total, "macro": macro}


def read_leakage(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    # Find the unit, the one cell and its leakage
    unit = re.search(r'\bleakage_power_unit\s*:\s*"?\s*([0-9.]+)\s*(pW|nW|uW|mW|W)\s*"?\s*;', text)
    cells = re.findall(r'\bcell\s*\(\s*"?([\w.]+)"?\s*\)', text)
    values = re.findall(r"\bcell_leakage_power\s*:\s*([-+0-9.eE]+)\s*;", text)
    if not unit:
        raise ReportError(f"{path}: no leakage_power_unit that can be read")
    if len(cells) != 1 or len(values) != 1:
        raise ReportError(f"{path}: {len(cells)} cells and {len(values)} cell_leakage_power values, not one of each")
    try:
        leakage = float(values[0]) * float(unit[1]) * LEAKAGE_UNITS_MW[unit[2]]
    except ValueError:
        raise ReportError(f"{path}: cell_leakage_power {values[0]} is not a number")
    if not math.isfinite(leakage) or leakage < 0:
        raise ReportError(f"{path}: cell_leakage_power {values[0]} is not a leakage")
    print(f"macro_power: {path}: {cells[0]} cell_leakage_power {values[0]} x {unit[1]}{unit[2]} = {leakage:.4f} mW")
    return cells[0], leakage


def read_instances(path):
    try:
        handle = open(path)
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")

    # Keep the macro rows, named by their wrapper
    found = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in INSTANCE_COLUMNS if name not in header]
        if missing:
            raise ReportError(f"{path}: the instance table has no column {', '.join(missing)}")
        column = {name: header.index(name) for name in INSTANCE_COLUMNS}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < len(header):
                raise ReportError(f"{path}: line {number} has {len(fields)} fields, not {len(header)}")
            if fields[column["cell"]] not in MASTERS:
                continue
            name = fields[column["instance"]].replace("\\", "")
            try:
                total = 1e3 * float(fields[column["total_w"]])
            except ValueError:
                raise ReportError(f"{path}: line {number} has a power that is not a number")
            if not math.isfinite(total):
                raise ReportError(f"{path}: line {number} has a power that is not finite")
            wrapper = re.split(r"[./]", name)[0]
            found.setdefault(wrapper, []).append({"name": name, "master": fields[column["cell"]], "total": total})

    # Require each macro of the design once, under its master
    unknown = sorted(set(found) - set(MACROS))
    if unknown:
        raise ReportError(f"{path}: macros outside the design's list of macros: {', '.join(unknown)}")
    for wrapper, master in MACROS.items():
        rows = found.get(wrapper, [])
        if len(rows) != 1:
            raise ReportError(f"{path}: {len(rows)} macros under {wrapper}, not one")
        if rows[0]["master"] != master:
            raise ReportError(f"{path}: {rows[0]['name']} is a {rows[0]['master']}, not a {master}")
    return {wrapper: rows[0] for wrapper, rows in found.items()}


def kit_liberty():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    if not platform:
        raise ReportError("neither PLATFORM_DIR nor FLOW_HOME is set, so name the macros' Liberty with --liberty")
    return [os.path.join(platform, "lib", "NLDM", f"{master}.lib") for master in MASTERS]


def main():
    parser = argparse.ArgumentParser(
        description="Macro power of the idle run against the specification's per-macro figures, the macros' "
                    f"Liberty leakage and a tolerance (default {TOLERANCE_MW:g} mW in all, split equally "
                    "between the macros), so that a macro clock gate that never closes fails")
    parser.add_argument("report", help="report.json of the sign-off power check on the idle run")
    parser.add_argument("--instances", help="instance table of that run "
                        "(default: power/instances.tsv beside the report)")
    parser.add_argument("--liberty", action="append", help="Liberty of one macro master, once for each of the three "
                        "(default: the kit's, from $PLATFORM_DIR or $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--run", default="test=idle", help="bench run that the report must have measured "
                        "(default test=idle)")
    parser.add_argument("--sram-mw", type=float, default=1.5,
                        help="the specification's figure in mW for each 256x128 and 64x256 SRAM (default 1.5)")
    parser.add_argument("--regfile-mw", type=float, default=1.0,
                        help="the specification's figure in mW for each 128x64 register file (default 1.0)")
    parser.add_argument("--tolerance-mw", type=float, default=TOLERANCE_MW,
                        help="allowance in mW over the figures and the leakage, for the nine macros together "
                        f"(default {TOLERANCE_MW:g}, under a fifth of one macro clock pin running free)")
    arguments = parser.parse_args()
    instances_path = arguments.instances or os.path.join(os.path.dirname(arguments.report), "power", "instances.tsv")

    # Read the report, the Liberty and the instance table
    try:
        report = read_report(arguments.report, arguments.run)
        print(f"macro_power: {arguments.report}: run {report['run']}, mode {report['mode']}, corner {report['corner']}")
        print(f"macro_power: total {report['total']:.4f} mW, macros {report['macro']:.4f} mW, "
              f"standard cells {report['total'] - report['macro']:.4f} mW")
        leakage = {}
        for path in arguments.liberty or kit_liberty():
            cell, value = read_leakage(path)
            if cell not in MASTERS or cell in leakage:
                raise ReportError(f"{path}: the cell {cell} is not one of {', '.join(MASTERS)} or is given twice")
            leakage[cell] = value
        missing = [master for master in MASTERS if master not in leakage]
        if missing:
            raise ReportError(f"no Liberty names {', '.join(missing)}")
        instances = read_instances(instances_path)
        print(f"macro_power: {instances_path}: {len(instances)} macros")
    except ReportError as error:
        print(f"macro_power: FAIL, {error}")
        return 1

    # Set each macro's limit
    # The instance table gives Liberty's power only, and the report's macro figure adds the per-macro figure to it.
    share = arguments.tolerance_mw / len(MACROS)
    rows = []
    for wrapper, master in MACROS.items():
        added = arguments.regfile_mw if master in REGISTER_FILES else arguments.sram_mw
        liberty = instances[wrapper]["total"]
        limit = added + leakage[master] + share
        rows.append((wrapper, master, liberty, added, liberty + added, limit))

    # Print the table by instance and by master
    print(f"macro_power: {'instance':<16} {'master':<19} {'Liberty':>8} {'figure':>7} {'counted':>8} "
          f"{'limit':>7}  (mW, limit = figure + leakage + {share:.4f})")
    failed_macros = []
    for wrapper, master, liberty, added, counted, limit in rows:
        verdict = "ok" if counted <= limit else "over"
        if counted > limit:
            failed_macros.append(wrapper)
        print(f"macro_power: {wrapper:<16} {master:<19} {liberty:8.4f} {added:7.4f} {counted:8.4f} {limit:7.4f}  "
              f"{verdict}")
    for master in MASTERS:
        group = [row for row in rows if row[1] == master]
        print(f"macro_power: {str(len(group)) + ' macros':<16} {master:<19} {sum(row[2] for row in group):8.4f} "
              f"{sum(row[3] for row in group):7.4f} {sum(row[4] for row in group):8.4f} "
              f"{sum(row[5] for row in group):7.4f}  (leakage {leakage[master]:.4f} each)")
    figures = sum(row[3] for row in rows)
    leakages = sum(leakage[row[1]] for row in rows)
    counted = sum(row[4] for row in rows)
    limit = figures + leakages + arguments.tolerance_mw
    print(f"macro_power: {'all ' + str(len(rows)):<16} {'':<19} {sum(row[2] for row in rows):8.4f} {figures:7.4f} "
          f"{counted:8.4f} {limit:7.4f}")

    # Check that the table accounts for the report's macro figure
    print(f"macro_power: report macro_power_mw {report['macro']:.4f} mW, instance table with the figures "
          f"{counted:.4f} mW")
    if abs(report["macro"] - counted) > SUM_MARGIN_MW:
        print(f"macro_power: FAIL, macro_power_mw {report['macro']:.4f} mW is not the instances' Liberty power plus "
              f"the figures ({counted:.4f} mW), so the report counts the macros some other way")
        return 1

    # Judge
    print(f"macro_power: macros {report['macro']:.4f} mW, at most {limit:.4f} mW (figures {figures:.4f}, "
          f"leakage {leakages:.4f}, tolerance {arguments.tolerance_mw:.4f})")
    failed = False
    if failed_macros:
        print(f"macro_power: {len(failed_macros)} of {len(rows)} macros above their limit: "
              f"{', '.join(failed_macros)}")
        failed = True
    if report["macro"] > limit:
        print(f"macro_power: macros {report['macro']:.4f} mW are {report['macro'] - limit:.4f} mW above the limit")
        failed = True
    if failed:
        print(f"macro_power: FAIL, macros {report['macro']:.2f} mW of {report['total']:.2f} mW on {report['run']}, "
              f"at most {limit:.2f} mW")
        return 1
    print(f"macro_power: PASS, macros {report['macro']:.2f} mW of {report['total']:.2f} mW on {report['run']}, "
          f"at most {limit:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
