# East-west signal wire over the bank array, by layer, from a routed database.
# Run as: openroad -no_init -python -exit scripts/report_bank_wiring.py DB
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()

banks = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64" and "u_bank" in inst.getName()]
if not banks:
    sys.exit("report_bank_wiring: FAIL no bank macros")
xl = min(box.xMin() for box in banks)
yl = min(box.yMin() for box in banks)
xh = max(box.xMax() for box in banks)
yh = max(box.yMax() for box in banks)


def overlap(low, high, start, end):
    return max(0, min(high, end) - max(low, start))


horizontal = {}
vertical = {}
nets = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    nets += 1
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            box = shape.getBox()
            width = box.xMax() - box.xMin()
            height = box.yMax() - box.yMin()
            if width >= height:
                if yl <= (box.yMin() + box.yMax()) // 2 <= yh:
                    horizontal[layer] = horizontal.get(layer, 0) + overlap(xl, xh, box.xMin(), box.xMax())
            elif xl <= (box.xMin() + box.xMax()) // 2 <= xh:
                vertical[layer] = vertical.get(layer, 0) + overlap(yl, yh, box.yMin(), box.yMax())

if nets == 0:
    sys.exit("report_bank_wiring: FAIL no routed signal nets")
total = sum(horizontal.values())
print(f"Bank array {xl / units:.1f} {yl / units:.1f} {xh / units:.1f} {yh / units:.1f} um, {nets} routed signal nets")
print(f"{'layer':6s} {'east-west um':>13s} {'share':>7s} {'north-south um':>15s}")
for layer in sorted(set(horizontal) | set(vertical), key=lambda name: int(name[1:])):
    east_west = horizontal.get(layer, 0) / units
    print(f"{layer:6s} {east_west:13.0f} {100.0 * horizontal.get(layer, 0) / max(total, 1):6.1f}% {vertical.get(layer, 0) / units:15.0f}")
