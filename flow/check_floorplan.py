"""Floorplan and scan check."""

import fnmatch
import os
import re
import sys

import odb

# Specification targets
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
EDGE_CLEARANCE = 14.0
FLUSH_TOLERANCE = 2.2
STRIP_WIDTH = 3.0
HALO_X = 1.0
HALO_Y = 2.0
BACK_GAP = (4.0, 4.5)
PLAN_SIDE = 165.24
PLAN_TOLERANCE = 8.0
CLOCK_CORNER = 10.0
CHAINS = 9
CHAIN_DOMAINS = {"clk": 8, "pclk": 1}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]

# Floorplan of the specification at a 165.24 um core: lower-left corner from the core's, orientation
PLAN = {
    "u_luma_store": (0.0, 116.64, "MY"),
    "u_ref_luma": (65.718, 116.64, "R0"),
    "u_window_store0": (103.248, 79.92, "MY"),
    "u_window_store1": (134.244, 79.92, "R0"),
    "u_acc_bank2": (103.248, 34.56, "MY"),
    "u_acc_bank3": (103.248, 0.0, "MY"),
    "u_acc_bank0": (142.614, 34.56, "R0"),
    "u_acc_bank1": (142.614, 0.0, "R0"),
    "u_ref_raw": (82.242, 0.0, "R0"),
}

# Macros whose pin edges face each other across a channel: west macro, east macro
FACING = [
    ("u_luma_store", "u_ref_luma"),
    ("u_window_store0", "u_window_store1"),
    ("u_acc_bank2", "u_acc_bank0"),
    ("u_acc_bank3", "u_acc_bank1"),
]

# Macros standing back to back across a blocked gap: west macro, east macro
BACK_TO_BACK = [
    ("u_ref_raw", "u_acc_bank2"),
    ("u_ref_luma", "u_window_store0"),
]

# Pin sides
PIN_SIDES = [
    ("s_win_*", "west"),
    ("rst_n", "west"),
    ("clk", "west"),
    ("m_tile_*", "east"),
    ("apb_*", "south"),
    ("pclk", "south"),
    ("presetn", "south"),
    ("scan_*", "south"),
    ("test_mode", "south"),
]

failures = 0


def report(passed, item, detail):
    """Print one item with its verdict."""
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {item:<28} {detail}", flush=True)


def note(item, detail):
    print(f"INFO  {item:<28} {detail}", flush=True)


def load(path):
    """The block of an .odb, or of a .def read with the kit's LEF files."""
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        platform = os.environ["PLATFORM_DIR"]
        lefs = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in "R L SL".split()]
        lefs += ["fakeram_256x128.lef", "fakeram7_64x256.lef", "fakeregfile_128x64.lef"]
        for lef in lefs:
            odb.read_lef(database, os.path.join(platform, "lef", lef))
        odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
    return database.getChip().getBlock()


class Box:
    """A rectangle in um."""

    def __init__(self, rect, dbu):
        self.x1 = rect.xMin() / dbu
        self.y1 = rect.yMin() / dbu
        self.x2 = rect.xMax() / dbu
        self.y2 = rect.yMax() / dbu

    def overlaps(self, other, grow_x=0.0, grow_y=0.0):
        return (self.x1 - grow_x < other.x2 and other.x1 < self.x2 + grow_x
                and self.y1 - grow_y < other.y2 and other.y1 < self.y2 + grow_y)

    def area(self):
        return (self.x2 - self.x1) * (self.y2 - self.y1)


def is_physical(master):
    return master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def find_macros(block):
    """Each planned macro instance by its name, with its box."""
    dbu = block.getDbUnitsPerMicron()
    found = {}
    for name in PLAN:
        matches = [inst for inst in block.getInsts()
                   if inst.getMaster().isBlock() and inst.getName().startswith(name + ".")]
        report(len(matches) == 1, f"macro {name}", f"{len(matches)} instance(s) found")
        if len(matches) == 1:
            found[name] = (matches[0], Box(matches[0].getBBox(), dbu))
    return found


