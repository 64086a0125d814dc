#!/usr/bin/env python3
# Idle and half-rate power ratios

import argparse
import json
import re
import sys

# The power check's item "total" names the bench run, mode and corner it measured
TOTAL_TEXT = re.compile(r"mW on the run (?P<run>.+), mode (?P<mode>\S+), corner (?P<corner>\S+)$")
PARTS = ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")


class ReportError(Exception):
    pass


def figure(power, name, path, required=True):
    entry = power.get("figures", {}).get(name)
    if isinstance(entry, dict):
        entry = entry.get("value")
    if isinstance(entry, bool) or not isinstance(entry, (int, float)):
        if required:
            raise ReportError(f"{path}: the power check has no figure {name}")
        return None
    return float(entry)


def read_run(label, path):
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

    # Find the bench run, mode and corner behind the figures
    totals = [item for item in power.get("items", []) if isinstance(item, dict) and item.get("name") == "total"]
    match = TOTAL_TEXT.search(str(totals[0].get("text", ""))) if totals else None
    if not match:
        raise ReportError(f"{path}: the power check names no bench run, mode and corner in its item total")

    total = figure(power, "power_mw", path)
    macro = figure(power, "macro_power_mw", path)
    if total <= 0 or macro < 0 or macro > total:
        raise ReportError(f"{path}: power_mw {total:g} and macro_power_mw {macro:g} are not consistent")

    # Show what was measured
    print(f"power_ratios: {label} from {path}: run {match['run']}, mode {match['mode']}, corner {match['corner']}")
    for item in power.get("items", []):
        if isinstance(item, dict) and item.get("text"):
            print(f"power_ratios: {label}   {item.get('name', '')}: {item['text']}")
    for note in power.get("notes", []):
        print(f"power_ratios: {label}   note: {note}")
    parts = [(part, figure(power, f"{part}_power_mw", path, required=False)) for part in PARTS]
    shown = ", ".join(f"{part} {value:.4f}" for part, value in parts if value is not None)
    length = figure(power, "workload_ns", path, required=False)
    print(f"power_ratios: {label}   parts in mW: {shown}" + (f", over {length:.0f} ns" if length is not None else ""))
    print(f"power_ratios: {label} total {total:.4f} mW, macros {macro:.4f} mW, standard cells {total - macro:.4f} mW")
    return {"run": match["run"], "mode": match["mode"], "corner": match["corner"], "cells": total - macro,
            "inputs": report.get("inputs", {})}


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power at idle and half rate against full load")
    parser.add_argument("--full", required=True, help="report.json of the full-load run")
    parser.add_argument("--idle", required=True, help="report.json of the idle run")
    parser.add_argument("--half", required=True, help="report.json of the half-rate run")
    parser.add_argument("--idle-max-percent", type=float, default=15.0)
    parser.add_argument("--half-max-percent", type=float, default=60.0)
    arguments = parser.parse_args()

    # Read the three runs
    try:
        full = read_run("full", arguments.full)
        idle = read_run("idle", arguments.idle)
        half = read_run("half", arguments.half)
    except ReportError as error:
        print(f"power_ratios: FAIL, {error}")
        return 1
    runs = (full, idle, half)
    if len({arguments.full, arguments.idle, arguments.half}) < 3:
        print("power_ratios: FAIL, the three runs must come from three reports")
        return 1

    # Require three workloads on one design, mode and corner
    if len({run["run"] for run in runs}) < 3:
        print(f"power_ratios: FAIL, the reports measured the bench runs {full['run']}, {idle['run']} and {half['run']}, "
              "which are not three different ones")
        return 1
    for key in ("mode", "corner"):
        if len({run[key] for run in runs}) > 1:
            print(f"power_ratios: FAIL, the reports differ in {key}: {full[key]}, {idle[key]} and {half[key]}")
            return 1
    common = set(full["inputs"]) & set(idle["inputs"]) & set(half["inputs"])
    changed = sorted(name for name in common if len({run["inputs"][name] for run in runs}) > 1)
    print(f"power_ratios: {len(common)} input files common to the three runs, {len(changed)} differ")
    if not common:
        print("power_ratios: FAIL, the reports list no common input file, so one design is not shown")
        return 1
    if changed:
        print(f"power_ratios: FAIL, the runs read different versions of {', '.join(changed)}")
        return 1
    if full["cells"] <= 0:
        print("power_ratios: FAIL, standard-cell power at full load is not above zero")
        return 1

    # Ratios
    idle_ratio = 100.0 * idle["cells"] / full["cells"]
    half_ratio = 100.0 * half["cells"] / full["cells"]
    print(f"power_ratios: idle/full {idle_ratio:.2f}% ({idle['run']} over {full['run']}), "
          f"at most {arguments.idle_max_percent:g}%")
    print(f"power_ratios: half/full {half_ratio:.2f}% ({half['run']} over {full['run']}), "
          f"at most {arguments.half_max_percent:g}%")

    # Judge
    failed = False
    if idle_ratio > arguments.idle_max_percent:
        print(f"power_ratios: FAIL, idle ratio {idle_ratio:.2f}% is above {arguments.idle_max_percent:g}%")
        failed = True
    if half_ratio > arguments.half_max_percent:
        print(f"power_ratios: FAIL, half-rate ratio {half_ratio:.2f}% is above {arguments.half_max_percent:g}%")
        failed = True
    if failed:
        return 1
    print("power_ratios: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
