"""Synthesis cell report."""

import collections
import os
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SLVT_LIMIT = 0.28


def cell_areas(platform):
    """Area of every cell and macro in the kit's LEF files, in um2."""
    areas = {}
    lef_dir = os.path.join(platform, "lef")
    for name in sorted(os.listdir(lef_dir)):
        if not name.endswith(".lef"):
            continue
        macro = None
        with open(os.path.join(lef_dir, name)) as lef:
            for line in lef:
                words = line.split()
                if line.startswith("MACRO "):
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    areas[macro] = float(words[1]) * float(words[3])
                    macro = None
    return areas


def instances(netlist):
    """(cell, instance) pairs of the flat netlist."""
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    with open(netlist) as handle:
        text = handle.read()
    for cell, name in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        yield cell, name.lstrip("\\")


def main():
    netlist = os.environ["NETLIST"]
    areas = cell_areas(os.environ["PLATFORM_DIR"])
    report_path = os.path.join(os.environ["FLOW_DIR"], "reports", "1_synth_units.txt")

    # Count by unit and flavour
    units = collections.defaultdict(lambda: [0, 0.0, 0])
    flavours = collections.Counter()
    macros = 0
    for cell, name in instances(netlist):
        if cell not in areas:
            sys.exit(f"synth report: {cell} of {name} is no kit cell")
        if not cell.endswith(tuple(f"_ASAP7_75t_{tag}" for tag in FLAVOURS)):
            macros += 1
            continue
        unit = name.split(".")[0] if "." in name else "top"
        units[unit][0] += 1
        units[unit][1] += areas[cell]
        units[unit][2] += cell.startswith(("DFF", "SDF"))
        flavours[FLAVOURS[cell.rsplit("_", 1)[1]]] += 1

    # Write the table
    total = sum(count for count, _, _ in units.values())
    lines = [f"{'unit':<18}{'cells':>8}{'area um2':>11}{'flops':>8}"]
    for unit in sorted(units, key=lambda key: -units[key][0]):
        count, area, flops = units[unit]
        lines.append(f"{unit:<18}{count:>8}{area:>11.1f}{flops:>8}")
    lines.append(f"{'total':<18}{total:>8}{sum(a for _, a, _ in units.values()):>11.1f}"
                 f"{sum(f for _, _, f in units.values()):>8}")
    lines.append(f"macros {macros}")
    for flavour in FLAVOURS.values():
        lines.append(f"{flavour} {flavours[flavour]} cells, {100.0 * flavours[flavour] / total:.1f}%")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(f"synth report: {line}" for line in lines))

    # Hold the SLVT share
    share = flavours["SLVT"] / total
    if share > SLVT_LIMIT:
        sys.exit(f"synth report: SLVT share {100 * share:.1f}% is above {100 * SLVT_LIMIT:.0f}%")


if __name__ == "__main__":
    main()
