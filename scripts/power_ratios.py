#!/usr/bin/env python3
# Idle and half-rate power ratios

import argparse
import json
import sys

FIGURES = ("power_mw", "macro_power_mw")


class ReportError(Exception):
    pass


def figure(report, check, name, path):
    # Take the power check's own figure, else the run's summary figure
    entry = report.get("checks", {}).get(check, {}).get("figures", {}).get(name)
    if isinstance(entry, dict):
        entry = entry.get("value")
    if entry is None:
        entry = report.get("figures", {}).get(name)
    if isinstance(entry, bool) or not isinstance(entry, (int, float)):
        raise ReportError(f"{path}: figure {name} is missing")
    return float(entry)


def read_run(label, path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: not JSON ({error})")
    if not isinstance(report, dict):
        raise ReportError(f"{path}: not a sign-off report")

    # Require a power check that ran and passed
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise ReportError(f"{path}: the report holds no power check")
    if power.get("status") != "pass":
        raise ReportError(f"{path}: the power check did not pass (status {power.get('status')})")

    total = figure(report, "power", "power_mw", path)
    macro = figure(report, "power", "macro_power_mw", path)
    if total <= 0 or macro < 0 or macro > total:
        raise ReportError(f"{path}: power_mw {total:g} and macro_power_mw {macro:g} are not consistent")
    print(f"power_ratios: {label} run {report.get('name', '?')} from {path}")
    for item in power.get("items", []):
        if isinstance(item, dict) and item.get("text"):
            print(f"power_ratios: {label}   {item.get('name', '')}: {item['text']}")
    print(f"power_ratios: {label} total {total:.4f} mW, macros {macro:.4f} mW, standard cells {total - macro:.4f} mW")
    return report.get("name", "?"), total - macro, report.get("inputs", {})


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
        full_name, full, full_inputs = read_run("full", arguments.full)
        idle_name, idle, idle_inputs = read_run("idle", arguments.idle)
        half_name, half, half_inputs = read_run("half", arguments.half)
    except ReportError as error:
        print(f"power_ratios: FAIL, {error}")
        return 1
    if len({arguments.full, arguments.idle, arguments.half}) < 3:
        print("power_ratios: FAIL, the three runs must come from three reports")
        return 1

    # Require one design under all three runs
    common = set(full_inputs) & set(idle_inputs) & set(half_inputs)
    changed = sorted(name for name in common if len({full_inputs[name], idle_inputs[name], half_inputs[name]}) > 1)
    print(f"power_ratios: {len(common)} input files common to the three runs, {len(changed)} differ")
    if changed:
        print(f"power_ratios: FAIL, the runs read different versions of {', '.join(changed)}")
        return 1
    if full <= 0:
        print("power_ratios: FAIL, standard-cell power at full load is not above zero")
        return 1

    # Ratios
    idle_ratio = 100.0 * idle / full
    half_ratio = 100.0 * half / full
    print(f"power_ratios: idle/full {idle_ratio:.2f}% ({idle_name} over {full_name}), "
          f"at most {arguments.idle_max_percent:g}%")
    print(f"power_ratios: half/full {half_ratio:.2f}% ({half_name} over {full_name}), "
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
