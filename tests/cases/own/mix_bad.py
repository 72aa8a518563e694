import re
import sys
from pathlib import Path

import odb

# A level with every cell on SLVT and hold buffers worth a quarter of its cell area, from any
# placed database. The same database stands for both partitions, and a copy with the four
# banks and the ingress as empty blocks stands for the top.
source, folder = sys.argv[1], Path(sys.argv[2])
if not Path(source).is_file():
    sys.exit(f"MIX-BAD database {source} is missing")
folder.mkdir(parents=True, exist_ok=True)

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
per_micron = block.getDbUnitsPerMicron()

# EVERY CELL ON SLVT
swapped = 0
area = 0.0
for inst in list(block.getInsts()):
    master = inst.getMaster()
    if master.isBlock() or not master.getType().startswith("CORE") or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    area += master.getWidth() * master.getHeight() / per_micron ** 2
    twin = db.findMaster(re.sub(r"_ASAP7_75t_(R|L)$", "_ASAP7_75t_SL", master.getName()))
    if twin is not None and twin.getName() != master.getName():
        inst.swapMaster(twin)
        swapped += 1

# HOLD BUFFERS
buffer = db.findMaster("BUFx2_ASAP7_75t_SL")
size = buffer.getWidth() * buffer.getHeight() / per_micron ** 2
added = 0
while added * size < 0.35 * area:
    odb.dbInst_create(block, buffer, f"hold{900000 + added}")
    added += 1
odb.write_db(db, str(folder / "partition.odb"))

# TOP
library = odb.dbLib.create(db, "partitions", db.getTech()) if hasattr(odb.dbLib, "create") else \
    odb.dbLib_create(db, "partitions", db.getTech())
for name, instances in (("zrop_bank", [f"u_bank{index}" for index in range(4)]), ("zrop_ingress", ["u_ingress"])):
    master = odb.dbMaster_create(library, name)
    master.setType("BLOCK")
    master.setWidth(10 * per_micron)
    master.setHeight(10 * per_micron)
    master.setFrozen()
    for instance in instances:
        odb.dbInst_create(block, master, instance)
# A die of 300 x 300 um, over the bounding-box target.
block.setDieArea(odb.Rect(0, 0, 300 * per_micron, 300 * per_micron))
odb.write_db(db, str(folder / "top.odb"))
print(f"MIX-BAD {swapped} cells swapped to SLVT, {added} hold buffers added, written to {folder}")
