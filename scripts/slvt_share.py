#!/usr/bin/env python3
# Threshold-voltage shares of standard cells

import argparse
import os
import re
import subprocess
import sys
from collections import Counter

from netlist_reader import NetlistError, read_netlist

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def netlist_masters(path, top):
    module = read_netlist(path, top)
    return Counter(instance.master for instance in module.instances)


def def_masters(path):
    # Read the COMPONENTS section of a DEF
    masters = Counter()
    inside = False
    expected = None
    statement = ""
    try:
        handle = open(path)
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                    expected = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if len(fields) < 3 or fields[0] != "-":
                raise NetlistError(f"{path}:{number}: cannot parse component '{' '.join(fields)}'")
            masters[fields[2]] += 1
    if expected is None:
        raise NetlistError(f"{path}: no COMPONENTS section")
    if sum(masters.values()) != expected:
        raise NetlistError(f"{path}: COMPONENTS says {expected}, {sum(masters.values())} read")
    return masters


def odb_masters(path):
    # Read the database in OpenROAD, which prints one master and its LEF class a line
    command = ["openroad", "-no_init", "-python", "-exit", os.path.abspath(__file__), "--odb-dump", path]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise NetlistError(f"openroad did not run: {error}")
    if result.returncode != 0:
        raise NetlistError(f"openroad failed on {path}: {(result.stdout + result.stderr).strip()[-400:]}")
    masters = Counter()
    classes = {}
    for line in result.stdout.splitlines():
        if line.startswith("master "):
            _, master, kind, count = line.split()
            masters[master] = int(count)
            classes[master] = kind
    if not masters:
        raise NetlistError(f"openroad read no instance from {path}")
    return masters, classes


def dump_odb(path):
    import odb

    database = odb.dbDatabase.create()
    if not os.path.exists(path) or odb.read_db(database, path) is None:
        print(f"cannot read {path}")
        sys.exit(1)
    counts = Counter()
    kinds = {}
    for instance in database.getChip().getBlock().getInsts():
        master = instance.getMaster()
        counts[master.getName()] += 1
        kinds[master.getName()] = master.getType()
    for name, count in sorted(counts.items()):
        print(f"master {name} {kinds[name]} {count}")
    sys.exit(0)


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--odb-dump":
        dump_odb(sys.argv[2])

    parser = argparse.ArgumentParser(description="SLVT, LVT and RVT shares of standard cells")
    parser.add_argument("design", help="Verilog netlist (.v), DEF (.def) or OpenROAD database (.odb)")
    parser.add_argument("--top", help="top module of a netlist, if the file holds several")
    parser.add_argument("--max-percent", type=float, default=28.0, help="largest SLVT share")
    arguments = parser.parse_args()

    # Read the cell list
    print(f"slvt_share: reading {arguments.design}")
    classes = {}
    try:
        if arguments.design.endswith(".def"):
            masters = def_masters(arguments.design)
        elif arguments.design.endswith(".odb"):
            masters, classes = odb_masters(arguments.design)
        else:
            masters = netlist_masters(arguments.design, arguments.top)
    except NetlistError as error:
        print(f"slvt_share: FAIL, {error}")
        return 1
    print(f"slvt_share: {sum(masters.values())} instances of {len(masters)} masters")

    # Sort instances into counted cells and exclusions
    # A database gives each master's LEF class. In a netlist or DEF, a master without the kit's name is a macro.
    flavours = Counter()
    excluded = Counter()
    for master, count in masters.items():
        kind = classes.get(master, "")
        match = STANDARD_CELL.match(master)
        if kind == "BLOCK" or (not classes and "_ASAP7_" not in master):
            excluded[f"macro {master}"] += count
        elif kind in ("CORE_WELLTAP", "CORE_SPACER") or kind.startswith("ENDCAP") or PHYSICAL_ONLY.match(master):
            excluded[f"tap, fill or decap {master}"] += count
        elif match is None:
            print(f"slvt_share: FAIL, cannot tell the flavour of {master} (class {kind})")
            return 1
        else:
            flavours[FLAVOURS[match.group(1)]] += count
    for reason, count in sorted(excluded.items()):
        print(f"slvt_share: excluded {reason}: {count}")

    # Report
    total = sum(flavours.values())
    if total == 0:
        print("slvt_share: FAIL, no standard cell found")
        return 1
    print(f"slvt_share: {total} standard cells counted")
    for flavour in ("SLVT", "LVT", "RVT", "SRAM"):
        if flavour in flavours or flavour != "SRAM":
            print(f"slvt_share: {flavour:<5} {flavours[flavour]:>7} {100.0 * flavours[flavour] / total:6.2f}%")

    # Judge
    share = 100.0 * flavours["SLVT"] / total
    print(f"slvt_share: SLVT share {share:.2f}%, at most {arguments.max_percent:g}%")
    if share > arguments.max_percent:
        print(f"slvt_share: FAIL, SLVT share {share:.2f}% is above {arguments.max_percent:g}%")
        return 1
    print("slvt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
