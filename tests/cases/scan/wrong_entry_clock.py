import sys

import odb

source, target, latch_name, bank_name = sys.argv[1:5]

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
latch = block.findInst(latch_name)
bank = block.findInst(bank_name)
if latch is None or bank is None:
    sys.exit(f"{source} has no {latch_name if latch is None else bank_name}")

# Clock the entry latch from another partition's clock pin net, which is on another phase.
clock = latch.findITerm("CLK")
clock.disconnect()
clock.connect(bank.findITerm("clk").getNet())
odb.write_db(db, target)
print(f"{target}: {latch_name} clocked from {bank_name}/clk")
