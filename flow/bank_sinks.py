# Read registers beyond each bank's far edge. For every bank output pin, the cells that it reaches through
# buffers and delay cells are its sinks. A sink counts when it lies past the bank's edge opposite the pin. Prints
# one line per bank with the count, the farthest sink by Manhattan distance, and the first six names.
# Usage: openroad -python -exit flow/bank_sinks.py DATABASE.odb
import sys

import odb


def sinks(net, seen):
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if inst.getName() in seen:
            continue
        seen.add(inst.getName())
        if master.startswith("sg13g2_buf") or master.startswith("sg13g2_dlygate"):
            output = [t for t in inst.getITerms() if t.isOutputSignal()][0].getNet()
            yield from sinks(output, seen)
        elif not master.startswith("sg13g2_antenna"):
            yield iterm


db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
if db is None:
    sys.exit(f"cannot read {sys.argv[1]}")
banks = 0
for bank in db.getChip().getBlock().getInsts():
    if not bank.getMaster().isBlock():
        continue
    banks += 1
    box = bank.getBBox()
    beyond = []
    farthest = 0
    for pin in bank.getITerms():
        if not pin.getMTerm().getName().startswith("A_DOUT") or pin.getNet() is None:
            continue
        _, px, py = pin.getAvgXY()
        pins_on_top = py > (box.yMin() + box.yMax()) / 2
        for sink in sinks(pin.getNet(), set()):
            sx, sy = sink.getInst().getLocation()
            farthest = max(farthest, abs(sx - px) + abs(sy - py))
            if (pins_on_top and sy < box.yMin()) or (not pins_on_top and sy > box.yMax()):
                beyond.append(sink.getInst().getName().replace("\\", "").split("/")[-1])
    print(f"BANK {bank.getName().replace(chr(92), ''):45s} {str(bank.getOrient()):3s} sinks beyond the far edge "
          f"{len(beyond):3d}, farthest {farthest / 1000:5.0f} um {' '.join(beyond[:6])}")
if banks != 9:
    sys.exit(f"FAIL: {banks} banks found, 9 expected")
