import sys

import odb

HOLD_SHARE_MAX = 0.08                  # of standard-cell area
HOLD_PREFIX = "hold"                   # the resizer's name for the buffers of hold repair
HOLD_MASTERS = "HB"                    # delay cells, which the flow frees for hold repair alone
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def is_logic(master):
    return (not master.isBlock() and master.getType() not in PHYSICAL_TYPES
            and not master.getName().startswith(PHYSICAL_PREFIXES))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: hold_buffer_share.py DATABASE")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_logic(master):
            continue
        area = master.getWidth() * master.getHeight() / micron / micron
        cell_area += area
        if inst.getName().startswith(HOLD_PREFIX) or master.getName().startswith(HOLD_MASTERS):
            hold_area += area
            hold_count += 1
    if cell_area == 0.0:
        sys.exit("FAIL hold buffers: the database holds no standard cell")

    share = hold_area / cell_area
    print(f"hold buffers: {hold_count} cells, {hold_area:.1f} um2 of {cell_area:.1f} um2 "
          f"standard-cell area, {100 * share:.2f}%")
    if share > HOLD_SHARE_MAX:
        print(f"FAIL hold buffers take {100 * share:.2f}% of cell area, over {100 * HOLD_SHARE_MAX:.0f}%")
        sys.exit(1)
    print("PASS hold buffer share")


main()
