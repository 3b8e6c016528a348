import argparse
import sys

import odb

# share of SLVT cells among the placed standard cells (fill, taps and memories aside)
parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--limit", type=float, default=28.0)
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()

counts = {"L": 0, "SL": 0, "R": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() != "CORE":
        continue
    flavour = master.getName().rsplit("_", 1)[-1]
    if flavour in counts:
        counts[flavour] += 1
total = sum(counts.values())
share = 100.0 * counts["SL"] / total
print("cells %d: LVT %d, SLVT %d, RVT %d; SLVT share %.1f%% (limit %.0f%%)" % (total, counts["L"], counts["SL"], counts["R"], share, arguments.limit))
sys.exit(0 if share <= arguments.limit else 1)
