import sys

import odb

source_path, target_path = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source_path)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
TARGET_SHARE = 0.10                    # of standard-cell area, over the check's 8%


def area(master):
    return master.getWidth() * master.getHeight() / micron / micron


def is_logic(master):
    return (not master.isBlock() and master.getType() not in PHYSICAL_TYPES
            and not master.getName().startswith(PHYSICAL_PREFIXES))


# Hold repair that ran away. Every hold buffer becomes a BUFx24, about four times the area of an HB cell,
# with the same pins. A run with few hold buffers stays under the bar after that, so unconnected delay
# cells, named as the resizer names its hold buffers, are then added until they take 10% of the cell area.
large = database.findMaster("BUFx24_ASAP7_75t_L")
delay = database.findMaster("HB4xp67_ASAP7_75t_L")
for inst in block.getInsts():
    if inst.getName().startswith("hold"):
        inst.swapMaster(large)

cell_area = 0.0
hold_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if is_logic(master):
        cell_area += area(master)
        if inst.getName().startswith("hold"):
            hold_area += area(master)

added = 0
while hold_area <= TARGET_SHARE * cell_area:
    odb.dbInst.create(block, delay, f"hold_case_{added}")
    hold_area += area(delay)
    cell_area += area(delay)
    added += 1
print(f"large hold buffers: {added} delay cells added, {100 * hold_area / cell_area:.2f}% of cell area")

odb.write_db(database, target_path)
