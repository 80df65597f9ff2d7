import re
import sys
from pathlib import Path

import odb

# targets and tolerances
# utilization may move 3 points from the trial synthesis that sized the outline, and a channel narrower than 25 um
# can no longer hold a bank's logic and its SRAM hold buffers
UTILIZATION = (45.0, 51.0)
ASPECT = (1.7, 1.9)
HALO_UM = 2.0
CHANNEL_UM = 25.0
SLVT_SHARE = 0.35
CHAINS = 8
SRAM = "fakeram7_64x256"
SRAM_COUNT = 8
STRAP_CLEARANCE_UM = 1.0

results = []


def report(item, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {detail}")


def settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*(?:#.*)?$", line)
        if match:
            values[match[1]] = match[2]
    return values


def load(path):
    if not Path(path).is_file():
        raise FileNotFoundError(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise ValueError(f"{path} holds no design")
    return block


def logic_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not inst.isPhysicalOnly()
            and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL")]


def top_edge_order():
    order = []
    for lane in range(4):
        order += [f"lane{lane}_req_valid"]
        order += [f"lane{lane}_req_id[{bit}]" for bit in range(24)]
        order += [f"lane{lane}_req_tag[{bit}]" for bit in range(8)]
        order += [f"lane{lane}_req_ready", f"lane{lane}_rsp_valid"]
        order += [f"lane{lane}_rsp_tag[{bit}]" for bit in range(8)]
        order += [f"lane{lane}_rsp_data[{bit}]" for bit in range(448)]
    order += ["fill_req_valid"] + [f"fill_req_id[{bit}]" for bit in range(24)] + ["fill_req_ready"]
    order += ["fill_rsp_valid", "fill_rsp_format"] + [f"fill_rsp_data[{bit}]" for bit in range(256)] + ["fill_rsp_ready"]
    return order


def floorplan_checks(block):
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in logic_cells(block))
    macros = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in block.getInsts() if inst.getMaster().isBlock())
    utilization = 100.0 * (cells + macros) / core_area
    report("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
           f"{utilization:.1f}% of the core at floorplan, cells and macros (target 48, {UTILIZATION[0]:g} to {UTILIZATION[1]:g})")

    aspect = core.dx() / core.dy()
    report("aspect", ASPECT[0] <= aspect <= ASPECT[1],
           f"core {core.dx() / micron:.1f} x {core.dy() / micron:.1f} um, {aspect:.2f}:1 (target 1.8, {ASPECT[0]} to {ASPECT[1]})")


def macro_checks(block, legal):
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    report("sram_count", len(srams) == SRAM_COUNT, f"{len(srams)} instances of {SRAM} (expected {SRAM_COUNT})")
    if not srams:
        return

    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in srams if inst.getOrient() not in ("R0", "MY")]
    unplaced = [inst.getName() for inst in srams if not inst.isPlaced()]
    report("sram_orientation", not wrong and not unplaced,
           "every SRAM placed in R0 or MY" if not wrong and not unplaced else f"wrong: {wrong[:4]}, unplaced: {unplaced[:4]}")

    halo = int(HALO_UM * micron)
    boxes = {inst.getName(): inst.getBBox() for inst in srams}
    outside = [name for name, box in boxes.items()
               if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax()]
    overlapping = [f"{first}/{second}" for first in boxes for second in boxes if first < second
                   and boxes[first].xMin() - halo < boxes[second].xMax() and boxes[second].xMin() - halo < boxes[first].xMax()
                   and boxes[first].yMin() - halo < boxes[second].yMax() and boxes[second].yMin() - halo < boxes[first].yMax()]
    rows = []
    for row in block.getRows():
        area = row.getBBox()
        for name, box in boxes.items():
            if (area.xMax() > box.xMin() - halo and area.xMin() < box.xMax() + halo
                    and area.yMax() > box.yMin() - halo and area.yMin() < box.yMax() + halo):
                rows.append(f"{row.getName()} at {name}")
    report("sram_rows", not rows, f"no placement row within {HALO_UM:g} um of an SRAM" if not rows else f"rows in a keep-out: {len(rows)} {rows[:3]}")

    intruders = []
    for inst in block.getInsts() if legal else []:
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for name, box in boxes.items():
            if (cell.xMax() > box.xMin() - halo and cell.xMin() < box.xMax() + halo
                    and cell.yMax() > box.yMin() - halo and cell.yMin() < box.yMax() + halo):
                intruders.append(f"{inst.getName()} at {name}")
    judged = "cell or other SRAM" if legal else "other SRAM (cells are not legalized yet)"
    report("sram_halo", not outside and not overlapping and not intruders,
           f"every SRAM inside the core, with no {judged} within {HALO_UM:g} um" if not outside and not overlapping and not intruders
           else f"beyond the core: {outside[:3]}, SRAMs too close: {overlapping[:3]}, cells in a keep-out: {len(intruders)} {intruders[:3]}")

    sides = {}
    for inst in srams:
        box = inst.getBBox()
        pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
        middle = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
        sides[inst.getName()] = "left" if middle < (box.xMin() + box.xMax()) / 2 else "right"
    faults = []
    for inst in srams:
        name = inst.getName()
        box = boxes[name]
        side = sides[name]
        across = [other for other in boxes if other != name
                  and boxes[other].yMin() < box.yMax() and box.yMin() < boxes[other].yMax()
                  and (boxes[other].xMax() <= box.xMin() if side == "left" else boxes[other].xMin() >= box.xMax())]
        if side == "left":
            neighbour = max(across, key=lambda other: boxes[other].xMax(), default=None)
            gap = box.xMin() - (boxes[neighbour].xMax() if neighbour else core.xMin())
        else:
            neighbour = min(across, key=lambda other: boxes[other].xMin(), default=None)
            gap = (boxes[neighbour].xMin() if neighbour else core.xMax()) - box.xMax()
        if gap < CHANNEL_UM * micron:
            faults.append(f"{name} pins {side} face {gap / micron:.1f} um")
        elif neighbour is None or sides[neighbour] == side:
            faults.append(f"{name} pins {side} face no SRAM that faces back")
    report("sram_channels", not faults,
           f"every SRAM's pins face a channel of at least {CHANNEL_UM:g} um shared with the SRAM across it" if not faults else "; ".join(faults[:4]))


