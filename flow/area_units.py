#!/usr/bin/env python3
"""Cells by unit, sub-block and class."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from netlist_reader import NetlistError, read_netlist  # noqa: E402

# Sub-blocks by register or gate name
# Flip-flops and clock gates keep their register and gate names through synthesis, so the first pattern that a
# name matches gives its sub-block. A logic cell is shared equally among the sub-blocks of the registers, gates,
# macro pins and output ports that its output reaches through logic alone.
SUB_BLOCKS = [
    # Matcher
    (r"u_matcher\.g_lane\[\d+\]\.u_lane\.(luma_sample|ref_sample|u_operand_gate|operand_valid)", "lane operands and their selects"),
    (r"u_matcher\.g_lane\[\d+\]\.(g_select\.|slot_select)", "lane operands and their selects"),
    (r"u_matcher\.g_lane\[\d+\]\.u_lane\.(difference|u_difference_gate)", "lane absolute differences"),
    (r"u_matcher\.g_lane\[\d+\]\.u_lane\.(partial|u_partial_gate)", "lane quarter sums"),
    (r"u_matcher\.g_lane\[\d+\]\.u_lane\.(sum|u_sum_gate)", "lane sums"),
    (r"u_matcher\.g_sad\[\d+\]\.", "SAD registers and their adders"),
    (r"u_matcher\.u_search\.", "best-displacement search"),
    (r"u_matcher\.u_ref_row_bank\.g_slot", "reference row bank, five slots"),
    (r"u_matcher\.(luma_next|luma_current|u_next_gate|u_current_gate)", "luma row buffers"),
    (r"u_matcher\.", "matcher control, queue and fetch"),
    # Weight unit
    (r"u_weight\.(sad_held|partial|product_d|level|level_d|u_product_gate|u_step_gate|u_level_gate)\b", "normalizer"),
    (r"u_weight\.(u_tile_table\.|segment_d|tile_d|u_segment_gate|u_tile_gate)", "tile-weight lookup"),
    (r"u_weight\.g_entry\[", "result queue"),
    (r"u_weight\.(robust_product|difference_wt|gain_3|gain_5|gain_7|u_difference_gate)\b", "robustness products"),
    (r"u_weight\.(g_robust\[\d+\]\.|factor_segment_wt|factor_wt|u_factor_segment_gate|u_factor_gate)", "robustness lookups"),
    (r"u_weight\.(pw|u_output_gate)\b", "pair products"),
    (r"u_weight\.", "weight control"),
    # Accumulator
    (r"u_acc\.g_lane\[\d+\]\.u_lane\.(product|product_low|product_middle|product_high|weight_m1|weight_m2|weight_q|u_operand_gate)\b", "entry-lane multipliers"),
    (r"u_acc\.g_lane\[\d+\]\.", "entry-lane read-modify-write"),
    (r"u_acc\.u_align\.", "column alignment"),
    (r"u_acc\.(aligned_t2|pair_t3|pair_ref|difference|g_delay|u_diff_gate|u_t[0-9]_gate)", "pair sums, reference pairs and delays"),
    (r"u_acc\.(g_address|bank_raddr|bank_ren|issue_group|u_issue_gate)", "bank addresses"),
    (r"u_acc\.g_queue\[", "end queue"),
    (r"u_acc\.", "accumulator control"),
    # Drain
    (r"u_drain\.u_fifo\.", "output queue"),
    (r"u_drain\.(out_|u_out_gate)", "output register"),
    (r"u_drain\.", "drain control and tile list"),
    # Ingest
    (r"u_ingest\.(g_half\[|luma_(near|far)\b)", "luma row buffer halves"),
    (r"u_ingest\.(in_|u_input_gate)", "input register"),
    (r"u_ingest\.", "ingest control, framing and sequencer"),
    # Registers and bridge
    (r"u_regs\.(ttile|trob|g_node\[\d+\]\.u_ttile_gate|g_node\[\d+\]\.u_trob_gate)\b", "weight tables"),
    (r"u_regs\.", "registers"),
    (r"u_bridge\.", "APB bridge"),
    (r"u_rst_\w+\.", "reset synchronizers"),
    (r"u_(window_store|luma_store|ref_luma|ref_raw|acc_bank)\d*\.", "macro clock gates"),
    (r"ws_read_buf\b", "top-level registers"),
]
SUB_BLOCK_PATTERNS = [(re.compile(pattern), label) for pattern, label in SUB_BLOCKS]

FLIP_FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
CLASSES = [
    ("flip-flops", FLIP_FLOP),
    ("clock gates", CLOCK_GATE),
    ("hold buffers", re.compile(r"^HB\w*_ASAP7_75t_\w+$")),
    ("buffers", re.compile(r"^BUF\w*_ASAP7_75t_\w+$")),
    ("inverters", re.compile(r"^INV\w*_ASAP7_75t_\w+$")),
    ("tie cells", re.compile(r"^TIE\w*_ASAP7_75t_\w+$")),
    ("taps and fillers", re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")),
    ("logic", re.compile(r"_ASAP7_75t_\w+$")),
]


def class_of(master):
    for label, pattern in CLASSES:
        if pattern.search(master):
            return label
    return None


def pin_directions(platform):
    """Direction of every pin of every master in the kit's LEF files."""
    directions = {}
    lef_dir = os.path.join(platform, "lef")
    for name in sorted(os.listdir(lef_dir)):
        if not name.endswith(".lef"):
            continue
        macro = pin = None
        with open(os.path.join(lef_dir, name)) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def sub_block_of(name):
    for pattern, label in SUB_BLOCK_PATTERNS:
        if pattern.match(name):
            return label
    return None


