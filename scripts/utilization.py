# Core utilization

import argparse
import glob
import os
import sys

try:
    import odb
except ImportError:
    print("utilization: FAIL, no odb module: run this script with openroad -no_init -python -exit")
    sys.exit(1)


def clip(box, core):
    x1 = max(box[0], core[0])
    y1 = max(box[1], core[1])
    x2 = min(box[2], core[2])
    y2 = min(box[3], core[3])
    return (x1, y1, x2, y2) if x1 < x2 and y1 < y2 else None


def union_area(boxes):
    # Sum the union of rectangles over a grid of their own edges
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx = (xs[i] + xs[i + 1]) / 2
            cy = (ys[j] + ys[j + 1]) / 2
            if any(box[0] <= cx < box[2] and box[1] <= cy < box[3] for box in boxes):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    technology = [lef for lef in lefs if "_tech_" in os.path.basename(lef)]
    return technology + [lef for lef in lefs if lef not in technology]


def load(path, lefs):
    database = odb.dbDatabase.create()
    if not os.path.exists(path):
        raise RuntimeError(f"{path} does not exist")
    if path.endswith(".def"):
        if not lefs:
            raise RuntimeError("no LEF to read the DEF with")
        for lef in lefs:
            print(f"utilization: reading {lef}")
            odb.read_lef(database, lef)
        if odb.read_def(database.getTech(), path) is None:
            raise RuntimeError(f"cannot read {path}")
    elif odb.read_db(database, path) is None:
        raise RuntimeError(f"cannot read {path}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return chip.getBlock()


def main():
    parser = argparse.ArgumentParser(description="Utilization of the core by cells and macros; run it with "
                                     "openroad -no_init -python -exit scripts/utilization.py DESIGN")
    parser.add_argument("design", help="OpenROAD database (.odb) or DEF (.def)")
    parser.add_argument("--lef", action="append", default=[], help="LEF for a DEF, technology first (default: the kit's)")
    parser.add_argument("--target-percent", type=float, default=54.0, help="starting utilization, cells and macros")
    parser.add_argument("--tolerance", type=float, default=2.0, help="allowed distance from the target, in points")
    arguments = parser.parse_args()

    # Read the design
    print(f"utilization: reading {arguments.design}")
    try:
        lefs = arguments.lef or (default_lefs() if arguments.design.endswith(".def") else [])
        block = load(arguments.design, lefs)
    except RuntimeError as error:
        print(f"utilization: FAIL, {error}")
        return 1
    unit = block.getDbUnitsPerMicron()
    square = float(unit * unit)
    core_box = block.getCoreArea()
    core = (core_box.xMin(), core_box.yMin(), core_box.xMax(), core_box.yMax())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if core_area <= 0:
        print("utilization: FAIL, the design has no core area (no rows)")
        return 1
    print(f"utilization: design {block.getName()}, core {core[2] - core[0]:.0f} x {core[3] - core[1]:.0f} dbu, "
          f"{core_area / square:.1f} um2")

    # Sort instances by LEF class
    cell_area = 0
    tap_area = 0
    fill_area = 0
    macro_area = 0
    cells = 0
    taps = 0
    fills = 0
    covered = []
    for instance in block.getInsts():
        master = instance.getMaster()
        kind = master.getType()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            if instance.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
                print(f"utilization: FAIL, macro {instance.getName()} is not placed")
                return 1
            box = instance.getBBox()
            inside = clip((box.xMin(), box.yMin(), box.xMax(), box.yMax()), core)
            macro_area += area
            if inside:
                covered.append(inside)
            print(f"utilization: macro {instance.getName()} {master.getName()} {area / square:.1f} um2")
        elif kind == "CORE_WELLTAP" or kind.startswith("ENDCAP"):
            tap_area += area
            taps += 1
        elif kind == "CORE_SPACER":
            fill_area += area
            fills += 1
        elif kind.startswith("CORE"):
            cell_area += area
            cells += 1
        else:
            print(f"utilization: FAIL, cannot sort {instance.getName()} of class {kind}")
            return 1

    # Subtract macros and hard placement blockages for the free area
    soft = 0
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if blockage.isSoft() or blockage.getMaxDensity() > 0:
            soft += 1
            continue
        inside = clip((box.xMin(), box.yMin(), box.xMax(), box.yMax()), core)
        if inside:
            covered.append(inside)
    free_area = core_area - union_area(covered)
    if free_area <= 0:
        print("utilization: FAIL, macros and blockages cover the whole core")
        return 1

    # Report
    print(f"utilization: standard cells {cells}, {cell_area / square:.1f} um2 (taps, fill and decap not counted)")
    print(f"utilization: taps and endcaps {taps}, {tap_area / square:.1f} um2; fill and decap {fills}, "
          f"{fill_area / square:.1f} um2")
    print(f"utilization: macros {macro_area / square:.1f} um2")
    print(f"utilization: free core area {free_area / square:.1f} um2 (core less macros and "
          f"{len(block.getBlockages()) - soft} hard placement blockages; {soft} soft or partial ones not subtracted)")
    total = 100.0 * (cell_area + macro_area) / core_area
    standard = 100.0 * cell_area / free_area
    print(f"utilization: cells and macros over the core {total:.2f}%")
    print(f"utilization: cells over the free core area {standard:.2f}%")

    # Judge
    low = arguments.target_percent - arguments.tolerance
    high = arguments.target_percent + arguments.tolerance
    print(f"utilization: target {arguments.target_percent:g}% +- {arguments.tolerance:g} points")
    if not low <= total <= high:
        print(f"utilization: FAIL, {total:.2f}% lies outside {low:g}% to {high:g}%")
        return 1
    print("utilization: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