def strap_checks(block):
    micron = block.getDbUnitsPerMicron()
    srams = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    straps = [box for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
              for swire in net.getSWires() for box in swire.getWires()
              if not box.isVia() and box.getTechLayer().getName() == "M5"]
    if not srams or not straps:
        report("sram_straps", False, f"{len(srams)} SRAMs and {len(straps)} M5 straps found")
        return
    closest = None
    near = set()
    for sram in srams:
        for side in (sram.xMin(), sram.xMax()):
            for strap in straps:
                if strap.yMin() >= sram.yMax() or strap.yMax() <= sram.yMin():
                    continue
                gap = max(strap.xMin() - side, side - strap.xMax(), 0) / micron
                closest = gap if closest is None else min(closest, gap)
                if gap < STRAP_CLEARANCE_UM:
                    near.add((side, strap.xMin(), strap.xMax()))
    listed = [f"{left / micron:.3f} to {right / micron:.3f} by the side at {side / micron:.3f}" for side, left, right in sorted(near)]
    report("sram_straps", not near,
           f"every M5 strap at least {STRAP_CLEARANCE_UM:g} um from the SRAM sides (closest {closest:.3f} um)" if not near
           else f"{len(near)} M5 straps within {STRAP_CLEARANCE_UM:g} um of an SRAM side, closest {closest:.3f} um: {listed[:4]}")


def pin_checks(block):
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    places = {}
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            unplaced.append(bterm.getName())
            continue
        places[bterm.getName().replace("\\", "")] = boxes[0]
    report("pins_placed", not unplaced and places, f"{len(places)} pins placed" if not unplaced else f"unplaced: {unplaced[:5]}")

    order = top_edge_order()
    missing = [name for name in order if name not in places]
    if missing:
        report("pins_top", False, f"{len(missing)} lane and fill pins missing: {missing[:4]}")
        return
    off_edge = [name for name in order if places[name].yMax() != die.yMax()]
    layers = [f"{name} {places[name].getTechLayer().getName()}" for name in order
              if places[name].getTechLayer().getName() not in ("M5", "M7")]
    out_of_order = [f"{before} before {after}" for before, after in zip(order, order[1:])
                    if places[before].xMin() + places[before].xMax() > places[after].xMin() + places[after].xMax()]
    report("pins_top", not off_edge and not layers and not out_of_order,
           f"{len(order)} lane and fill pins on the top edge on M5 and M7, left to right in interface order (equal x allowed across layers)"
           if not off_edge and not layers and not out_of_order
           else f"not reaching the top edge: {off_edge[:3]}, other layers: {layers[:3]}, out of order: {out_of_order[:3]}")

    others = sorted(set(places) - set(order))
    off_bottom = [name for name in others if places[name].yMin() != die.yMin()]
    report("pins_bottom", not off_bottom,
           f"the other {len(others)} pins on the bottom edge" if not off_bottom else f"off the bottom edge: {off_bottom[:5]}")
    spread = (max(places[name].xMax() for name in order) - min(places[name].xMin() for name in order)) / micron
    print(f"      top-edge pins span {spread:.1f} um of {die.dx() / micron:.1f}")


