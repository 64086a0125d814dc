#!/usr/bin/env python3
# Four-state simulation after reset

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import threading

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONTROL_OUTPUTS = ("s_win_tready", "m_tile_tvalid", "m_tile_tlast", "m_tile_tuser", "apb_pready", "apb_pslverr",
                   "apb_irq", "scan_out")
QUALIFIED_OUTPUTS = ("m_tile_tdata", "apb_prdata")
OUTPUT_LINE = re.compile(r"^four_state: output (\w+) samples (\d+) unknown (\d+)$")
TILE_LINE = re.compile(r"^four_state: tile beats (\d+) of (\d+)$")
WINDOW_LINE = re.compile(r"^four_state: (\d+) of (\d+) window beats taken")
TIME_LIMIT_SECONDS = 600
COMPILE_ERROR = re.compile(r"^(?P<place>[^:\s]+:\d+):\s*(?P<message>.*)$")


def read_design(path):
    with open(path) as handle:
        design = json.load(handle)
    base = os.path.dirname(os.path.abspath(path))
    files = [os.path.join(base, name) for name in design["files"]]
    includes = [os.path.join(base, name) for name in design.get("inc") or []]
    defines = design.get("defines") or []
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    return design["top"], files, includes, defines


def compile_bench(arguments, files, includes, defines, image):
    models = sorted(glob.glob(os.path.join(arguments.models, "*.sv")))
    command = [arguments.iverilog, "-g2012", "-o", image, "-s", "four_state_tb"]
    command += [f"-I{include}" for include in includes]
    command += [f"-D{define}" for define in defines]
    command += files + models + [arguments.bench]
    print(f"four_state: compiling {len(files)} design files, {len(models)} models and {arguments.bench}")
    result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT_SECONDS)
    lines = (result.stdout + result.stderr).splitlines()

    # List each distinct message once
    seen = set()
    for line in lines:
        text = line.strip()
        if text and text not in seen:
            seen.add(text)
            print(f"four_state: iverilog: {text}")
    if result.returncode != 0:
        failing = sorted({match.group("place") for line in lines
                          if (match := COMPILE_ERROR.match(line.strip())) and "sorry" not in match.group("message")})
        print(f"four_state: FAIL, compilation failed (iverilog exit {result.returncode})"
              + (f" at {', '.join(failing)}" if failing else ""))
        return False
    if not os.path.exists(image):
        print("four_state: FAIL, iverilog wrote no simulation image")
        return False
    return True


def run_bench(arguments, image):
    # Stream the simulation so that its progress shows
    command = [arguments.vvp, "-n", image]
    print("four_state: simulating")
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(TIME_LIMIT_SECONDS, process.kill)
    timer.start()
    lines = []
    for line in process.stdout:
        line = line.rstrip()
        lines.append(line)
        print(f"four_state: vvp: {line}" if not line.startswith("four_state:") else line)
    process.wait()
    timer.cancel()
    return process.returncode, lines


def judge(returncode, lines):
    failures = []
    if returncode != 0:
        failures.append(f"vvp exited with {returncode}")
    errors = [line for line in lines if line.startswith(("ERROR", "FATAL"))]
    if errors:
        failures.append(f"{len(errors)} error or assertion messages, the first: {errors[0]}")
    if "four_state: done" not in lines:
        failures.append("the bench did not reach its end")

    # Check every output
    reported = {}
    for line in lines:
        match = OUTPUT_LINE.match(line)
        if match:
            reported[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    print(f"four_state: {'output':<15} {'samples':>8} {'unknown':>8}")
    for name in CONTROL_OUTPUTS + QUALIFIED_OUTPUTS:
        if name not in reported:
            failures.append(f"{name} was not reported")
            continue
        samples, unknown = reported[name]
        print(f"four_state: {name:<15} {samples:>8} {unknown:>8}")
        if samples == 0:
            failures.append(f"{name} was never sampled")
        if unknown:
            failures.append(f"{name} was unknown (X or Z) in {unknown} of {samples} samples after reset")

    # Require the window and the tile, so that the tile data was checked
    for pattern, what in ((WINDOW_LINE, "window beats taken"), (TILE_LINE, "tile beats received")):
        counts = [match for line in lines if (match := pattern.match(line))]
        if not counts:
            failures.append(f"the count of {what} was not reported")
        elif counts[0].group(1) != counts[0].group(2):
            failures.append(f"only {counts[0].group(1)} of {counts[0].group(2)} {what}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Icarus four-state simulation: no control output unknown after reset")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--bench", default=os.path.join(ROOT, "tb", "four_state_tb.sv"))
    parser.add_argument("--models", default=os.path.join(ROOT, "tb", "models"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "four_state"))
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--vvp", default="vvp")
    arguments = parser.parse_args()

    # Read the file list
    print(f"four_state: reading {arguments.design}")
    try:
        top, files, includes, defines = read_design(arguments.design)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"four_state: FAIL, cannot read {arguments.design}: {error}")
        return 1
    missing = [name for name in files + [arguments.bench] if not os.path.isfile(name)]
    if not os.path.isdir(arguments.models):
        missing.append(arguments.models)
    if missing:
        print(f"four_state: FAIL, missing {', '.join(missing)}")
        return 1
    if top != "dianthus":
        print(f"four_state: FAIL, the bench instantiates dianthus, but the top is {top}")
        return 1

    # Compile and simulate
    os.makedirs(arguments.work, exist_ok=True)
    image = os.path.join(arguments.work, "four_state.vvp")
    if os.path.exists(image):
        os.remove(image)
    try:
        if not compile_bench(arguments, files, includes, defines, image):
            return 1
        returncode, lines = run_bench(arguments, image)
    except (OSError, subprocess.SubprocessError) as error:
        print(f"four_state: FAIL, {error}")
        return 1

    # Judge
    failures = judge(returncode, lines)
    for failure in failures:
        print(f"four_state: FAIL, {failure}")
    if failures:
        return 1
    print("four_state: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
