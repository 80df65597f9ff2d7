import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def level(inst):
    name = inst.getName()
    master = inst.getMaster().getName()
    if master.startswith("ICG") or "_leaf" in name:
        return "leaf"
    for word in ("branch", "tap", "sram"):
        if f"_{word}" in name:
            return word
    for word in ("group", "arm", "root"):
        if f"_{word}" in name:
            return "top"
    return "leaf"


# each clock net as a star from its driver to its loads, coloured by the driver's level
with open(sys.argv[2], "w") as out:
    die = block.getDieArea()
    out.write(f"die {die.xMin() / dbu} {die.yMin() / dbu} {die.xMax() / dbu} {die.yMax() / dbu}\n")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            out.write(f"macro {box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n")
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        driver = net.getFirstOutput()
        if driver is None:
            continue
        kind = level(driver.getInst())
        x0, y0 = centre(driver.getInst())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            sink = iterm.getInst()
            x1, y1 = centre(sink)
            if kind == "leaf":
                continue
            out.write(f"{kind} {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}\n")
        if kind == "leaf":
            out.write(f"driver {x0 - 0.6:.2f} {y0 - 0.6:.2f} {x0 + 0.6:.2f} {y0 + 0.6:.2f}\n")