def measure(netlist, platform, top=None):
    module = read_netlist(netlist, top)
    directions = pin_directions(platform)

    # Drivers and loads of every net
    drivers = {}
    loads = collections.defaultdict(list)
    cells = []
    for instance in module.instances:
        if instance.master not in directions:
            raise NetlistError(f"{instance.name} is a {instance.master}, which has no kit view")
        pins = directions[instance.master]
        for pin, bits in instance.pins.items():
            direction = pins.get(pin, pins.get(f"{pin}[0]"))
            if direction is None:
                raise NetlistError(f"{instance.name} ({instance.master}) has no pin {pin}")
            for bit in bits:
                if direction == "OUTPUT":
                    drivers[bit] = instance
                elif direction == "INPUT":
                    loads[bit].append(instance)
        cells.append(instance)
    output_nets = set()
    for name, (kind, width) in module.ports.items():
        if kind == "output":
            output_nets.add(name)
            bounds = re.match(r"\[(\d+):(\d+)\]", width or "")
            if bounds:
                low, high = sorted(int(value) for value in bounds.groups())
                output_nets.update(f"{name}[{bit}]" for bit in range(low, high + 1))
    for target, source in module.assigns.items():
        if isinstance(source, NetlistError):
            raise source
        if target in output_nets:
            output_nets.add(source)

    # Endpoint groups: a register or gate's sub-block, a macro's inputs, an output port
    def is_endpoint(instance):
        return class_of(instance.master) in ("flip-flops", "clock gates") or class_of(instance.master) is None

    def group_of(instance):
        unit = unit_of(instance.name)
        if class_of(instance.master) is None:
            return unit, f"{instance.name} macro inputs"
        label = sub_block_of(instance.name)
        if label is None:
            raise NetlistError(f"{instance.name} ({instance.master}) matches no sub-block pattern")
        return unit, label

    # Forward from each logic cell to the endpoint groups that its output reaches
    memo = {}

    def reach(instance, stack):
        if instance.name in memo:
            return memo[instance.name]
        if instance.name in stack:
            raise NetlistError(f"combinational loop through {instance.name}")
        stack.add(instance.name)
        groups = set()
        pins = directions[instance.master]
        for pin, bits in instance.pins.items():
            if pins.get(pin, pins.get(f"{pin}[0]")) != "OUTPUT":
                continue
            for bit in bits:
                if bit in output_nets:
                    groups.add(("top", "output ports"))
                for load in loads.get(bit, []):
                    if is_endpoint(load):
                        groups.add(group_of(load))
                    else:
                        groups |= reach(load, stack)
        stack.discard(instance.name)
        memo[instance.name] = frozenset(groups)
        return memo[instance.name]

    sys.setrecursionlimit(100000)
    table = collections.defaultdict(lambda: collections.Counter())
    classes = collections.Counter()
    unit_classes = collections.defaultdict(collections.Counter)
    for instance in cells:
        kind = class_of(instance.master)
        if kind is None:
            continue
        classes[kind] += 1
        unit = unit_of(instance.name)
        unit_classes[unit][kind] += 1
        if kind in ("flip-flops", "clock gates"):
            table[group_of(instance)][kind] += 1
            continue
        if kind == "taps and fillers":
            table[("top", "taps and fillers")][kind] += 1
            continue
        groups = reach(instance, set())
        if not groups:
            raise NetlistError(f"{instance.name} ({instance.master}) reaches no register, gate, macro or port")
        # A logic cell's row is its own unit; its share for the sub-blocks of other units goes to one row
        for group_unit, label in groups:
            key = (unit, label if group_unit == unit else "(outputs to other units)")
            table[key][kind] += 1.0 / len(groups)
    return table, classes, unit_classes, len(cells)


KINDS = ["flip-flops", "clock gates", "logic", "inverters", "buffers", "hold buffers", "tie cells", "taps and fillers"]


def format_report(netlist, table, classes, unit_classes, total):
    lines = [f"cells of {netlist} by unit and sub-block (logic shared among the sub-blocks it feeds)", ""]
    short = ["flops", "gates", "logic", "inverters", "buffers", "hold"]
    header = f"{'unit':<11}{'sub-block':<44}{'cells':>8}" + "".join(f"{label:>10}" for label in short)
    units = collections.defaultdict(list)
    for (unit, label), counts in table.items():
        units[unit].append((label, counts))
    unit_total = {unit: sum(sum(c.values()) for _, c in rows) for unit, rows in units.items()}
    lines.append(header)
    for unit in sorted(units, key=lambda key: -unit_total[key]):
        for label, counts in sorted(units[unit], key=lambda row: -sum(row[1].values())):
            lines.append(f"{unit[:10]:<11}{label[:43]:<44}{sum(counts.values()):>8.0f}"
                         + "".join(f"{counts[k]:>10.0f}" for k in KINDS[:6]))
        lines.append(f"{unit[:10]:<11}{'(unit total)':<44}{unit_total[unit]:>8.0f}"
                     + "".join(f"{unit_classes[unit][k]:>10}" for k in KINDS[:6]))
        lines.append("")
    lines.append("cells by class")
    for kind in KINDS:
        lines.append(f"  {kind:<18}{classes[kind]:>8}")
    lines.append(f"  {'total':<18}{sum(classes.values()):>8}")
    lines.append(f"instances {total}, macros {total - sum(classes.values())}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Cells of a flat netlist by unit, sub-block and class")
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--out", help="write the table here as well")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    arguments = parser.parse_args()
    try:
        table, classes, unit_classes, total = measure(arguments.netlist, arguments.platform, arguments.top)
    except (NetlistError, OSError) as error:
        print(f"area units: FAIL, {error}")
        return 1
    report = format_report(arguments.netlist, table, classes, unit_classes, total)
    sys.stdout.write(report)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
