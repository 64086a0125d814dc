#!/usr/bin/env python3
# Clock-gating share of flip-flops

import argparse
import re
import sys
from collections import Counter, defaultdict

from netlist_reader import NetlistError, read_netlist

FLIP_FLOP = re.compile(r"^(DFF|SDF|DFH)\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^(DHL|DLL)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def group_of(name):
    parts = re.split(r"[./]", name, maxsplit=1)
    return parts[0] if len(parts) == 2 else "(top)"


def main():
    parser = argparse.ArgumentParser(description="Share of flip-flops clocked through a clock gate")
    parser.add_argument("netlist", help="flat gate-level Verilog netlist")
    parser.add_argument("--top", help="top module, if the file holds several")
    parser.add_argument("--min-percent", type=float, default=90.0, help="least share of gated flip-flops")
    parser.add_argument("--list", action="store_true", help="list the flip-flops of each gate and those without one")
    arguments = parser.parse_args()

    # Read the netlist
    print(f"gating_share: reading {arguments.netlist}")
    try:
        module = read_netlist(arguments.netlist, arguments.top)
    except NetlistError as error:
        print(f"gating_share: FAIL, {error}")
        return 1
    print(f"gating_share: module {module.name}, {len(module.instances)} instances, {len(module.ports)} ports")

    # Map each net to the cell output that drives it
    drivers = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            if pin in OUTPUT_PINS and len(bits) == 1:
                drivers[bits[0]] = (instance, pin)

    # Trace one clock pin back to a gate, a port or other logic
    def clock_source(net, flop):
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"the clock of {flop} runs in a loop through {net}")
            seen.add(net)
            if net in drivers:
                instance, pin = drivers[net]
                if CLOCK_GATE.match(instance.master) and pin == "GCLK":
                    return "gate", instance.name
                if BUFFER.match(instance.master) and instance.pins.get("A"):
                    net = instance.pins["A"][0]
                    continue
                return "logic", f"{instance.master} {instance.name}"
            if net in module.assigns:
                source = module.assigns[net]
                if isinstance(source, NetlistError):
                    raise source
                net = source
                continue
            if module.ports.get(net, ("",))[0] == "input":
                return "port", net
            raise NetlistError(f"no driver found for {net}, the clock of {flop}")

    # Classify every flip-flop
    flops = Counter()
    gated = Counter()
    per_gate = Counter()
    ungated_sources = Counter()
    ungated = defaultdict(list)
    latches = 0
    gates = 0
    masters = Counter()
    try:
        for instance in module.instances:
            if CLOCK_GATE.match(instance.master):
                gates += 1
                continue
            if LATCH.match(instance.master):
                latches += 1
                continue
            if not FLIP_FLOP.match(instance.master):
                continue
            masters[instance.master] += 1
            clock = instance.pins.get("CLK")
            if not clock or len(clock) != 1:
                raise NetlistError(f"flip-flop {instance.name} ({instance.master}) has no single CLK connection")
            group = group_of(instance.name)
            flops[group] += 1
            kind, source = clock_source(clock[0], instance.name)
            if kind == "gate":
                gated[group] += 1
                per_gate[source] += 1
            else:
                ungated_sources[f"{kind} {source}"] += 1
                ungated[group].append(instance.name)
    except NetlistError as error:
        print(f"gating_share: FAIL, {error}")
        return 1

    total = sum(flops.values())
    if total == 0:
        print("gating_share: FAIL, no flip-flop found")
        return 1

    # Report
    print(f"gating_share: {total} flip-flops, {gates} clock gates, {latches} latches")
    for master, count in sorted(masters.items()):
        print(f"gating_share: master {master} {count}")
    print(f"gating_share: {'group':<20} {'flops':>7} {'gated':>7} {'share':>7}")
    for group in sorted(flops):
        share = 100.0 * gated[group] / flops[group]
        print(f"gating_share: {group:<20} {flops[group]:>7} {gated[group]:>7} {share:>6.1f}%")
    for source, count in ungated_sources.most_common():
        print(f"gating_share: ungated, clock from {source}: {count}")
    if arguments.list:
        for gate, count in sorted(per_gate.items()):
            print(f"gating_share: gate {gate} drives {count} flip-flops")
        for group in sorted(ungated):
            for name in ungated[group]:
                print(f"gating_share: ungated {name}")

    # Judge
    share = 100.0 * sum(gated.values()) / total
    print(f"gating_share: share {share:.2f}% ({sum(gated.values())} of {total}), at least {arguments.min_percent:g}%")
    if share < arguments.min_percent:
        print(f"gating_share: FAIL, share {share:.2f}% is below {arguments.min_percent:g}%")
        return 1
    print("gating_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
