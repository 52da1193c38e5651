import sys

import odb

source, target, description, chain, position = sys.argv[1:6]

# FLOP FROM THE DESCRIPTION
flops = []
current = None
with open(description) as handle:
    for line in handle:
        fields = line.split()
        if line.startswith("CHAIN "):
            current = fields[1]
        elif current == chain and len(fields) > 3 and fields[1] == "flop":
            flops.append(fields[3])
name = flops[int(position) - 1]

# Leave the flop's scan input open, which breaks its chain in two.
db = odb.dbDatabase.create()
odb.read_db(db, source)
flop = db.getChip().getBlock().findInst(name)
if flop is None:
    sys.exit(f"no instance {name} in {source}")
flop.findITerm("SI").disconnect()
odb.write_db(db, target)
print(f"{target}: SI of {name} (chain {chain}, flop {position}) left open")
