import re
import sys
from pathlib import Path

import odb

# Hold repair (repair_timing) names its buffers holdN, and the kit's HB cells are delay cells
# that only hold fixing uses, whatever their name.
HOLD_NAME = re.compile(r"hold\d+$")
DELAY_MASTER = re.compile(r"HB\d")
SLVT_MASTER = re.compile(r"_ASAP7_75t_SL$")


def standard(master):
    kind = master.getType()
    return not master.isBlock() and kind.startswith("CORE") and kind not in ("CORE_SPACER", "CORE_WELLTAP") \
        and not kind.startswith("ENDCAP")


def main(path):
    if not Path(path).is_file():
        print(f"MIX error: database {path} is missing")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        print(f"MIX error: {path} holds no design")
        return 1
    per_micron = block.getDbUnitsPerMicron()
    cells = area = slvt = hold = hold_area = 0
    blocks = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            blocks[master.getName()] = blocks.get(master.getName(), 0) + 1
        if not standard(master):
            continue
        size = master.getWidth() * master.getHeight() / per_micron ** 2
        cells += 1
        area += size
        if SLVT_MASTER.search(master.getName()):
            slvt += 1
        if HOLD_NAME.match(inst.getName()) or DELAY_MASTER.match(master.getName()):
            hold += 1
            hold_area += size
    die = block.getDieArea()
    print(f"MIX die {die.dx() / per_micron:.3f} {die.dy() / per_micron:.3f}")
    for name, count in sorted(blocks.items()):
        print(f"MIX block {name} {count}")
    print(f"MIX cells {cells} area {area:.3f} slvt {slvt} hold {hold} hold_area {hold_area:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
