"""Cell growth from stage to stage."""

# openroad -no_init -python -exit flow/stage_cells.py STAGE.odb ...

import collections
import re
import sys

import odb

CLASSES = [
    ("flip-flops", re.compile(r"^(DFF|SDF)")),
    ("clock gates", re.compile(r"^ICG")),
    ("hold buffers", re.compile(r"^HB")),
    ("buffers", re.compile(r"^BUF")),
    ("inverters", re.compile(r"^INV")),
    ("tie cells", re.compile(r"^TIE")),
    ("taps", re.compile(r"^TAPCELL")),
    ("fillers and decaps", re.compile(r"^(FILLER|DECAP)")),
    ("logic", re.compile(r"_ASAP7_75t_")),
]


def class_of(master):
    for label, pattern in CLASSES:
        if pattern.search(master):
            return label
    return "macros"


def origin_of(name):
    # Name the tool step from the instance name's leading word
    match = re.match(r"([A-Za-z]+)", name.split("/")[-1])
    return match.group(1) if match else "_"


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()}


def main(paths):
    if not paths:
        print("stage cells: FAIL, no database given")
        return 1
    previous = None
    for path in paths:
        try:
            cells = read(path)
        except Exception as error:
            print(f"stage cells: FAIL, cannot read {path}: {error}")
            return 1
        classes = collections.Counter(class_of(master) for master in cells.values())
        placed = sum(count for label, count in classes.items() if label not in ("macros", "fillers and decaps"))
        print(f"stage cells: {path}: {len(cells)} instances, {placed} cells without fillers and macros")
        for label, _ in CLASSES + [("macros", None)]:
            print(f"stage cells:   {label:<20}{classes[label]:>8}")
        if previous is not None:
            added = collections.Counter()
            removed = collections.Counter()
            resized = collections.Counter()
            for name, master in cells.items():
                if name not in previous:
                    added[(class_of(master), origin_of(name))] += 1
                elif previous[name] != master and class_of(previous[name]) != class_of(master):
                    resized[(class_of(previous[name]), class_of(master))] += 1
            for name, master in previous.items():
                if name not in cells:
                    removed[(class_of(master), origin_of(name))] += 1
            print(f"stage cells:   added {sum(added.values())}, removed {sum(removed.values())}")
            for (label, origin), count in sorted(added.items(), key=lambda item: -item[1]):
                print(f"stage cells:     + {count:>6} {label} named {origin}*")
            for (label, origin), count in sorted(removed.items(), key=lambda item: -item[1]):
                print(f"stage cells:     - {count:>6} {label} named {origin}*")
            for (before, after), count in sorted(resized.items(), key=lambda item: -item[1]):
                print(f"stage cells:     ~ {count:>6} {before} swapped to {after}")
        previous = cells
    return 0


sys.exit(main(sys.argv[1:]))
