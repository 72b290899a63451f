# Floorplan picture of a database: macros, cells shaded by unit, pins.
# Run as: openroad -no_init -python -exit scripts/floorplan_picture.py DB PNG
import os
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png_image import write_png  # noqa: E402

SCALE = 3  # pixels per micron

# Units by words of the instance path, first match wins
UNITS = [
    ("ingress", "u_prof_ingress", (230, 159, 0)),
    ("power lanes", "u_power_lane", (240, 228, 66)),
    ("bank control", "u_bank_ctrl", (86, 180, 233)),
    ("noise floor", "u_noise_floor", (0, 158, 115)),
    ("peak search", "u_peak_search", (0, 114, 178)),
    ("hypothesis table", "u_hyp_table", (213, 94, 0)),
    ("descent", "u_descent", (204, 121, 167)),
    ("scheduler", "u_child_sched", (160, 100, 60)),
    ("beam commands", "u_beam_cmd", (120, 60, 160)),
    ("report unit", "u_report_unit", (200, 40, 60)),
    ("configuration", "u_cfg", (90, 90, 40)),
]
BACKGROUND = (255, 255, 255)
ROWS = (238, 238, 238)
OTHER = (185, 185, 185)
MACRO = (70, 70, 70)
MACRO_EDGE = (0, 0, 0)
PIN = (220, 0, 0)


def main(db_path, png_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.xMax() / units * SCALE) + 1
    height = int(die.yMax() / units * SCALE) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def fill(box, colour, edge=None, least=1):
        xl, yl = int(box.xMin() / units * SCALE), int(box.yMin() / units * SCALE)
        xh, yh = max(xl + least, int(box.xMax() / units * SCALE)), max(yl + least, int(box.yMax() / units * SCALE))
        xl, yl = min(xl, width - least), min(yl, height - least)
        image[height - yh:height - yl, xl:xh] = colour
        if edge is not None:
            image[height - yh:height - yl, xl] = edge
            image[height - yh:height - yl, xh - 1] = edge
            image[height - yh, xl:xh] = edge
            image[height - yl - 1, xl:xh] = edge

    for row in block.getRows():
        fill(row.getBBox(), ROWS)
    counts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
            continue
        name = inst.getName().replace("\\", "")
        colour = OTHER
        for label, word, shade in UNITS:
            if word in name:
                colour = shade
                counts[label] = counts.get(label, 0) + 1
                break
        fill(inst.getBBox(), colour)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), MACRO, MACRO_EDGE)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                fill(box, PIN, least=3)
    write_png(png_path, image)
    for label, word, shade in UNITS:
        print(f"{label:18s} {counts.get(label, 0):6d} cells, colour #{shade[0]:02x}{shade[1]:02x}{shade[2]:02x}")


main(sys.argv[1], sys.argv[2])
