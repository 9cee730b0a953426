# Routed length of every signal net of a database, in um (openroad -python)

import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["LENGTH_DB"])
block = database.getChip().getBlock()
scale = float(block.getDbUnitsPerMicron())
count = 0
with open(os.environ["LENGTH_TABLE"], "w") as table:
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        length = wire.getLength() / scale if wire is not None else 0.0
        table.write(f"{net.getName()}\t{length:.1f}\n")
        count += 1
if count == 0:
    print("FAIL net_lengths: no signal net")
    sys.exit(1)
print(f"net_lengths: {count} nets")