def pin_side(inst, box, dbu):
    """The edge of a macro that holds its signal pins."""
    pins = [Box(iterm.getBBox(), dbu) for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    west = sum(1 for pin in pins if abs(pin.x1 - box.x1) < 0.1)
    east = sum(1 for pin in pins if abs(pin.x2 - box.x2) < 0.1)
    if west == len(pins):
        return "west"
    if east == len(pins):
        return "east"
    return "mixed"


def check_utilization(floorplan):
    """Cells, scan flip-flops included, and macros against the core at the floorplan."""
    dbu = floorplan.getDbUnitsPerMicron()
    core = Box(floorplan.getCoreArea(), dbu)
    used = sum(Box(inst.getBBox(), dbu).area() for inst in floorplan.getInsts()
               if not is_physical(inst.getMaster()))
    utilization = used / core.area()
    report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization at floorplan",
           f"{100 * utilization:.1f}% of a {core.x2 - core.x1:.2f} x {core.y2 - core.y1:.2f} um core")
    die = Box(floorplan.getDieArea(), dbu)
    ratio = (die.x2 - die.x1) / (die.y2 - die.y1)
    report(abs(ratio - 1.0) <= 0.01, "outline near square", f"width to height {ratio:.3f}")


def check_macros(block, macros):
    """Legal, on the grid, clear of the edges, oriented and placed as planned."""
    dbu = block.getDbUnitsPerMicron()
    core = Box(block.getCoreArea(), dbu)
    row = block.getRows()[0]
    site_width = row.getSite().getWidth() / dbu
    row_height = row.getSite().getHeight() / dbu
    scale = (core.x2 - core.x1) / PLAN_SIDE
    names = list(macros)
    for name, (inst, box) in macros.items():
        inside = core.x1 <= box.x1 and box.x2 <= core.x2 and core.y1 <= box.y1 and box.y2 <= core.y2
        report(inside and inst.isFixed(), f"{name} legal", f"inside the core, status {inst.getPlacementStatus()}")
        on_grid = (abs(round((box.x1 - core.x1) / site_width) * site_width - (box.x1 - core.x1)) < 1e-3
                   and abs(round((box.y1 - core.y1) / row_height) * row_height - (box.y1 - core.y1)) < 1e-3)
        report(on_grid, f"{name} on grid", f"lower-left at {box.x1:.3f}, {box.y1:.3f}")
        gaps = [box.x1 - core.x1, core.x2 - box.x2, box.y1 - core.y1, core.y2 - box.y2]
        clear = all(gap <= FLUSH_TOLERANCE or gap >= EDGE_CLEARANCE for gap in gaps)
        report(clear, f"{name} edge clearance", "west, east, south, north " + ", ".join(f"{gap:.2f}" for gap in gaps))
        plan_x, plan_y, orientation = PLAN[name]
        report(inst.getOrient() == orientation, f"{name} orientation",
               f"{inst.getOrient()}, planned {orientation}, pins {pin_side(inst, box, dbu)}")
        distance = max(abs(box.x1 - plan_x * scale - core.x1), abs(box.y1 - plan_y * scale - core.y1))
        report(distance <= PLAN_TOLERANCE, f"{name} position", f"{distance:.2f} um from the plan scaled to the core")
    overlapping = [f"{a}/{b}" for i, a in enumerate(names) for b in names[i + 1:]
                   if macros[a][1].overlaps(macros[b][1])]
    report(not overlapping, "macros apart", ", ".join(overlapping) or "no macro overlaps another")


