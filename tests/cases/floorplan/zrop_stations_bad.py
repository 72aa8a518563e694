import sys
from pathlib import Path

import odb

# One register of bank 2's S2 station moves to the hub's southwest corner, on any placed top.
source, target = sys.argv[1], Path(sys.argv[2])
if not Path(source).is_file():
    sys.exit(f"STATIONS-BAD database {source} is missing")
target.parent.mkdir(parents=True, exist_ok=True)

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
moved = None
for inst in block.getInsts():
    if inst.getName().replace("\\", "").startswith("g_channel[2].u_s2/") and inst.getMaster().getName().startswith("SDF"):
        core = block.getCoreArea()
        inst.setLocation(core.xMin() + 10 * block.getDbUnitsPerMicron(), core.yMin())
        moved = inst.getName()
        break
if moved is None:
    sys.exit("STATIONS-BAD no register of bank 2's S2 station")
odb.write_db(db, str(target))
print(f"STATIONS-BAD moved {moved} to the hub")
