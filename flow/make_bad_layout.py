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

# Move the luma store 5 um in from the west edge, neither flush nor 14 um clear
macro = next(inst for inst in block.getInsts() if inst.getName().startswith("u_luma_store"))
x, y = macro.getLocation()
macro.setPlacementStatus("PLACED")
macro.setLocation(x + 5 * block.getDbUnitsPerMicron(), y)
print(f"bad layout: {macro.getName()} moved 5 um east")

# Shift the core reset synchronizer's second stage from its own output, so that its chain breaks there
flop = block.findInst("u_rst_core.stage2$_DFF_P_")
flop.findITerm("SI").disconnect()
flop.findITerm("SI").connect(flop.findITerm("QN").getNet())
print(f"bad layout: {flop.getName()} shifts from its own output")

odb.write_db(database, target)
