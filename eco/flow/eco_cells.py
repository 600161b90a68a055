import json
import sys

import odb

released, eco, out = sys.argv[1:]
db = odb.dbDatabase.create()
odb.read_db(db, released)
names = {inst.getName() for inst in db.getChip().getBlock().getInsts()}
db = odb.dbDatabase.create()
odb.read_db(db, eco)
cells = []
for inst in db.getChip().getBlock().getInsts():
    if inst.getName() not in names and not inst.getName().startswith("FILLER"):
        box = inst.getBBox()
        cells.append([inst.getName(), box.xMin() / 1000, box.yMin() / 1000, box.xMax() / 1000, box.yMax() / 1000])
json.dump(cells, open(out, "w"), indent=1)
print(f"{len(cells)} new cells in {eco}")