def check_channels(block, macros):
    """Pin edges face their channels, and the east strip and the back gap keep their widths."""
    dbu = block.getDbUnitsPerMicron()
    core = Box(block.getCoreArea(), dbu)
    for west, east in FACING:
        if west not in macros or east not in macros:
            continue
        west_box, east_box = macros[west][1], macros[east][1]
        sides = (pin_side(macros[west][0], west_box, dbu), pin_side(macros[east][0], east_box, dbu))
        report(sides == ("east", "west") and west_box.x2 < east_box.x1, f"{west} faces {east}",
               f"pins {sides[0]} and {sides[1]}, channel {east_box.x1 - west_box.x2:.2f} um")
    if "u_ref_raw" in macros:
        inst, box = macros["u_ref_raw"]
        body = Box(odb.Rect(int((box.x1 - EDGE_CLEARANCE) * dbu), int(box.y1 * dbu), int(box.x1 * dbu),
                            int(box.y2 * dbu)), dbu)
        blocked = [name for name, (_, other) in macros.items() if other.overlaps(body)]
        report(pin_side(inst, box, dbu) == "west" and not blocked, "u_ref_raw faces the body",
               f"pins {pin_side(inst, box, dbu)}, " + (f"blocked by {', '.join(blocked)}" if blocked else "west of it free"))
    columns = [name for name in ("u_window_store1", "u_acc_bank0", "u_acc_bank1") if name in macros]
    strip = min((core.x2 - macros[name][1].x2 for name in columns), default=0.0)
    report(strip >= EDGE_CLEARANCE, "east strip", f"{strip:.2f} um between the east column and the edge")
    for west, east in BACK_TO_BACK:
        if west in macros and east in macros:
            gap = macros[east][1].x1 - macros[west][1].x2
            report(BACK_GAP[0] <= gap <= BACK_GAP[1], f"back gap {west}", f"{gap:.2f} um between {west} and {east}")


def check_keepouts(block, macros):
    """Halos free of rows, a strip at each pin edge and the back gap blocked, and no cell in a blockage."""
    dbu = block.getDbUnitsPerMicron()
    rows = [Box(row.getBBox(), dbu) for row in block.getRows()]
    blockages = [(Box(blockage.getBBox(), dbu), blockage.isSoft()) for blockage in block.getBlockages()]
    for name, (inst, box) in macros.items():
        crowded = [row for row in rows if row.overlaps(box, HALO_X, HALO_Y)]
        report(not crowded, f"{name} halo", f"{len(crowded)} rows within {HALO_X} um beside or {HALO_Y} um above or below")
        side = pin_side(inst, box, dbu)
        strips = [blockage for blockage, soft in blockages if not soft and blockage.y1 <= box.y1 + 0.01
                  and blockage.y2 >= box.y2 - 0.01 and blockage.x2 - blockage.x1 >= STRIP_WIDTH - 0.01
                  and ((side == "west" and 0 <= box.x1 - blockage.x2 <= HALO_X + 1.0)
                       or (side == "east" and 0 <= blockage.x1 - box.x2 <= HALO_X + 1.0))]
        report(len(strips) == 1, f"{name} hold-buffer strip", f"{len(strips)} strip(s) of {STRIP_WIDTH} um at the {side} pin edge")
    for west, east in BACK_TO_BACK:
        if west in macros and east in macros:
            x1, x2 = macros[west][1].x2, macros[east][1].x1
            y1, y2 = max(macros[west][1].y1, macros[east][1].y1), min(macros[west][1].y2, macros[east][1].y2)
            covering = [blockage for blockage, soft in blockages
                        if not soft and blockage.x1 <= x1 + 0.01 and blockage.x2 >= x2 - 0.01
                        and blockage.y1 <= y1 + 0.01 and blockage.y2 >= y2 - 0.01]
            report(len(covering) == 1, f"back gap blockage {west}", f"{len(covering)} placement blockage(s) across the gap")
    hard = [blockage for blockage, soft in blockages if not soft]
    intruders = [inst.getName() for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced()
                 and any(Box(inst.getBBox(), dbu).overlaps(blockage) for blockage in hard)]
    report(not intruders, "cells out of blockages", f"{len(intruders)} cells inside a placement blockage")


