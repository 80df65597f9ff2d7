import csv
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as kdb

# Inputs are compared to 0.01 ps, which covers the rounding of the Liberty's values and of the reports.
# write_timing_model's clock-to-output arcs leave out part of the delay of the net from an output's driver to its
# pin, as if that net were a lumped load at the driver (0.4 to 19.2 ps on run F3). An arc must end no earlier than
# the block's arrival at the driver and no later than its arrival at the pin, with the same 0.01 ps.
TOLERANCE_PS = 0.01
POSITION_TOLERANCE_UM = 0.0005

# The model gives an asynchronous reset a clocked setup arc, where the block bounds the wire to its
# synchronizer with set_max_delay -ignore_clock_latency, so the two are not compared.
UNCOMPARED_INPUTS = {"rst_n", "hresetn"}

CORNERS = ("ss", "ff")
MODES = ("func", "shift")
ROUTED_LAYERS = [f"M{layer}" for layer in range(1, 8)]
GDS_LAYERS = {"M5": 50, "M7": 70, "M9": 90}
GDS_PIN, GDS_LABEL, GDS_DIE = 251, 2, (235, 0)

VIEWS = ["perthite_itd.gds", "perthite_itd.lef", "perthite_itd.v", "perthite_itd_pg.v", "perthite_itd_pins.csv",
         "perthite_itd_scan_chains.tsv"]
