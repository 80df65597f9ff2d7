import os
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# units by instance name
# Flat synthesis keeps register names only, so combinational cells outside the decoder fall into "other".
units = [
    ("decoder", re.compile(r"^decode/")),
    ("lane", re.compile(r"^gen_lane\\?\[")),
    ("bank", re.compile(r"^gen_bank\\?\[")),
    ("sched", re.compile(r"^sched\.")),
    ("missq", re.compile(r"^missq\.")),
    ("ahb", re.compile(r"^ahb\.")),
]


def box(shape):
    return f"{shape.xMin() / dbu:.3f} {shape.yMin() / dbu:.3f} {shape.xMax() / dbu:.3f} {shape.yMax() / dbu:.3f}"


with open(sys.argv[2], "w") as out:
    out.write(f"die {box(block.getDieArea())}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            continue
        if master.isBlock():
            unit = "macro"
        else:
            unit = next((name for name, pattern in units if pattern.search(inst.getName())), "other")
        out.write(f"{unit} {box(inst.getBBox())}\n")
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                out.write(f"pin {box(shape)}\n")
