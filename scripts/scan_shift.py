#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_reader import NetlistError, read_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
SHIFT_INPUTS = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "presetn": 1}
PERIOD_NS = 10
CLOCK_TO_OUTPUT_NS = 0.05
PATTERN_MARGIN = 16
PROGRESS_CYCLES = 500
TIME_LIMIT_SECONDS = 3600
CHAIN_LINE = re.compile(r"^chain (\d+) clock (\S+) length (\d+) inversion ([01])$")
FLOP_LINE = re.compile(r"^\s+(\d+) ([01]) (\S+)$")
MODULE_TEXT = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.MULTILINE | re.DOTALL)
PRIMITIVE_TEXT = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive\b", re.MULTILINE | re.DOTALL)
FLOP_OUTPUT = re.compile(r"\bbuf\s*\((QN?)\s*,")
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")


class ShiftError(Exception):
    pass


def read_chains(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ShiftError(f"cannot read {path}: {error.strerror}")
    chains = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        if match := CHAIN_LINE.match(line):
            index, clock, length, inversion = match.groups()
            chains.append({"index": int(index), "clock": clock, "length": int(length),
                           "inversion": int(inversion), "flops": []})
        elif (match := FLOP_LINE.match(line)) and chains:
            chains[-1]["flops"].append(match.group(3))
        else:
            raise ShiftError(f"{path}:{number}: cannot parse '{line}'")
    if not chains:
        raise ShiftError(f"{path}: no chain found")
    indices = [chain["index"] for chain in chains]
    if len(set(indices)) != len(indices):
        raise ShiftError(f"{path}: a chain index is listed twice")
    for chain in chains:
        if len(chain["flops"]) != chain["length"] or chain["length"] == 0:
            raise ShiftError(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flip-flops "
                             f"for a length of {chain['length']}")
    return chains


def kit_directory(arguments):
    if arguments.kit:
        return arguments.kit
    platform = os.environ.get("PLATFORM_DIR") or (os.environ.get("FLOW_HOME", "") + "/platforms/asap7")
    return os.path.join(platform, "verilog", "stdcell")


def cell_library(masters, kit, models, path):
    # Collect the kit's RVT modules and the primitives they use
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        try:
            with open(os.path.join(kit, name)) as handle:
                text = handle.read()
        except OSError as error:
            raise ShiftError(f"cannot read the kit's model {os.path.join(kit, name)}: {error.strerror}")
        modules.update((match.group(1), match.group(0)) for match in MODULE_TEXT.finditer(text))
        primitives.update((match.group(1), match.group(0)) for match in PRIMITIVE_TEXT.finditer(text))

    # Take each master from the project's models, the kit, or the kit's RVT cell under the master's name
    # The kit models only RVT cells, and LVT and SLVT cells have the same function.
    texts = []
    files = []
    missing = []
    for master in sorted(masters):
        model = os.path.join(models, master + ".sv")
        flavour = FLAVOUR.match(master)
        if os.path.exists(model):
            files.append(model)
            continue
        if master in modules:
            text = modules[master]
        elif flavour and f"{flavour.group(1)}_ASAP7_75t_R" in modules:
            text = modules[f"{flavour.group(1)}_ASAP7_75t_R"].replace(f"{flavour.group(1)}_ASAP7_75t_R", master, 1)
        else:
            missing.append(master)
            continue

        # Delay each flip-flop's output
        # Without it a flip-flop behind a clock gate or a clock buffer, whose edge comes a few delta cycles late
        # in a zero-delay simulation, can take its neighbour's new value instead of the old one.
        if "altos_dff" in text:
            text, count = FLOP_OUTPUT.subn(rf"buf #{CLOCK_TO_OUTPUT_NS} (\1,", text)
            if count != 1:
                raise ShiftError(f"cannot find the output of the flip-flop model {master}")
        texts.append(text)
    if missing:
        raise ShiftError(f"no model for {', '.join(missing)}")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        handle.write("\n\n".join(list(primitives.values()) + texts) + "\n")
    return files


def port_map(module):
    # Group the netlist's ports into buses, whether written as buses or as escaped bits
    buses = {}
    connections = []
    for name, (kind, width) in module.ports.items():
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bit and not width:
            base, index = bit.group(1), int(bit.group(2))
            connections.append(f".\\{name} (port_{base}[{index}])")
            size = index + 1
        else:
            base = name
            connections.append(f".{name}(port_{base})")
            span = re.fullmatch(r"\[(\d+):(\d+)\]", width) if width else None
            if width and (span is None or span.group(2) != "0"):
                raise ShiftError(f"port {name}{width} is not a bus counted from 0")
            size = int(span.group(1)) + 1 if span else 1
        previous = buses.get(base, (kind, 0))
        if previous[0] != kind:
            raise ShiftError(f"port {base} mixes directions")
        buses[base] = (kind, max(previous[1], size))
    return buses, connections


def write_bench(path, top, buses, connections, chains, cycles, stimulus_path, output_path):
    clocks = sorted({chain["clock"] for chain in chains})
    scan_width = max(chain["index"] for chain in chains) + 1
    for name in clocks:
        if buses.get(name) != ("input", 1):
            raise ShiftError(f"the chain clock {name} is not a one-bit input of {top}")
    for name, kind in (("scan_in", "input"), ("scan_out", "output")):
        if name not in buses or buses[name][0] != kind or buses[name][1] < scan_width:
            raise ShiftError(f"{top} has no {kind} {name}[{scan_width - 1}:0]")

    lines = ["`timescale 1ns/10ps", "", "module scan_shift_bench;", ""]
    for name, (kind, size) in sorted(buses.items()):
        lines.append(f"  {'reg' if kind == 'input' else 'wire'} [{size - 1}:0] port_{name};")
    lines += [f"  reg [{scan_width - 1}:0] stimulus [0:{cycles - 1}];", "  integer cycle;", "  integer output_file;",
              ""]
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", "", "  initial begin"]
    lines.append(f"    $readmemb(\"{stimulus_path}\", stimulus);")
    lines.append(f"    output_file = $fopen(\"{output_path}\", \"w\");")

    # Hold every input, the shift controls at their shift values
    for name, (kind, size) in sorted(buses.items()):
        if kind == "input":
            lines.append(f"    port_{name} = {SHIFT_INPUTS.get(name, 0)};")

    # Sample the scan outputs, apply the next bits and pulse every chain clock
    lines += [f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              f"      $fdisplay(output_file, \"%b\", port_scan_out[{scan_width - 1}:0]);",
              f"      port_scan_in[{scan_width - 1}:0] = stimulus[cycle];",
              f"      #{PERIOD_NS * 0.3};"]
    lines += [f"      port_{name} = 1;" for name in clocks]
    lines.append(f"      #{PERIOD_NS * 0.5};")
    lines += [f"      port_{name} = 0;" for name in clocks]
    lines += [f"      #{PERIOD_NS * 0.2};",
              f"      if ((cycle + 1) % {PROGRESS_CYCLES} == 0) begin",
              f"        $display(\"scan_shift: cycle %0d of {cycles}\", cycle + 1);",
              "        $fflush;",
              "      end",
              "    end",
              "    $fclose(output_file);",
              "    $display(\"scan_shift: shift done\");",
              "    $finish;",
              "  end",
              "",
              "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def patterns(chains, seed):
    # Alternating bits, then random bits, each longer than the longest chain
    longest = max(chain["length"] for chain in chains)
    length = longest + PATTERN_MARGIN
    cycles = 2 * length + longest
    generator = random.Random(seed)
    bits = {}
    for chain in chains:
        alternating = [cycle % 2 for cycle in range(length)]
        bits[chain["index"]] = alternating + [generator.randint(0, 1) for _ in range(cycles - length)]
    return bits, length, cycles


def run(command, label):
    # Stream the tool's output and print each distinct message once
    start = time.monotonic()
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(TIME_LIMIT_SECONDS, process.kill)
    timer.start()
    lines = []
    seen = set()
    for line in process.stdout:
        line = line.rstrip()
        lines.append(line)
        if line.startswith("scan_shift:"):
            print(line, flush=True)
        elif line and line not in seen:
            seen.add(line)
            print(f"scan_shift: {label}: {line}", flush=True)
    process.wait()
    timer.cancel()
    print(f"scan_shift: {label} took {time.monotonic() - start:.0f} s", flush=True)
    return process.returncode, lines


def compare(chains, bits, observed):
    failures = []
    scan_width = len(observed[0])
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        column = scan_width - 1 - index
        unknown = []
        wrong = []
        for cycle in range(length, len(observed)):
            value = observed[cycle][column]
            expected = bits[index][cycle - length] ^ chain["inversion"]
            if value not in "01":
                unknown.append(cycle)
            elif int(value) != expected:
                wrong.append((cycle, expected, value))
        checked = len(observed) - length
        if unknown or wrong:
            details = [f"first unknown at cycle {unknown[0]}"] if unknown else []
            if wrong:
                cycle, expected, value = wrong[0]
                details.append(f"first mismatch at cycle {cycle}, expected {expected}, got {value}")
            detail = "; ".join(details)
            failures.append(f"chain {index} on {chain['clock']}, length {length}: {len(wrong)} mismatches and "
                            f"{len(unknown)} unknown bits in {checked} ({detail})")
        else:
            print(f"scan_shift: chain {index} on {chain['clock']}, length {length}, inversion {chain['inversion']}: "
                  f"{checked} bits out as shifted in")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("netlist", help="flat gate-level netlist, such as build/flow/6_final.v")
    parser.add_argument("chains", help="chain description written by the stitch, such as "
                                       "build/flow/reports/scan_chains.txt")
    parser.add_argument("--top", default="dianthus")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    parser.add_argument("--models", default=os.path.join(ROOT, "tb", "models"))
    parser.add_argument("--kit", help="folder of the kit's cell models (default: PLATFORM_DIR/verilog/stdcell)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--vvp", default="vvp")
    arguments = parser.parse_args()
    start = time.monotonic()

    try:
        chains = read_chains(arguments.chains)
        print(f"scan_shift: {len(chains)} chains in {arguments.chains}: "
              + ", ".join(f"{chain['index']} on {chain['clock']} of {chain['length']}" for chain in chains))
        if not os.path.isfile(arguments.netlist):
            raise ShiftError(f"cannot read {arguments.netlist}")
        print(f"scan_shift: reading {arguments.netlist}")
        module = read_netlist(arguments.netlist, arguments.top)
        masters = {instance.master for instance in module.instances}
        print(f"scan_shift: {len(module.instances)} cells of {len(masters)} masters")

        # Models, bench and patterns
        os.makedirs(arguments.work, exist_ok=True)
        library = os.path.join(arguments.work, "cells.v")
        project_models = cell_library(masters, kit_directory(arguments), arguments.models, library)
        bits, length, cycles = patterns(chains, arguments.seed)
        stimulus = os.path.join(arguments.work, "stimulus.mem")
        scan_width = max(chain["index"] for chain in chains) + 1
        with open(stimulus, "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(bits[index][cycle]) if index in bits else "0"
                                     for index in reversed(range(scan_width))) + "\n")
        buses, connections = port_map(module)
        bench = os.path.join(arguments.work, "scan_shift_bench.v")
        observed_path = os.path.join(arguments.work, "scan_out.txt")
        if os.path.exists(observed_path):
            os.remove(observed_path)
        write_bench(bench, arguments.top, buses, connections, chains, cycles, stimulus, observed_path)
        print(f"scan_shift: {cycles} shift cycles, {length} alternating bits then random bits (seed "
              f"{arguments.seed}) into every chain")

        # Compile and simulate
        image = os.path.join(arguments.work, "scan_shift.vvp")
        command = [arguments.iverilog, "-g2012", "-o", image, "-s", "scan_shift_bench", library, *project_models,
                   arguments.netlist, bench]
        print(f"scan_shift: compiling with {len(project_models)} project models")
        status, lines = run(command, "iverilog")
        if status != 0:
            raise ShiftError(f"iverilog failed with exit {status}")
        status, lines = run([arguments.vvp, "-n", image], "vvp")
        errors = [line for line in lines if re.search(r"\b(error|fatal)\b", line, re.IGNORECASE)]
        if status != 0 or errors or "scan_shift: shift done" not in lines:
            raise ShiftError(f"vvp failed with exit {status}" + (f": {errors[0]}" if errors else ""))
        with open(observed_path) as handle:
            observed = [line.strip() for line in handle if line.strip()]
        if len(observed) != cycles or any(len(line) != scan_width for line in observed):
            raise ShiftError(f"{observed_path} holds {len(observed)} samples where {cycles} were expected")
        failures = compare(chains, bits, observed)
    except (ShiftError, NetlistError) as error:
        print(f"scan_shift: FAIL, {error}")
        return 1

    for failure in failures:
        print(f"scan_shift: {failure}")
    elapsed = time.monotonic() - start
    if failures:
        print(f"scan_shift: FAIL, {len(failures)} of {len(chains)} chains do not shift ({elapsed:.0f} s)")
        return 1
    print(f"scan_shift: PASS, {len(chains)} chains shift {cycles} cycles without error ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