VIEWS += [f"perthite_itd_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
VIEWS += [f"perthite_itd_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]

failures = []


def report(item, passed, detail):
    if not passed:
        failures.append(item)
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {detail}")


def bits(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def frozen_order():
    top = []
    for lane in range(4):
        top += [f"lane{lane}_req_valid"] + bits(f"lane{lane}_req_id", 24) + bits(f"lane{lane}_req_tag", 8)
        top += [f"lane{lane}_req_ready", f"lane{lane}_rsp_valid"] + bits(f"lane{lane}_rsp_tag", 8)
        top += bits(f"lane{lane}_rsp_data", 448)
    top += ["fill_req_valid"] + bits("fill_req_id", 24) + ["fill_req_ready"]
    top += ["fill_rsp_valid", "fill_rsp_format"] + bits("fill_rsp_data", 256) + ["fill_rsp_ready"]
    bottom = ["scan_en"] + bits("scan_in", 8) + ["hsel"] + bits("haddr", 12) + bits("htrans", 2) + ["hwrite"]
    bottom += bits("hsize", 3) + bits("hwdata", 32) + ["hready", "clk", "rst_n", "hclk", "hresetn", "hreadyout"]
    bottom += ["hresp"] + bits("hrdata", 32) + bits("scan_out", 8)
    return top, bottom


def core_area():
    text = Path("flow/config.mk").read_text()
    match = re.search(r"^export CORE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text, re.M)
    if not match:
        raise ValueError("flow/config.mk sets no CORE_AREA")
    return [float(value) for value in match.groups()]


def table(path):
    with open(path) as file:
        return list(csv.reader(file, delimiter="\t"))


def region(boxes):
    result = kdb.Region()
    for x0, y0, x1, y1 in boxes:
        result.insert(kdb.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))
    return result.merged()


# views and their checksums
def check_files(views):
    missing = [name for name in VIEWS if not (views / name).is_file() or (views / name).stat().st_size == 0]
    report("files", not missing, f"{len(VIEWS) - len(missing)} of {len(VIEWS)} views present"
           + (f", missing or empty: {missing}" if missing else ""))
    sums = views / "SHA256SUMS"
    if not sums.is_file():
        report("checksums", False, "SHA256SUMS is missing")
        return not missing
    wrong = []
    listed = 0
    for line in sums.read_text().splitlines():
        digest, name = line.split(maxsplit=1)
        listed += 1
        hasher = hashlib.sha256()
        path = views / name.lstrip("*")
        if not path.is_file():
            wrong.append(name)
            continue
        with open(path, "rb") as file:
            for chunk in iter(lambda: file.read(1 << 24), b""):
                hasher.update(chunk)
        if hasher.hexdigest() != digest:
            wrong.append(name)
    report("checksums", listed >= len(VIEWS) and not wrong,
           f"{listed} files listed in SHA256SUMS" + (f", changed since written: {wrong}" if wrong else ", none changed"))
    return not missing


# a top with the same ports that holds one instance of the block
def write_top(pins, path):
    ports = {}
    for row in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", row["pin"])
        base, bit = (match[1], int(match[2])) if match else (row["pin"], None)
        direction, width = ports.get(base, (row["direction"], -1))
        ports[base] = (direction, max(width, bit) if bit is not None else width)
    lines = [f"module handoff_top ({', '.join(ports)});"]
    for base, (direction, high) in ports.items():
        lines.append(f"  {direction} {f'[{high}:0] ' if high >= 0 else ''}{base};")
    lines.append(f"  perthite_itd block ({', '.join(f'.{base}({base})' for base in ports)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def openroad(views, work, side, corner, mode):
    environment = dict(os.environ, HANDOFF_DIR=str(views), HANDOFF_CHECK_DIR=str(work), HANDOFF_CHECK_SIDE=side,
                       HANDOFF_CHECK_CORNER=corner, HANDOFF_CHECK_MODE=mode,
                       LIB_FILES=os.environ["SLOW_LIBS" if corner == "ss" else "FAST_LIBS"])
    log = work / f"{side}_{mode}_{corner}.log"
    with open(log, "w") as file:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 "scripts/check_handoff.tcl"], env=environment, stdout=file, stderr=subprocess.STDOUT,
                                timeout=1800)
    lines = log.read_text().splitlines()
    problems = [line for line in lines if line.startswith("FAIL") or line.startswith("Error")]
    report(f"openroad/{side}/{mode}/{corner}", result.returncode == 0 and not problems,
           "read and timed" if result.returncode == 0 and not problems
           else f"exit {result.returncode}: {problems[:3] or lines[-3:]}")
    return result.returncode == 0 and not problems


# abstract against the pin table, the frozen order and the core
def check_abstract(work, pins, corner):
    rows = table(work / f"lef_func_{corner}.tsv")
    width, height = (float(value) for value in rows[0][1:3])
    lef_pins = defaultdict(list)
    obstructions = defaultdict(list)
    for row in rows[1:]:
        if row[0] == "pin":
            lef_pins[row[1]].append((row[2], row[3], row[4], *map(float, row[5:9])))
        else:
            obstructions[row[1]].append(tuple(map(float, row[2:6])))

    signals = {name: shapes for name, shapes in lef_pins.items() if shapes[0][0] not in ("POWER", "GROUND")}
    by_name = {row["pin"]: row for row in pins}
    misplaced = []
    for name, row in by_name.items():
        shapes = signals.get(name)
        if not shapes or len(shapes) != 1:
            misplaced.append(f"{name} has {len(shapes or [])} shapes")
            continue
        kind, direction, layer, x0, y0, x1, y1 = shapes[0]
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        edge = "top" if y1 >= height - POSITION_TOLERANCE_UM else "bottom" if y0 <= POSITION_TOLERANCE_UM else "none"
        if (layer != row["layer"] or direction.lower() != row["direction"] or edge != row["edge"]
                or abs(centre[0] - float(row["x_um"])) > POSITION_TOLERANCE_UM
                or abs(centre[1] - float(row["y_um"])) > POSITION_TOLERANCE_UM):
            misplaced.append(f"{name} {layer} {direction} {edge} at ({centre[0]:.3f}, {centre[1]:.3f}), "
                             f"table {row['layer']} {row['direction']} {row['edge']} at ({row['x_um']}, {row['y_um']})")
    extra = sorted(set(signals) - set(by_name))
    report("lef/pins", not misplaced and not extra,
           f"{len(signals)} signal pins, each one shape at its place, layer, edge and direction in the pin table"
           if not misplaced and not extra else f"differ from the pin table: {misplaced[:3]}, not in it: {extra[:3]}")

    top, bottom = frozen_order()
    for edge, order, layers in (("top", top, {"M5", "M7"}), ("bottom", bottom, {"M5", "M7"})):
        placed = sorted((shapes[0][3] + shapes[0][5], name) for name, shapes in signals.items()
                        if (shapes[0][6] >= height - POSITION_TOLERANCE_UM) == (edge == "top"))
        names = [name for _, name in placed]
        off_layer = [name for name in names if signals[name][0][2] not in layers]
        first = next((index for index, (have, want) in enumerate(zip(names, order)) if have != want), None)
        in_order = names == order
        report(f"lef/order/{edge}", in_order and not off_layer,
               f"{len(names)} pins on the {edge} edge on M5 and M7, left to right in the frozen order" if in_order
               and not off_layer else f"{len(names)} pins, {len(order)} expected; first difference at position "
               f"{first}: {names[first] if first is not None and first < len(names) else '-'} where "
               f"{order[first] if first is not None and first < len(order) else '-'} belongs; "
               f"off M5 and M7: {off_layer[:3]}")

    supplies = {name: shapes for name, shapes in lef_pins.items() if shapes[0][0] in ("POWER", "GROUND")}
    report("lef/supplies", set(supplies) == {"VDD", "VSS"} and supplies["VDD"][0][0] == "POWER"
           and supplies["VSS"][0][0] == "GROUND" and all(shape[2] == "M9" for shapes in supplies.values()
                                                        for shape in shapes),
           f"VDD and VSS on M9 with {len(supplies.get('VDD', []))} and {len(supplies.get('VSS', []))} shapes"
           if set(supplies) == {"VDD", "VSS"} else f"supply pins {sorted(supplies)}")

    core = region([core_area()])
    uncovered = [layer for layer in ROUTED_LAYERS if not (core - region(obstructions.get(layer, []))).is_empty()]
    report("lef/obstructions", not uncovered,
           f"{', '.join(ROUTED_LAYERS)} blocked over the whole core" if not uncovered
           else f"core not covered on {uncovered}")
    return width, height, lef_pins


# layout pins and labels against the abstract
def check_layout(views, width, height, lef_pins):
    options = kdb.LoadLayoutOptions()
    layers = kdb.LayerMap()
    wanted = [(number, datatype) for number in GDS_LAYERS.values() for datatype in (GDS_PIN, GDS_LABEL)] + [GDS_DIE]
    for index, (number, datatype) in enumerate(wanted):
        layers.map(kdb.LayerInfo(number, datatype), index)
    options.layer_map = layers
    options.create_other_layers = False
    layout = kdb.Layout()
    layout.read(str(views / "perthite_itd.gds"), options)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["perthite_itd"]:
        report("gds/top", False, f"top cells {tops}")
        return
    cell = layout.cell("perthite_itd")
    dbu = layout.dbu

    def shapes(number, datatype):
        index = layout.find_layer(number, datatype)
        return [] if index is None else list(cell.shapes(index).each())

    die = [shape.box for shape in shapes(*GDS_DIE)]
    size_ok = len(die) == 1 and abs(die[0].width() * dbu - width) < POSITION_TOLERANCE_UM \
        and abs(die[0].height() * dbu - height) < POSITION_TOLERANCE_UM and die[0].left == 0 and die[0].bottom == 0
    report("gds/outline", size_ok, f"die {width} x {height} um as in the abstract" if size_ok
           else f"die boxes {[str(box) for box in die]} against {width} x {height} um")

    boxes = defaultdict(list)
    labels = defaultdict(list)
    for layer, number in GDS_LAYERS.items():
        for shape in shapes(number, GDS_PIN):
            if shape.is_box():
                boxes[(layer, shape.property(1))].append(shape.box)
        for shape in shapes(number, GDS_LABEL):
            if shape.is_text():
                labels[(layer, shape.text.string)].append(shape.text.trans.disp)
    points = defaultdict(list)
    for (layer, name), found in labels.items():
        points[name] += [(layer, point) for point in found]
    wrong = []
    for name, pin_shapes in lef_pins.items():
        labelled = False
        for kind, direction, layer, x0, y0, x1, y1 in pin_shapes:
            box = kdb.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
            if box not in boxes.get((layer, name), []):
                wrong.append(f"{name} {layer} ({x0}, {y0}; {x1}, {y1}) has no pin shape")
            labelled |= any(label_layer == layer and box.contains(point) for label_layer, point in points[name])
        if not labelled:
            wrong.append(f"{name} has no label on its pin")
    count = sum(len(shapes) for shapes in lef_pins.values())
    layout_count = sum(len(found) for found in boxes.values())
    report("gds/pins", not wrong and layout_count == count,
           f"{count} pin shapes and {len(lef_pins)} labels as in the abstract" if not wrong and layout_count == count
           else f"{layout_count} pin shapes in the layout, {count} in the abstract; {wrong[:3]}")


# port timing of the model against the block's own
def check_timing(work, views, corner):
    def load(side):
        values = {}
        for row in table(work / f"{side}_func_{corner}.tsv")[1:]:
            values[(row[0], row[2])] = (row[1], None if row[3] == "none" else float(row[3]))
        return values

    block, model = load("block"), load("top")
    differ = {key for key in block if not key[1].startswith("driver")} ^ set(model)
    if differ:
        report(f"lib/{corner}/ports", False, f"ports differ: {sorted(differ)[:4]}")
        return
    inputs, outputs, hold = [], [], []
    for (port, quantity), (direction, value) in block.items():
        if quantity.startswith("driver"):
            continue
        modelled = model[(port, quantity)][1]
        if direction == "input" and quantity.startswith("slack") and port not in UNCOMPARED_INPUTS:
            if (value is None) != (modelled is None):
                inputs.append((float("inf"), port, quantity, value, modelled))
            elif value is not None:
                inputs.append((abs(modelled - value), port, quantity, value, modelled))
        if direction == "output" and quantity.startswith("arrival_max"):
            driver = block[(port, quantity.replace("arrival", "driver"))][1]
            outside = modelled < driver - TOLERANCE_PS or modelled > value + TOLERANCE_PS
            outputs.append((modelled - value, port, quantity, value, modelled, driver, outside))
            early = block[(port, quantity.replace("max", "min"))][1]
            hold.append((modelled - early, port, quantity))
    inputs.sort(reverse=True)
    outputs.sort()
    hold.sort(reverse=True)
    worst = inputs[0]
    report(f"lib/{corner}/inputs", worst[0] <= TOLERANCE_PS,
           f"{len(inputs)} setup and hold slacks of the inputs within {TOLERANCE_PS} ps of the block's, worst "
           f"{worst[0]:.3f} ps ({worst[1]} {worst[2]}); {', '.join(sorted(UNCOMPARED_INPUTS))} not compared")
    outside = [output for output in outputs if output[6]]
    early, late = outputs[0], outputs[-1]
    report(f"lib/{corner}/outputs", bool(outputs) and not outside,
           f"{len(outputs)} clock-to-output arcs between the block's arrival at the driver and at the pin, "
           f"{-late[0]:.3f} to {-early[0]:.3f} ps before the pin ({early[1]} {early[2]} the earliest)"
           if outputs and not outside else f"{len(outside)} of {len(outputs)} arcs outside: "
           + "; ".join(f"{port} {quantity} {modelled:.3f} ps, block {driver:.3f} at the driver and {value:.3f} at the pin"
                       for _, port, quantity, value, modelled, driver, _ in outside[:3]))
    print(f"      the single clock-to-output arc is up to {hold[0][0]:.1f} ps later than the block's earliest "
          f"output change ({hold[0][1]} {hold[0][2]}), so hold at the outputs is not judged on the model")

    # output changes by interface, for hold at the top
    groups = defaultdict(lambda: [float("inf"), float("inf"), float("-inf"), float("-inf")])
    for (port, quantity), (direction, value) in block.items():
        if direction != "output" or value is None or not quantity.startswith("arrival"):
            continue
        entry = groups[re.sub(r"lane\d", "laneN", re.sub(r"\[\d+\]$", "", port))]
        if quantity.startswith("arrival_min"):
            entry[0] = min(entry[0], value)
        else:
            entry[1] = min(entry[1], model[(port, quantity)][1])
            entry[2] = max(entry[2], value)
            entry[3] = max(entry[3], model[(port, quantity)][1])
    print(f"      outputs at {corner}, ps from the clock edge at the pin: block earliest and latest, model earliest and latest")
    for name, (early, model_early, late, model_late) in sorted(groups.items()):
        print(f"      {name:16} {early:8.1f} {late:8.1f} {model_early:8.1f} {model_late:8.1f}")

    text = (views / f"perthite_itd_{corner}.lib").read_text()
    modelled = {}
    for clock in ("clk", "hclk"):
        body = re.search(r'pin\("%s"\) \{(.*?)\n    \}' % clock, text, re.S)
        for kind, rise, fall in re.findall(r'timing_type : (min|max)_clock_tree_path;\s*'
                                           r'cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\);\s*\}\s*'
                                           r'cell_fall\(scalar\) \{\s*values\("([-\d.]+)"\);', body[1] if body else ""):
            modelled[(clock, kind, "rise")] = float(rise)
            modelled[(clock, kind, "fall")] = float(fall)
    measured = {(row[0], row[1], row[2]): float(row[3]) for row in table(work / f"block_clock_{corner}.tsv")}
    differ = [f"{' '.join(key)} {modelled.get(key)} against {value:.3f}" for key, value in measured.items()
              if key not in modelled or abs(modelled[key] - value) > TOLERANCE_PS]
    report(f"lib/{corner}/clock_tree", not differ and len(measured) == 8,
           f"clk {modelled.get(('clk', 'min', 'rise'))} to {modelled.get(('clk', 'max', 'rise'))} ps and hclk "
           f"{modelled.get(('hclk', 'min', 'rise'))} to {modelled.get(('hclk', 'max', 'rise'))} ps at the registers, "
           "as the block gives them" if not differ and len(measured) == 8 else f"differ: {differ[:4]}")


def check_parasitics(work, corner):
    rows = table(work / f"annotation_{corner}.tsv")
    count = int(rows[0][1])
    loaded = [f"{row[1]} ({row[0]})" for row in rows[1:]]
    report(f"spef/{corner}", not loaded,
           f"every loaded net of the netlist annotated ({count} drivers without parasitics drive nothing)"
           if not loaded else f"{len(loaded)} of {count} unannotated drivers drive loads or were not found: {loaded[:3]}")


# constraints read on the model: every finding of check_setup is a reset that the model leaves unclocked
def check_constraints(work, mode, corner):
    findings = []
    for line in (work / f"check_setup_{mode}_{corner}.txt").read_text().splitlines():
        if line.startswith("Warning"):
            findings.append([line, []])
        elif findings and line.strip():
            findings[-1][1].append(line.strip().removeprefix("block/"))
    other = [(heading, names) for heading, names in findings if set(names) - UNCOMPARED_INPUTS]
    report(f"sdc/{mode}/{corner}", not other,
           "read on the model without a warning; check_setup names only the resets" if not other
           else f"check_setup: {other[:2]}")


# netlist with supplies: every cell on VDD and VSS, the same cells as the netlist plus physical ones
def instances(path):
    text = path.read_text()
    found = {}
    for match in re.finditer(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);", text, re.M | re.S):
        found[match[2].strip().lstrip("\\")] = (match[1], match[3])
    header = re.search(r"module perthite_itd \((.*?)\);", text, re.S)
    return found, text, header[1] if header else ""


def check_netlists(views):
    plain, _, _ = instances(views / "perthite_itd.v")
    supplied, text, header = instances(views / "perthite_itd_pg.v")
    unsupplied = [name for name, (cell, pins) in supplied.items()
                  if not re.search(r"\.VDD\(VDD\)", pins) or not re.search(r"\.VSS\(VSS\)", pins)]
    missing = sorted(set(plain) - set(supplied))
    physical = {cell for name, (cell, pins) in supplied.items() if name not in plain}
    signal_cells = {cell for cell in physical if not re.match(r"(FILLER|DECAP|TAPCELL)", cell)}
    ports = "VDD" in header and "VSS" in header and re.search(r"^ inout VDD;", text, re.M) \
        and re.search(r"^ inout VSS;", text, re.M)
    report("netlist/supplies", plain and not unsupplied and not missing and not signal_cells and bool(ports),
           f"{len(supplied)} cells, each on VDD and VSS ports; {len(plain)} of them in the netlist without supplies, "
           f"the rest {', '.join(sorted(physical))[:120]}" if plain and not unsupplied and not missing
           and not signal_cells and ports else f"without supplies: {unsupplied[:3]}, missing: {missing[:3]}, "
           f"extra cells with signals: {sorted(signal_cells)[:3]}, supply ports: {bool(ports)}")
    return plain


def check_scan_table(views, plain):
    rows = table(views / "perthite_itd_scan_chains.tsv")
    lengths = defaultdict(int)
    unknown = []
    for row in rows[1:]:
        name = row[2].replace("\\", "")
        if name not in plain:
            unknown.append(name)
        if row[5] != "lockup":
            lengths[row[0]] += 1
    report("scan_chains", not unknown and len(lengths) == 8 and max(lengths.values()) - min(lengths.values()) <= 1,
           f"{len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} flops, every instance in "
           "the netlist" if lengths and not unknown else f"{len(unknown)} instances not in the netlist: {unknown[:3]}")


def main():
    if len(sys.argv) != 2:
        print("usage: check_handoff.py HANDOFF_DIR")
        return 2
    views = Path(sys.argv[1])
    work = Path(os.environ.get("HANDOFF_CHECK_DIR", "build/handoff_check"))
    work.mkdir(parents=True, exist_ok=True)
    for stale in work.glob("*"):
        stale.unlink()
    for variable in ("TECH_LEF", "CELL_LEFS", "SLOW_LIBS", "FAST_LIBS"):
        if not os.environ.get(variable):
            report("setup", False, f"{variable} is not set")
            return 1

    if not check_files(views):
        print("handoff check: FAIL")
        return 1
    with open(views / "perthite_itd_pins.csv") as file:
        pins = list(csv.DictReader(file))
    write_top(pins, work / "top.v")

    sessions = [("block", corner, "func") for corner in CORNERS]
    sessions += [("top", corner, mode) for corner in CORNERS for mode in MODES]
    with ThreadPoolExecutor(max_workers=4) as pool:
        done = dict(zip(sessions, pool.map(lambda session: openroad(views, work, *session), sessions)))

    if done[("top", "ss", "func")]:
        width, height, lef_pins = check_abstract(work, pins, "ss")
        check_layout(views, width, height, lef_pins)
    for corner in CORNERS:
        if done[("block", corner, "func")]:
            check_parasitics(work, corner)
        if done[("block", corner, "func")] and done[("top", corner, "func")]:
            check_timing(work, views, corner)
        for mode in MODES:
            if done[("top", corner, mode)]:
                check_constraints(work, mode, corner)
    plain = check_netlists(views)
    check_scan_table(views, plain)

    print(f"handoff check: {'FAIL, ' + str(len(failures)) + ' failed' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  check_handoff: {type(error).__name__}: {error}")
        print("handoff check: FAIL")
        sys.exit(1)