def chain_checks(block):
    def reached(net, seen):
        found = [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if (master.startswith("SDFH") and pin == "SI") or (master.startswith("DLL") and pin == "D"):
                found.append(("cell", inst))
            elif re.match(r"(BUF|HB|INV)", master) and inst.getName() not in seen:
                seen.add(inst.getName())
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        found += reached(out.getNet(), seen)
        return found

    def output_net(inst):
        for iterm in inst.getITerms():
            if iterm.isOutputSignal():
                return iterm.getNet()
        return None

    lengths = []
    visited = set()
    faults = []
    for index in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if scan_in is None or scan_in.getNet() is None:
            faults.append(f"scan_in[{index}] is missing or unconnected")
            lengths.append(-1)
            continue
        net = scan_in.getNet()
        length = 0
        while True:
            targets = reached(net, set())
            if targets == [("port", f"scan_out[{index}]")]:
                break
            if len(targets) != 1 or targets[0][0] != "cell" or targets[0][1].getName() in visited:
                names = [target[1] if target[0] == "port" else target[1].getName() for target in targets]
                faults.append(f"chain {index} leads after {length} flops to {names[:3] or 'nothing'}")
                length = -1
                break
            inst = targets[0][1]
            visited.add(inst.getName())
            if inst.getMaster().getName().startswith("SDFH"):
                length += 1
            net = output_net(inst)
            if net is None:
                faults.append(f"chain {index} ends at {inst.getName()}")
                length = -1
                break
        lengths.append(length)
    flops = [inst.getName() for inst in block.getInsts() if re.match(r"(SDFH|SDFL|DFF)", inst.getMaster().getName())]
    loose = [name for name in flops if name not in visited]
    even = min(lengths) >= 0 and max(lengths) - min(lengths) <= 1
    passed = not faults and not loose and even and sum(lengths) > 0
    report("scan_chains", passed, f"{CHAINS} chains of {lengths} flops, every flop in a chain" if passed
           else f"lengths {lengths}; {'; '.join(faults[:3])}; flops outside the chains: {len(loose)} {loose[:3]}")


def vt_checks(block):
    cells = logic_cells(block)
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    report("slvt_share", share <= SLVT_SHARE, f"{slvt} of {len(cells)} cells are SLVT, {100 * share:.1f}% (at most {100 * SLVT_SHARE:g}%)")


def settings_checks(values):
    layer = values.get("MAX_ROUTING_LAYER")
    report("max_routing_layer", layer == "M7", f"MAX_ROUTING_LAYER is {layer} (M7 expected)")


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python -exit scripts/check_targets.py RESULTS_DIR FLOW_CONFIG")
        return 2
    folder = Path(sys.argv[1])
    floorplan_block = []

    def floorplan_design():
        if not floorplan_block:
            floorplan_block.append(load(folder / "2_floorplan.odb"))
        return floorplan_block[0]

    steps = [
        ("settings", lambda: settings_checks(settings(sys.argv[2]))),
        ("floorplan", lambda: floorplan_checks(floorplan_design())),
        ("straps", lambda: strap_checks(floorplan_design())),
    ]
    stages = ["6_final.odb", "3_place.odb", "3_3_place_gp.odb"]
    placed = next((folder / name for name in stages if (folder / name).is_file()), folder / stages[-1])
    placed_block = []

    def placed_design():
        if not placed_block:
            placed_block.append(load(placed))
            print(f"      placed database: {placed}")
        return placed_block[0]

    steps += [
        ("macros", lambda: macro_checks(placed_design(), placed.name != "3_3_place_gp.odb")),
        ("pins", lambda: pin_checks(placed_design())),
        ("scan", lambda: chain_checks(placed_design())),
        ("vt", lambda: vt_checks(placed_design())),
    ]
    for name, step in steps:
        try:
            step()
        except Exception as error:
            report(name, False, f"could not be checked: {error}")
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


sys.exit(main())
