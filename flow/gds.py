"""Dianthus GDS stream"""

import collections
import os
import re
import sys

import klayout.db as db

# Inputs
def_file, gds_file = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]
top_name = "dianthus"

# Macros without layout
# The kit ships no GDS for the fakeram and fakeregfile macros, so their cells stay empty.
allowed_empty = re.compile(r"fake.*")

# Reader options from the platform's technology
# The technology names its LEF relative to the DEF's folder, and a DEF read from elsewhere then loses every via
# with only a warning. The LEF paths are given whole here.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
lef_files = ["asap7_tech_1x_201209.lef"]
lef_files += [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
lef_files += ["fakeram_256x128.lef", "fakeram7_64x256.lef", "fakeregfile_128x64.lef"]
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in lef_files]
options.lefdef_config.read_lef_with_def = False

# Read the DEF
print(f"gds: reading {def_file}", flush=True)
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: {def_file} has no cell {top_name}")

# Clear the cells drawn from LEF
# The DEF reader draws each cell from its LEF abstract. Only the via cells are kept, so that the kit's GDS gives
# every cell its full layout.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the kit's cell layouts
for flavour in ("R", "L", "SL"):
    path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds")
    print(f"gds: merging {path}", flush=True)
    layout.read(path)

# Keep only the design's cells
stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)

# Check empty and orphan cells
errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    if cell.cell_index() != stream_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: error: {cell.name} is not used by {top_name}")
        errors += 1

# Vias placed by the DEF
# Each via that a net of the DEF places must come through as an instance of its via cell. The cut shapes of each
# layer are counted too.
via_names = set()
with open(os.path.join(lef_dir, lef_files[0])) as handle:
    for line in handle:
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            via_names.add(words[1])
placed = collections.Counter()
section = None
with open(def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "SPECIALNETS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "VIAS" and words[0] == "-":
            via_names.add(words[1])
        elif section in ("SPECIALNETS", "NETS"):
            for previous, word in zip(words, words[1:]):
                if previous == ")" and word in via_names:
                    placed[word] += 1
streamed = collections.Counter()
for instance in stream_top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        streamed[name[4:]] += instance.size() if instance.is_regular_array() else 1
for name in sorted(placed):
    if streamed[name] != placed[name]:
        print(f"gds: error: the DEF places {placed[name]} {name} vias and the stream holds {streamed[name]}")
        errors += 1
print(f"gds: {sum(placed.values())} vias of {len(placed)} kinds placed by the DEF, "
      f"{sum(streamed.values())} in the stream")
for name, layer in (("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45), ("V5", 55), ("V6", 65), ("V7", 75), ("V8", 85)):
    index = stream.find_layer(layer, 0)
    count = 0
    if index is not None:
        iterator = stream_top.begin_shapes_rec(index)
        while not iterator.at_end():
            count += 1
            iterator.next()
    print(f"gds: {name} ({layer}/0) {count} cut shapes")

if errors > 0:
    sys.exit(f"gds: {errors} errors, no stream written")

# Write without time stamps, so that the same DEF gives the same stream
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
stream.write(gds_file, save_options)
print(f"gds: wrote {gds_file}")
