"""Bad layout for the floorplan check"""

import sys

import odb

# Load the placed database
source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# Turn the reference raw tile's pins away from the accumulator body
macro = next(inst for inst in block.getInsts() if inst.getName().startswith("u_ref_raw"))
macro.setPlacementStatus("PLACED")
macro.setOrient("MY")
print(f"bad layout: {macro.getName()} turned to MY")

odb.write_db(database, target)