def check_pins(block, macros):
    """Each port on its planned edge, none in front of a macro flush with that edge, and the clock at the
    south-west corner."""
    dbu = block.getDbUnitsPerMicron()
    die = Box(block.getDieArea(), dbu)
    core = Box(block.getCoreArea(), dbu)
    flush = {"west": [box for _, box in macros.values() if box.x1 - core.x1 <= FLUSH_TOLERANCE],
             "east": [box for _, box in macros.values() if core.x2 - box.x2 <= FLUSH_TOLERANCE],
             "south": [box for _, box in macros.values() if box.y1 - core.y1 <= FLUSH_TOLERANCE],
             "north": [box for _, box in macros.values() if core.y2 - box.y2 <= FLUSH_TOLERANCE]}
    blocked = []
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        boxes = [Box(box, dbu) for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            misplaced.append(f"{name} unplaced")
            continue
        pin = boxes[0]
        sides = {"west": pin.x1 <= die.x1 + 0.01, "east": pin.x2 >= die.x2 - 0.01,
                 "south": pin.y1 <= die.y1 + 0.01, "north": pin.y2 >= die.y2 - 0.01}
        if expected is None or not sides[expected]:
            misplaced.append(f"{name} not {expected or 'planned'}")
            continue
        along = (pin.y1, pin.y2) if expected in ("west", "east") else (pin.x1, pin.x2)
        for box in flush[expected]:
            span = (box.y1, box.y2) if expected in ("west", "east") else (box.x1, box.x2)
            if along[0] < span[1] and span[0] < along[1]:
                blocked.append(name)
    report(not misplaced, "pin sides", ", ".join(misplaced[:8]) + (" ..." if len(misplaced) > 8 else "")
           if misplaced else f"all {block.getBTerms().__len__()} ports on their edges")
    report(not blocked, "pins clear of flush macros",
           ", ".join(blocked[:8]) + (" ..." if len(blocked) > 8 else "") if blocked
           else "no port in front of a macro flush with its edge")
    clock = block.findBTerm("clk")
    boxes = [Box(box, dbu) for pin in clock.getBPins() for box in pin.getBoxes()] if clock else []
    corner = boxes and max(boxes[0].x1 - die.x1, boxes[0].y1 - die.y1) <= CLOCK_CORNER
    report(bool(corner), "clock at the south-west corner",
           f"clk at {boxes[0].x1:.2f}, {boxes[0].y1:.2f}" if boxes else "clk has no pin")


def buffered_from(net, port, levels=200):
    """True when net is the port's net or is driven from it through buffers only."""
    for _ in range(levels):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


def check_scan(block):
    """Every flip-flop a scan flip-flop, with its enable on scan_en and its scan input driven."""
    scan_enable = block.findBTerm("scan_en")
    enable_net = scan_enable.getNet() if scan_enable else None
    plain = []
    loose = []
    scan = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith(("DFF", "DHL", "DLL")):
            plain.append(inst.getName())
        if not master.startswith("SDF"):
            continue
        scan += 1
        enable = inst.findITerm("SE").getNet()
        shift_input = inst.findITerm("SI").getNet()
        if enable_net is None or not buffered_from(enable, "scan_en") or shift_input is None:
            loose.append(inst.getName())
    report(scan > 0 and not plain, "scan flip-flops", f"{scan} scan flip-flops, {len(plain)} without a twin")
    report(not loose, "scan enable and input", f"{len(loose)} scan flip-flops with SE off scan_en or SI open")
    return scan


def is_repeater(inst):
    """Buffers and hold cells that the flow may put on a scan link."""
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def shift_loads(net, limit=64):
    """Scan inputs and scan-out ports that a net reaches through buffers only."""
    inputs = []
    ports = []
    pending = [net]
    while pending and limit > 0:
        limit -= 1
        current = pending.pop()
        ports += [bterm.getName().replace("\\", "") for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith("SDF"):
                inputs.append(inst)
            elif is_repeater(inst):
                output = inst.findITerm("Y")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return inputs, ports


def clock_port(inst):
    """The clock port that reaches a register through clock gates and buffers."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(200):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        source = driver.findITerm("CLK") or driver.findITerm("A")
        net = source.getNet() if source else None
    return None


def first_stage_partner(name):
    """The second stage that must follow a synchronizer's first stage in its chain, or None."""
    match = re.search(r"(sync_stage1|\.stage1)\$", name)
    if not match:
        return None
    return name[:match.start(1)] + match.group(1).replace("stage1", "stage2") + name[match.end(1):]


def check_chains(block, scan):
    """Nine chains from scan_in to scan_out, balanced in each clock domain, covering every scan flip-flop."""
    chains = []
    seen = set()
    faults = []
    for index in range(CHAINS):
        head = block.findBTerm(f"scan_in[{index}]")
        tail = f"scan_out[{index}]"
        inputs, ports = shift_loads(head.getNet()) if head and head.getNet() else ([], [])
        flops = []
        while len(inputs) == 1 and not ports:
            flop = inputs[0]
            if flop.getName() in seen:
                faults.append(f"chain {index} loops at {flop.getName()}")
                break
            seen.add(flop.getName())
            flops.append(flop)
            inputs, ports = shift_loads(flop.findITerm("QN").getNet())
        if inputs or ports != [tail]:
            faults.append(f"chain {index} ends at {ports or [inst.getName() for inst in inputs] or 'nothing'}"
                          f" after {len(flops)} flip-flops")
        chains.append(flops)
    domains = {}
    for index, flops in enumerate(chains):
        clocks = {clock_port(flop) for flop in flops}
        if len(clocks) != 1:
            faults.append(f"chain {index} has clocks {sorted(map(str, clocks))}")
            continue
        domains.setdefault(clocks.pop(), []).append(len(flops))
        for position, flop in enumerate(flops):
            partner = first_stage_partner(flop.getName())
            following = flops[position + 1].getName() if position + 1 < len(flops) else f"scan_out[{index}]"
            if partner is not None and following != partner:
                faults.append(f"chain {index} goes from the synchronizer stage {flop.getName()} to {following}")
    for fault in faults[:10]:
        note("chain fault", fault)
    report(not faults and len(seen) == scan, "scan chains",
           f"{len(chains)} chains over {len(seen)} of {scan} scan flip-flops, {len(faults)} faults")
    counts = {clock: len(lengths) for clock, lengths in domains.items()}
    report(counts == CHAIN_DOMAINS, "chains by clock", f"{counts or 'none traced'}")
    spread = {clock: max(lengths) - min(lengths) for clock, lengths in domains.items()}
    report(bool(spread) and max(spread.values()) <= 1, "chain balance",
           ", ".join(f"{clock} lengths {min(domains[clock])} to {max(domains[clock])}" for clock in domains) or "none")


def check_layers(block, settings):
    """Signals on M1 to M7, M8 and M9 for the supplies only."""
    tech = block.getTech()
    top = settings.getMaxRoutingLayer()
    top_name = tech.findRoutingLayer(top).getName() if top > 0 else "unset"
    report(top_name == SIGNAL_LAYERS[-1], "signal routing layers", f"top routing layer {top_name}")
    high_pins = [bterm.getName() for bterm in block.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()
                 if bterm.getSigType() not in ("POWER", "GROUND") and box.getTechLayer().getName() not in SIGNAL_LAYERS]
    report(not high_pins, "signal pins", f"{len(high_pins)} signal pins above M7")
    high_wires = []
    supply_layers = set()
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer().getName()
                if supply:
                    supply_layers.add(layer)
                elif layer in POWER_LAYERS:
                    high_wires.append(net.getName())
    report(not high_wires, "M8 and M9 for supplies", f"{len(high_wires)} signal wires on M8 or M9")
    supply_pins = {box.getTechLayer().getName() for bterm in block.getBTerms()
                   if bterm.getSigType() in ("POWER", "GROUND") for pin in bterm.getBPins() for box in pin.getBoxes()}
    report(set(POWER_LAYERS) <= supply_layers and set(POWER_LAYERS) <= supply_pins, "supply pins on M8 and M9",
           f"straps on {', '.join(sorted(supply_layers))}, pins on {', '.join(sorted(supply_pins)) or 'none'}")


def main():
    # A DEF holds no routing layer setting, so that one is read from the floorplan database.
    design = sys.argv[1]
    floorplan = sys.argv[2] if len(sys.argv) > 2 else design
    print(f"check: {design}, utilization from {floorplan}", flush=True)
    block = load(design)
    floorplan_block = load(floorplan) if floorplan != design else block
    check_utilization(floorplan_block)
    macros = find_macros(block)
    check_macros(block, macros)
    check_channels(block, macros)
    check_keepouts(block, macros)
    check_pins(block, macros)
    scan = check_scan(block)
    check_chains(block, scan)
    check_layers(block, floorplan_block if design.endswith(".def") else block)
    print(f"check: {failures} failed", flush=True)
    sys.exit(1 if failures else 0)


main()
