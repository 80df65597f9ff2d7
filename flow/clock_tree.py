import math
import os
import re
import sys

import numpy as np
import odb
from openroad import Design, Tech

results = os.environ["RESULTS_DIR"]
source_db = os.environ.get("CLOCK_TREE_INPUT", f"{results}/3_place.odb")
target_db = os.environ.get("CLOCK_TREE_OUTPUT", f"{results}/4_1_tree.odb")

tech = Tech()
design = Design(tech)
design.readDb(source_db)
db = tech.getDB()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def tcl(command):
    return design.evalTclString(command)


def master(name):
    found = db.findMaster(name)
    if found is None:
        raise SystemExit(f"clock tree: no cell {name}")
    return found


def micron(value):
    return value / dbu


def location(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        x, y = iterm.getInst().getLocation()
    return micron(x), micron(y)


# libraries and constraints for the arrival estimates
tcl("suppress_message STA 1212")
for library in os.environ["LIB_FILES"].split():
    tcl(f"read_liberty {library}")
tcl(f"source $::env(PLATFORM_DIR)/setRC.tcl")
tcl("set_wire_rc -clock -layer M5")
tcl("set ::clock_tree_built 1")
tcl(f"read_sdc {os.environ['FLOW_SDC']}")
tcl("set_propagated_clock [all_clocks]")

buffer_cell = {size: master(f"BUFx{size}_ASAP7_75t_L") for size in ("2", "4", "6f", "8", "12", "16f")}
gate_cell = {size: master(f"ICGx{size}_ASAP7_75t_L") for size in (1, 2, 3, 4, 5)}
core = block.getCoreArea()
core_box = (micron(core.xMin()), micron(core.yMin()), micron(core.xMax()), micron(core.yMax()))
created = []


def new_buffer(size, name, x, y):
    inst = odb.dbInst_create(block, buffer_cell[size], name)
    x = min(max(x, core_box[0] + 1), core_box[2] - 2)
    y = min(max(y, core_box[1] + 1), core_box[3] - 2)
    inst.setLocation(int(x * dbu), int(y * dbu))
    inst.setPlacementStatus("PLACED")
    created.append(inst)
    return inst


def new_net(name):
    net = odb.dbNet_create(block, name)
    net.setSigType("CLOCK")
    return net


def output_of(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())


def input_of(inst, pin="A"):
    return inst.findITerm(pin)


def drive(inst, name):
    net = new_net(f"{name}_net")
    output_of(inst).connect(net)
    return net


def attach(iterm, net):
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(net)


# sinks of each clock
# A clock gate's registers are found behind it, and every sink is placed in a region by its own location.
def sinks_of(net):
    registers, gates, memories = [], [], []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            gated = output_of(inst).getNet()
            pins = [t for t in gated.getITerms() if not t.isOutputSignal()]
            for pin in pins:
                if not pin.getInst().getMaster().isSequential() or pin.getInst().getMaster().getName().startswith("ICG"):
                    raise SystemExit(f"clock tree: {inst.getName()} drives {pin.getInst().getName()}, not a register")
            for pin in ("ENA", "SE"):
                if inst.findITerm(pin).getNet() is None:
                    raise SystemExit(f"clock tree: {inst.getName()}/{pin} is not connected")
            gates.append((inst, pins))
        elif inst.getMaster().isBlock():
            memories.append(iterm)
        else:
            registers.append(iterm)
    return registers, gates, memories


# regions
# Sinks are cut in two along the longer side of their box, at the median, until each part holds about
# as many sinks as the others.
def bisect(points, indices, parts):
    if parts == 1:
        return [indices]
    chosen = points[indices]
    spans = chosen.max(axis=0) - chosen.min(axis=0)
    axis = 0 if spans[0] >= spans[1] else 1
    order = indices[np.argsort(chosen[:, axis], kind="stable")]
    cut = len(order) * (parts // 2) // parts
    return bisect(points, order[:cut], parts // 2) + bisect(points, order[cut:], parts - parts // 2)


def clusters(points, capacity, span=None):
    indices = np.arange(len(points))
    parts = max(1, math.ceil(len(points) / capacity))
    found = []
    for part in bisect(points, indices, parts):
        if not len(part):
            continue
        extent = points[part].max(axis=0) - points[part].min(axis=0)
        if span is not None and len(part) > 1 and extent.sum() > span:
            found += [part[sub] for sub in clusters(points[part], math.ceil(len(part) / 2), span)]
        else:
            found.append(part)
    return found


def centroid(points):
    return float(np.mean([p[0] for p in points])), float(np.mean([p[1] for p in points]))


def place_between(start, end, fraction):
    return start[0] + (end[0] - start[0]) * fraction, start[1] + (end[1] - start[1]) * fraction


leaf_capacity = int(os.environ.get("CLOCK_LEAF_SINKS", "24"))
leaf_span = float(os.environ.get("CLOCK_LEAF_SPAN_UM", "40"))
branch_capacity = int(os.environ.get("CLOCK_BRANCH_LOADS", "8"))
tap_capacity = int(os.environ.get("CLOCK_TAP_LOADS", "12"))
branch_span = float(os.environ.get("CLOCK_BRANCH_SPAN_UM", "60"))
repeater_distance = float(os.environ.get("CLOCK_REPEATER_UM", "130"))
leaf_drivers = []
taps = {}
arms = []
memory_feeds = []


def fan_out(iterms, capacity, span, size, prefix):
    """Buffers over groups of at most capacity loads, each placed at its group's centre."""
    points = np.array([location(iterm) for iterm in iterms])
    buffers = []
    for number, part in enumerate(clusters(points, capacity, span)):
        x, y = centroid(points[part])
        driver = new_buffer(size, f"{prefix}{number}", x, y)
        net = drive(driver, f"{prefix}{number}")
        for index in part:
            attach(iterms[index], net)
        buffers.append(driver)
    return buffers


def micron_xy(inst):
    x, y = inst.getLocation()
    return micron(x), micron(y)


def location_of_port(name):
    bterm = block.findBTerm(name)
    for pin in bterm.getBPins():
        box = pin.getBBox()
        return micron((box.xMin() + box.xMax()) // 2), micron((box.yMin() + box.yMax()) // 2)
    raise SystemExit(f"clock tree: port {name} has no pin")


# zones
# With CLOCK_ZONES=1 no region, branch or group net crosses an SRAM. Below the top of the SRAMs a sink belongs to
# the channel between two SRAM columns (split at the columns' centres); above them, to one half of the band, split
# at the median of its sinks. Each zone takes regions in proportion to its sinks, at least one, and is one group,
# so only the arms, which are nets of one load, cross an SRAM.
zoned = os.environ.get("CLOCK_ZONES", "0") == "1"
arm_in_pin_channel = os.environ.get("CLOCK_ARM_IN_PIN_CHANNEL", "0") == "1"
pad_reset = os.environ.get("CLOCK_PAD_RESET", "0") == "1"
macro_boxes = [(micron(i.getBBox().xMin()), micron(i.getBBox().yMin()), micron(i.getBBox().xMax()),
                micron(i.getBBox().yMax())) for i in block.getInsts() if i.getMaster().isBlock()]


def zone_regions(points, regions):
    if not macro_boxes:
        raise SystemExit("clock tree: CLOCK_ZONES=1 but the block has no macros")
    top = max(box[3] for box in macro_boxes)
    centres = sorted({(box[0] + box[2]) / 2 for box in macro_boxes})
    band = points[:, 1] >= top
    split = float(np.median(points[band, 0])) if band.any() else 0.0
    keys = []
    for (x, y), above in zip(points, band):
        keys.append(("band", int(x >= split)) if above else ("channel", sum(1 for c in centres if c < x)))
    zones = sorted(set(keys))
    members = {zone: np.array([i for i, key in enumerate(keys) if key == zone]) for zone in zones}
    # largest remainder, at least one region a zone
    share = {zone: len(members[zone]) * regions / len(points) for zone in zones}
    count = {zone: max(1, int(share[zone])) for zone in zones}
    for zone in sorted(zones, key=lambda z: share[z] - int(share[z]), reverse=True):
        if sum(count.values()) >= regions:
            break
        count[zone] += 1
    parts, part_group = [], []
    for group, zone in enumerate(zones):
        for part in bisect(points, members[zone], count[zone]):
            parts.append(part)
            part_group.append(group)
        print("clock tree: zone %s %d: %d sinks in %d regions, group %d" % (zone[0], zone[1], len(members[zone]),
                                                                           count[zone], group))
    return parts, part_group


def off_macro(x, y, margin=2.5):
    """A point inside a macro moved sideways to the nearer side, out of its halo."""
    for x0, y0, x1, y1 in macro_boxes:
        if x0 - margin < x < x1 + margin and y0 - margin < y < y1 + margin:
            return (x0 - margin if x - x0 < x1 - x else x1 + margin), y
    return x, y


def arm_spot(entry, end, margin=3.0):
    """An arm's repeater in the pin's own channel, level with its group where the group lies in a channel, so
    that the leg across the SRAMs is straight, and at the channel's top where the group lies above the SRAMs."""
    top = max(box[3] for box in macro_boxes)
    left = max([box[2] for box in macro_boxes if box[2] <= entry[0]] + [core_box[0]])
    right = min([box[0] for box in macro_boxes if box[0] >= entry[0]] + [core_box[2]])
    x = min(max(end[0], left + margin), right - margin)
    if end[1] >= top:
        return x, top - 2 * margin
    if left < end[0] < right:
        return x, (entry[1] + end[1]) / 2
    return x, end[1]


def build(clock, regions, region_groups):
    clock_net = block.findNet(clock)
    registers, gates, memories = sinks_of(clock_net)
    entries = [("register", None, iterm) for iterm in registers]
    for gate, pins in gates:
        entries += [("gated", gate, iterm) for iterm in pins]
    entries += [("memory", None, iterm) for iterm in memories]
    points = np.array([location(entry[2]) for entry in entries])
    if zoned and region_groups > 1:
        parts, part_group = zone_regions(points, regions)
    else:
        parts = bisect(points, np.arange(len(entries)), regions)
        per_group = math.ceil(len(parts) / region_groups)
        part_group = [number // per_group for number in range(len(parts))]

    # gated leaves
    # A gate drives its registers itself, so it is cloned for every leaf group of its registers. The original
    # instance keeps the largest group.
    groups = []
    for number, part in enumerate(parts):
        by_gate = {}
        for index in part:
            kind, gate, iterm = entries[index]
            if kind == "gated":
                by_gate.setdefault(gate.getName(), (gate, []))[1].append(iterm)
        for name, (gate, pins) in sorted(by_gate.items()):
            pin_points = np.array([location(iterm) for iterm in pins])
            for cluster in clusters(pin_points, leaf_capacity, leaf_span):
                groups.append((number, gate, [pins[i] for i in cluster], pin_points[cluster]))
    largest = {}
    for index, (number, gate, pins, _) in enumerate(groups):
        name = gate.getName()
        if name not in largest or len(pins) > len(groups[largest[name]][2]):
            largest[name] = index

    region_loads = [[] for _ in parts]
    clones = [0] * len(parts)
    for index, (number, gate, pins, pin_points) in enumerate(groups):
        if largest[gate.getName()] == index:
            instance = gate
            instance.swapMaster(gate_cell[3])
            gated_net = output_of(instance).getNet()
        else:
            clones[number] += 1
            instance = odb.dbInst_create(block, gate_cell[3], f"{gate.getName()}_clone{index}")
            created.append(instance)
            for pin in ("ENA", "SE"):
                instance.findITerm(pin).connect(gate.findITerm(pin).getNet())
            gated_net = drive(instance, f"{clock}_gated{index}")
        x, y = centroid(pin_points)
        instance.setLocation(int(x * dbu), int(y * dbu))
        instance.setPlacementStatus("PLACED")
        for iterm in pins:
            attach(iterm, gated_net)
        region_loads[number].append(instance.findITerm("CLK"))
        leaf_drivers.append(((clock, number), instance, "GCLK", "gate"))

    region_taps = []
    for number, part in enumerate(parts):
        prefix = f"{clock}_r{number}"
        loads = region_loads[number]
        gate_count = len(loads)

        # ungated leaves, one level like the gates
        ungated = [entries[i][2] for i in part if entries[i][0] == "register"]
        leaves = fan_out(ungated, leaf_capacity, leaf_span, "4", f"{prefix}_leaf") if ungated else []
        loads += [input_of(leaf) for leaf in leaves]
        leaf_drivers.extend(((clock, number), leaf, "Y", "buffer") for leaf in leaves)

        # SRAM clocks, from a buffer in the channel beside the pin
        for iterm in [entries[i][2] for i in part if entries[i][0] == "memory"]:
            x, y = location(iterm)
            side = 4 if iterm.getInst().getOrient() == "MY" else -4
            name = f"{clock}_sram{len(memory_feeds)}"
            feed = new_buffer("4", name, x + side, y)
            attach(iterm, drive(feed, name))
            loads.append(input_of(feed))
            memory_feeds.append((feed, iterm.getInst()))

        branches = fan_out(loads, branch_capacity, branch_span, "12", f"{prefix}_branch")
        for tap in fan_out([input_of(branch) for branch in branches], tap_capacity, None, "16f", f"{prefix}_tap"):
            region_taps.append(tap)
            taps[tap.getName()] = (clock, number)
        x, y = centroid([micron_xy(branch) for branch in branches])
        print("clock tree: %s region %d: %d sinks, %d ungated in %d leaves, %d gates (%d clones), %d branches, "
              "tap at (%d, %d)" % (clock, number, len(part), len(ungated), len(leaves), gate_count, clones[number],
                                   len(branches), x, y))

    # top level
    # The pin drives one arm a group of regions. Every arm has the same number of repeaters, spread evenly,
    # and ends in a buffer that drives the group's taps.
    pin_x, pin_y = location_of_port(clock)
    entry = (pin_x, pin_y + 3)
    root = new_buffer("16f", f"{clock}_root", *entry)
    attach(input_of(root), clock_net)
    root_net = drive(root, f"{clock}_root")
    ends = []
    for group in range(max(part_group) + 1):
        members = [tap for tap in region_taps if part_group[taps[tap.getName()][1]] == group]
        ends.append((members, centroid([micron_xy(tap) for tap in members])))
    longest = max(abs(end[0] - entry[0]) + abs(end[1] - entry[1]) for _, end in ends)
    repeats = max(0, math.ceil(longest / repeater_distance) - 1)
    for group, (members, end) in enumerate(ends):
        net = root_net
        arm = []
        for step in range(repeats):
            spot = place_between(entry, end, (step + 1) / (repeats + 1))
            if zoned and arm_in_pin_channel and repeats == 1 and region_groups > 1:
                spot = arm_spot(entry, end)
            elif zoned:
                spot = off_macro(*spot)
            repeater = new_buffer("16f", f"{clock}_arm{group}_{step}", *spot)
            attach(input_of(repeater), net)
            net = drive(repeater, f"{clock}_arm{group}_{step}")
            arm.append(repeater)
        node = new_buffer("16f", f"{clock}_group{group}", *end)
        arms.append((arm + [node], sorted(set(taps[tap.getName()] for tap in members))))
        attach(input_of(node), net)
        net = drive(node, f"{clock}_group{group}")
        for tap in members:
            attach(input_of(tap), net)
    print(f"clock tree: {clock} arms of {repeats} repeaters, longest {longest:.0f} um")


def recover():
    """The tree of an earlier run of this script, from the names that it gave."""
    parent = {}
    for clock in ("clk", "hclk"):
        nets = [block.findNet(clock)]
        while nets:
            following = []
            for net in nets:
                driver = net.getFirstOutput()
                for iterm in net.getITerms():
                    if iterm.isOutputSignal():
                        continue
                    inst = iterm.getInst()
                    if driver is not None:
                        parent[inst.getName()] = driver.getInst()
                    if inst.getMaster().isSequential() or inst.getMaster().isBlock():
                        if inst.getMaster().getName().startswith("ICG"):
                            following.append(output_of(inst).getNet())
                        continue
                    following.append(output_of(inst).getNet())
            nets = following
    pattern = re.compile(r"^(h?clk)_r(\d+)_tap\d*$")
    for inst in block.getInsts():
        found = pattern.match(inst.getName())
        if found:
            taps[inst.getName()] = (found.group(1), int(found.group(2)))

    def region_of(inst):
        while inst is not None and inst.getName() not in taps:
            inst = parent.get(inst.getName())
        return taps[inst.getName()] if inst is not None else None

    for inst in block.getInsts():
        name = inst.getName()
        master = inst.getMaster().getName()
        if name not in parent:
            continue
        if master.startswith("ICG"):
            leaf_drivers.append((region_of(inst), inst, "GCLK", "gate"))
        elif re.search(r"_r\d+_leaf\d+$", name):
            leaf_drivers.append((region_of(inst), inst, "Y", "buffer"))
        elif re.match(r"^h?clk_sram\d+$", name):
            memory = [i.getInst() for i in output_of(inst).getNet().getITerms() if not i.isOutputSignal()][0]
            memory_feeds.append((inst, memory))
    def upstream(inst):
        above = parent.get(inst.getName())
        while above is not None and re.fullmatch(re.escape(inst.getName()) + r"_pad\d*", above.getName()):
            above = parent.get(above.getName())
        return above

    for clock in ("clk", "hclk"):
        group = 0
        while block.findInst(f"{clock}_group{group}") is not None:
            node = block.findInst(f"{clock}_group{group}")
            cells = []
            step = 0
            while block.findInst(f"{clock}_arm{group}_{step}") is not None:
                cells.append(block.findInst(f"{clock}_arm{group}_{step}"))
                step += 1
            regions = sorted({region for name, region in taps.items()
                              if upstream(block.findInst(name)) is not None
                              and upstream(block.findInst(name)).getName() == node.getName()})
            arms.append((cells + [node], regions))
            group += 1
    print(f"clock tree: recovered {len(leaf_drivers)} leaf drivers, {len(taps)} taps, {len(arms)} groups, "
          f"{len(memory_feeds)} SRAM feeds")


stage = os.environ.get("CLOCK_TREE_STAGE", "place")
# With zones and CLOCK_GRT_PADS=1 the global-route stage takes out every padding of the groups and taps, reads the
# arrivals on global routes, and pads again from those; each change of the netlist is routed in an incremental
# window before its arrivals are read. Buffer leaves that are early even at their smallest size get a padding too.
grt_pads = zoned and stage != "place" and os.environ.get("CLOCK_GRT_PADS", "0") == "1"
allow_pads = stage == "place" or grt_pads
if stage == "place":
    build("clk", int(os.environ.get("CLOCK_REGIONS", "16")), 4)
    build("hclk", 1, 1)
    print(f"clock tree: {len(created)} cells added")

    # legal places for the new cells
    tcl("detailed_placement")
else:
    recover()
    original = {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()}


def window(edit):
    """edit() inside an incremental window of the global router: new cells legalized, changed nets routed."""
    tcl("global_route -start_incremental")
    edit()
    tcl("detailed_placement")
    tcl("global_route -end_incremental -allow_congestion")


def padding_chain(cell):
    """The paddings ahead of cell, nearest first."""
    chain = []
    above = input_of(cell).getNet().getFirstOutput()
    while above is not None and re.fullmatch(re.escape(cell.getName()) + r"_pad\d*", above.getInst().getName()):
        chain.append(above.getInst())
        above = input_of(above.getInst()).getNet().getFirstOutput()
    return chain


def strip(cell):
    """Every padding ahead of cell taken out: its input goes back on the net that fed the farthest one."""
    chain = padding_chain(cell)
    if not chain:
        return 0
    source = input_of(chain[-1]).getNet()
    attach(input_of(cell), source)
    for inst in chain:
        net = output_of(inst).getNet()
        odb.dbInst_destroy(inst)
        if net is not None:
            odb.dbNet_destroy(net)
    return len(chain)


# balance
# Sizes are chosen from tables: every driver of a level is given each size in turn, the parasitics are estimated
# again, and each driver's stage delay and worst sink slew are read. Estimates are not updated when a single cell
# changes size, so no choice is made from a partial update.
tcl("""
proc sink_arrival {name pin} {
  set total 0.0
  set count 0
  set slew 0.0
  foreach sink [get_pins -of_objects [get_nets -of_objects [get_pins $name/$pin]] -filter "direction==input"] {
    set total [expr {$total + [get_property $sink arrival_max_rise]}]
    set slew [expr {max($slew, [get_property $sink slew_max])}]
    incr count
  }
  return [list [expr {$total / $count}] $slew]
}
""")
# slew limits at SS on placement estimates: register clock pins, and the tree's own nets
leaf_slew = float(os.environ.get("CLOCK_LEAF_SLEW_PS", "70"))
tree_slew = float(os.environ.get("CLOCK_TREE_SLEW_PS", "120"))
buffer_options = [buffer_cell[size] for size in ("2", "4", "6f", "8", "12", "16f")]
gate_options = [gate_cell[size] for size in (1, 2, 3, 4, 5)]


def sink_arrival(inst, pin):
    mean, slew = tcl(f"sink_arrival {{{inst.getName()}}} {pin}").split()
    return float(mean), float(slew)


def input_arrival(inst, pin):
    return float(tcl(f"get_property [get_pins {{{inst.getName()}/{pin}}}] arrival_max_rise"))


def estimate():
    tcl("estimate_parasitics -placement" if stage == "place" else "estimate_parasitics -global_routing")


def tabulate(cells, options_of, measure):
    """measure(cell) for every cell at every size of its option list."""
    table = {cell.getName(): [] for cell in cells}
    rounds = max(len(options_of(cell)) for cell in cells)
    for index in range(rounds):
        for cell in cells:
            options = options_of(cell)
            cell.swapMaster(options[min(index, len(options) - 1)])
        estimate()
        for cell in cells:
            if index < len(options_of(cell)):
                table[cell.getName()].append(measure(cell))
    return table


def pick(cells, options_of, table, target, slew_limit):
    """Each cell takes the size nearest its target within the slew limit, or else its least slew."""
    for cell in cells:
        rows = table[cell.getName()]
        goal = target[cell.getName()] if isinstance(target, dict) else target
        fitting = [i for i, (value, slew) in enumerate(rows) if slew <= slew_limit]
        if fitting:
            best = min(fitting, key=lambda i: abs(rows[i][0] - goal))
        else:
            best = min(range(len(rows)), key=lambda i: rows[i][1])
        cell.swapMaster(options_of(cell)[best])
    estimate()


def fastest_fit(rows, slew_limit):
    fitting = [value for value, slew in rows if slew <= slew_limit]
    return min(fitting) if fitting else min(value for value, _ in rows)


leaf_input = {"gate": "CLK", "buffer": "A"}
kind_of = {}
for region, inst, pin, kind in leaf_drivers:
    kind_of[inst.getName()] = kind


def leaf_options(cell):
    return gate_options if kind_of[cell.getName()] == "gate" else buffer_options


def leaf_stage(cell):
    kind = kind_of[cell.getName()]
    mean, slew = sink_arrival(cell, "GCLK" if kind == "gate" else "Y")
    return mean - input_arrival(cell, leaf_input[kind]), slew


def leaf_mean(drivers):
    return float(np.mean([sink_arrival(d[1], d[2])[0] for d in drivers]))


if grt_pads:
    # The router's routes are loaded from the database by the first estimate. Taken after an incremental window,
    # that first estimate would find only the window's nets routed and read every other net as having no wire.
    tcl("source $::env(FASTROUTE_TCL)")
    tcl("source $::env(PRE_GLOBAL_ROUTE_TCL)")
    estimate()
    top_cells = [arm[-1] for arm, _ in arms if arm[-1].getName().startswith("clk_")]
    top_cells += [block.findInst(name) for name, region in taps.items() if region[0] == "clk"]
    counts = []
    window(lambda: counts.extend(strip(cell) for cell in top_cells))
    print(f"clock tree: {sum(counts)} paddings of {len(top_cells)} groups and taps taken out")


def leaves_below(cell):
    """Leaf drivers reached from cell's output through buffers, paddings included."""
    found, nets = [], [output_of(cell).getNet()]
    while nets:
        following = []
        for net in nets:
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if iterm.isOutputSignal():
                    continue
                if inst.getName() in kind_of:
                    found.append(inst)
                elif not inst.getMaster().isSequential() and not inst.getMaster().isBlock():
                    following.append(output_of(inst).getNet())
        nets = following
    return found


# splits
# With CLOCK_GRT_SPLIT=1 (and CLOCK_GRT_PADS=1) a clock gate, or a branch, that is late at its largest size by more
# than 3 ps over the size-picking target is split in two by the location of its loads, the new half driven from the
# same net, before any level is balanced: the latest paths set the insertion that everything else is padded to.
grt_split = grt_pads and os.environ.get("CLOCK_GRT_SPLIT", "0") == "1"


def halves(iterms):
    points = np.array([location(iterm) for iterm in iterms])
    axis = 0 if np.ptp(points[:, 0]) >= np.ptp(points[:, 1]) else 1
    order = np.argsort(points[:, axis])
    return [iterms[i] for i in order[:len(order) // 2]], [iterms[i] for i in order[len(order) // 2:]]


def split(cell, kind, beside=False):
    """cell's loads cut at the median along the longer side of their box; the upper half goes to a copy of cell at
    its centre (or beside cell), on cell's input net, and cell moves to the centre of the half it keeps."""
    output = output_of(cell)
    loads = [i for i in output.getNet().getITerms() if not i.isOutputSignal()]
    kept, moved = halves(loads)
    x, y = micron_xy(cell) if beside else centroid([location(i) for i in moved])
    if not beside:
        kx, ky = centroid([location(i) for i in kept])
        cell.setLocation(int(kx * dbu), int(ky * dbu))
    name = f"{cell.getName()}_split"
    copy = odb.dbInst_create(block, cell.getMaster(), name)
    created.append(copy)
    copy.setLocation(int(x * dbu), int(y * dbu))
    copy.setPlacementStatus("PLACED")
    if kind == "gate":
        for pin in ("ENA", "SE"):
            copy.findITerm(pin).connect(cell.findITerm(pin).getNet())
        copy.findITerm("CLK").connect(cell.findITerm("CLK").getNet())
    else:
        copy.findITerm("A").connect(cell.findITerm("A").getNet())
    net = drive(copy, name)
    for iterm in moved:
        attach(iterm, net)
    original[name] = copy.getMaster().getName()
    return copy


if grt_split:
    gates = [d for d in leaf_drivers if d[0][0] == "clk" and d[3] == "gate"]
    cells = [d[1] for d in gates]
    table = tabulate(cells, lambda cell: gate_options, leaf_stage)
    target = float(np.percentile([fastest_fit(table[c.getName()], leaf_slew) for c in cells], 80))
    late = [d for d in gates if fastest_fit(table[d[1].getName()], leaf_slew) > target + 3.0
            and len([i for i in output_of(d[1]).getNet().getITerms() if not i.isOutputSignal()]) >= 6]
    added = []
    window(lambda: added.extend((d[0], split(d[1], "gate"), "GCLK", "gate") for d in late))
    for entry in added:
        leaf_drivers.append(entry)
        kind_of[entry[1].getName()] = "gate"
    print("clock tree: %d late clock gates split (leaf target %.1f ps)" % (len(added), target))

    region_of_leaf = {d[1].getName(): d[0] for d in leaf_drivers}
    branches = []
    for name, region in taps.items():
        if region[0] != "clk":
            continue
        for iterm in output_of(block.findInst(name)).getNet().getITerms():
            inst = iterm.getInst()
            if not iterm.isOutputSignal() and re.search(r"_branch\d+$", inst.getName()):
                branches.append(inst)
    leaves_of = {b.getName(): [i.getInst() for i in output_of(b).getNet().getITerms() if not i.isOutputSignal()]
                 for b in branches}

    def branch_reach(cell):
        below = [l for l in leaves_of[cell.getName()] if l.getName() in region_of_leaf]
        arrivals = [sink_arrival(l, "GCLK" if kind_of[l.getName()] == "gate" else "Y")[0] for l in below]
        return float(np.mean(arrivals)) - input_arrival(cell, "A"), sink_arrival(cell, "Y")[1]

    branches = [b for b in branches if any(l.getName() in region_of_leaf for l in leaves_of[b.getName()])]
    table = tabulate(branches, lambda cell: buffer_options[1:], branch_reach)
    target = float(np.percentile([fastest_fit(table[c.getName()], leaf_slew) for c in branches], 80))
    late = [b for b in branches if fastest_fit(table[b.getName()], leaf_slew) > target + 3.0
            and len(leaves_of[b.getName()]) >= 3]
    for b in branches:
        b.swapMaster(buffer_cell["16f"])
    done = []
    window(lambda: done.extend(split(b, "buffer") for b in late))
    estimate()
    print("clock tree: %d late branches split (branch target %.1f ps)" % (len(done), target))

    # the root drives every arm across the block, so its net is split in two, each half from a root at the pin
    root = block.findInst("clk_root")
    window(lambda: split(root, "buffer", beside=True))
    estimate()
    print("clock tree: clk root split, arms at %s" % ", ".join(
        "%.1f" % input_arrival(arm[0], "A") for arm, _ in arms if arm[0].getName().startswith("clk_")))


# leaf stages to a common delay
for clock in ("clk", "hclk"):
    cells = [d[1] for d in leaf_drivers if d[0][0] == clock]
    table = tabulate(cells, leaf_options, leaf_stage)
    target = float(np.percentile([fastest_fit(table[c.getName()], leaf_slew) for c in cells], 80))
    pick(cells, leaf_options, table, target, leaf_slew)
    delays = [leaf_stage(c)[0] for c in cells]
    print("clock tree: %s leaf stages to %.1f ps, now %.1f to %.1f ps" % (clock, target, min(delays), max(delays)))

# branch stages, from the branch input to the mean of the registers below
leaf_by_net = {}
for driver in leaf_drivers:
    leaf_by_net.setdefault(driver[1].findITerm(leaf_input[driver[3]]).getNet().getName(), []).append(driver)
under = {}
for name, region in taps.items():
    for branch in [i.getInst() for i in output_of(block.findInst(name)).getNet().getITerms() if not i.isOutputSignal()]:
        below = leaf_by_net.get(output_of(branch).getNet().getName(), [])
        if below:
            under[branch.getName()] = (branch, below, region)
cells = [entry[0] for entry in under.values()]


def branch_stage(cell):
    return leaf_mean(under[cell.getName()][1]) - input_arrival(cell, "A"), sink_arrival(cell, "Y")[1]


# a branch drives clock gates, whose clock pins are held to the register pins' slew
table = tabulate(cells, lambda cell: buffer_options[1:], branch_stage)
target = float(np.percentile([fastest_fit(table[c.getName()], leaf_slew) for c in cells], 80))
pick(cells, lambda cell: buffer_options[1:], table, target, leaf_slew)
delays = [branch_stage(c)[0] for c in cells]
print("clock tree: branch stages to %.1f ps, now %.1f to %.1f ps" % (target, min(delays), max(delays)))

# group arms, then taps, to the latest region of clk
region_drivers = {}
for driver in leaf_drivers:
    region_drivers.setdefault(driver[0], []).append(driver)
clk_arms = [(cells, regions) for cells, regions in arms if regions[0][0] == "clk"]
group_regions = {cells[-1].getName(): regions for cells, regions in clk_arms}


def group_measure(cell):
    return float(np.mean([leaf_mean(region_drivers[r]) for r in group_regions[cell.getName()]])), sink_arrival(cell, "Y")[1]


def pad(cell, name, pin="A"):
    """A buffer ahead of cell's input, in its place, to delay everything below it."""
    x, y = micron_xy(cell)
    padding = new_buffer("4", name, x, y)
    net = input_of(cell, pin).getNet()
    attach(input_of(padding), net)
    attach(input_of(cell, pin), drive(padding, name))
    if stage != "place":
        original[padding.getName()] = padding.getMaster().getName()
    return padding


def balance(cells, measure, label):
    """Cells at their largest size; those that arrive early get a padding buffer sized to the latest."""
    for cell in cells:
        cell.swapMaster(buffer_cell["16f"])
    # With zones and CLOCK_PAD_RESET=1, a padding sized on placement estimates that sits on what is now the latest
    # path goes to its fastest size before the latest arrival is read (tree Z4 of runs/trial18.rst, which was worse).
    sized = [block.findInst(f"{cell.getName()}_pad") for cell in cells]
    sized = {inst.getName(): cell for inst, cell in zip(sized, cells) if inst is not None}
    if zoned and pad_reset and sized:
        pads = [block.findInst(name) for name in sized]
        estimate()
        table = tabulate(pads, lambda cell: buffer_options, lambda cell: measure(sized[cell.getName()]))
        pick(pads, lambda cell: buffer_options, table, 0.0, tree_slew)
    estimate()
    arrivals = {cell.getName(): measure(cell)[0] for cell in cells}
    target = max(arrivals.values())
    owner = {}
    for cell in cells:
        existing = block.findInst(f"{cell.getName()}_pad")
        if existing is not None:
            owner[existing.getName()] = cell
        elif stage == "place" and target - arrivals[cell.getName()] > 6.0:
            owner[pad(cell, f"{cell.getName()}_pad").getName()] = cell
    if grt_pads:
        padded = {cell.getName() for cell in owner.values()}
        early = [cell for cell in cells if cell.getName() not in padded and target - arrivals[cell.getName()] > 6.0]
        window(lambda: owner.update({pad(cell, f"{cell.getName()}_pad").getName(): cell for cell in early}))
    pads = [block.findInst(name) for name in owner]
    if pads:
        estimate()
        table = tabulate(pads, lambda cell: buffer_options, lambda cell: measure(owner[cell.getName()]))
        pick(pads, lambda cell: buffer_options, table, target, tree_slew)
    # With zones, a cell near the pin can be early by more than one pad's delay: fixed BUFx2 pads go ahead of the
    # sized one, a round at a time, until it is within 6 ps or the rounds run out.
    if zoned and allow_pads and pads:
        heads = {name: block.findInst(name) for name in owner}
        for step in range(1, 6):
            early = [name for name in owner if target - measure(owner[name])[0] > 6.0]
            if not early:
                break
            def chain():
                for name in early:
                    heads[name] = pad(heads[name], f"{name}{step}")
                    heads[name].swapMaster(buffer_cell["2"])
                    if stage != "place":
                        original[heads[name].getName()] = heads[name].getMaster().getName()
            if grt_pads:
                window(chain)
            else:
                chain()
            estimate()
            table = tabulate(pads, lambda cell: buffer_options, lambda cell: measure(owner[cell.getName()]))
            pick(pads, lambda cell: buffer_options, table, target, tree_slew)
            print("clock tree: %s, round %d of fixed paddings on %d cells" % (label, step, len(early)))
    table = tabulate(cells, lambda cell: buffer_options[3:][::-1], measure)
    pick(cells, lambda cell: buffer_options[3:][::-1], table, target, tree_slew)
    arrivals = [measure(cell)[0] for cell in cells]
    print("clock tree: %s to %.1f ps with %d paddings, now %.1f to %.1f ps" % (
        label, target, len(pads), min(arrivals), max(arrivals)))


balance([arm[-1] for arm, _ in clk_arms], group_measure, "groups")

clk_taps = [block.findInst(name) for name, region in taps.items() if region[0] == "clk"]


def tap_measure(cell):
    # With CLOCK_GRT_PADS=1 each tap is judged by the leaves below it alone, not by its region's mean.
    if grt_pads:
        below = leaves_below(cell)
        if not below:
            raise SystemExit(f"clock tree: no leaf below {cell.getName()}")
        return float(np.mean([sink_arrival(l, "GCLK" if kind_of[l.getName()] == "gate" else "Y")[0]
                              for l in below])), sink_arrival(cell, "Y")[1]
    return leaf_mean(region_drivers[taps[cell.getName()]]), sink_arrival(cell, "Y")[1]


balance(clk_taps, tap_measure, "regions")

# branches and then leaf drivers once more, to the median arrival of their clock
cells = [entry[0] for entry in under.values() if entry[2][0] == "clk"]
starts = {c.getName(): input_arrival(c, "A") for c in cells}
table = tabulate(cells, lambda cell: buffer_options[1:], branch_stage)
table = {name: [(starts[name] + value, slew) for value, slew in rows] for name, rows in table.items()}
current = float(np.median([leaf_mean(under[c.getName()][1]) for c in cells]))
pick(cells, lambda cell: buffer_options[1:], table, current, leaf_slew)
arrivals = [leaf_mean(under[c.getName()][1]) for c in cells]
print("clock tree: clk branches to %.1f ps, now %.1f to %.1f ps" % (current, min(arrivals), max(arrivals)))

for clock in ("clk", "hclk"):
    drivers = [d for d in leaf_drivers if d[0][0] == clock]
    cells = [d[1] for d in drivers]
    starts = {c.getName(): input_arrival(c, leaf_input[kind_of[c.getName()]]) for c in cells}
    table = tabulate(cells, leaf_options, leaf_stage)
    table = {name: [(starts[name] + value, slew) for value, slew in rows] for name, rows in table.items()}
    current = float(np.median([sink_arrival(d[1], d[2])[0] for d in drivers]))
    pick(cells, leaf_options, table, current, leaf_slew)
    arrivals = [sink_arrival(d[1], d[2])[0] for d in drivers]
    print("clock tree: %s leaf drivers to %.1f ps, now %.1f to %.1f ps" % (clock, current, min(arrivals), max(arrivals)))
    if grt_pads and clock == "clk":
        early = [c for c, arrival in zip(cells, arrivals) if current - arrival > 8.0]

        def leaf_pads():
            for cell in early:
                padding = pad(cell, f"{cell.getName()}_pad", leaf_input[kind_of[cell.getName()]])
                padding.swapMaster(buffer_cell["2"])
                original[padding.getName()] = padding.getMaster().getName()
        window(leaf_pads)
        estimate()
        starts = {c.getName(): input_arrival(c, leaf_input[kind_of[c.getName()]]) for c in cells}
        table = tabulate(cells, leaf_options, leaf_stage)
        table = {name: [(starts[name] + value, slew) for value, slew in rows] for name, rows in table.items()}
        pick(cells, leaf_options, table, current, leaf_slew)
        arrivals = [sink_arrival(d[1], d[2])[0] for d in drivers]
        print("clock tree: %d early leaves padded; clk leaf drivers now %.1f to %.1f ps" % (
            len(early), min(arrivals), max(arrivals)))

# SRAM clocks about 20 ps ahead of their input registers
# The input registers are found back from the SRAM's inputs through at most four levels of logic.
def input_registers(memory):
    found = {}
    nets = [iterm.getNet() for iterm in memory.getITerms()
            if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() != "CLOCK"]
    for depth in range(4):
        following = []
        for net in nets:
            for driver in net.getITerms():
                if not driver.isOutputSignal():
                    continue
                inst = driver.getInst()
                if inst.getMaster().isSequential():
                    found[inst.getName()] = inst
                    continue
                following += [i.getNet() for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None]
        nets = following
    return list(found.values())


targets = {}
for feed, memory in memory_feeds:
    registers = input_registers(memory)
    if not registers:
        raise SystemExit(f"clock tree: no input registers found for {memory.getName()}")
    arrivals = [input_arrival(register, "CLK") for register in registers]
    targets[feed.getName()] = float(np.mean(arrivals)) - 20.0
feeds = [feed for feed, _ in memory_feeds]
table = tabulate(feeds, lambda cell: buffer_options, lambda cell: sink_arrival(cell, "Y"))
pick(feeds, lambda cell: buffer_options, table, targets, tree_slew)
for feed, memory in memory_feeds:
    print("clock tree: %s clocked at %.1f ps, %.1f ps ahead of its input registers" % (
        memory.getName(), sink_arrival(feed, "Y")[0], targets[feed.getName()] + 20.0 - sink_arrival(feed, "Y")[0]))

# Estimates from global routes are not read while the router tracks changes, so the resized cells are swapped
# back and forth inside its incremental window, and their nets are routed again after legalization.
if stage != "place":
    changed = [inst for inst in block.getInsts()
               if inst.getName() in original and inst.getMaster().getName() != original[inst.getName()]]
    # Windows legalize cells at the sizes they have at that moment, which may be trial sizes, so with
    # CLOCK_GRT_PADS=1 every cell of the tree is routed once more at its final size.
    if grt_pads:
        clock_cells = {d[1].getName() for d in leaf_drivers} | {inst.getName() for inst in created}
        changed = [inst for inst in block.getInsts() if inst.getName() in clock_cells
                   or re.match(r"^h?clk_", inst.getName())]
    if not grt_pads:
        tcl("source $::env(FASTROUTE_TCL)")
        tcl("source $::env(PRE_GLOBAL_ROUTE_TCL)")
    tcl("global_route -start_incremental")
    for inst in changed:
        size = inst.getMaster()
        other = db.findMaster(original.get(inst.getName(), size.getName()))
        if other.getName() == size.getName():
            family = gate_options if size.getName().startswith("ICG") else buffer_options
            other = family[1] if family[0].getName() == size.getName() else family[0]
        inst.swapMaster(other)
        inst.swapMaster(size)
    print(f"clock tree: {len(changed)} cells " + ("routed again at their final size" if grt_pads else "resized"))
tcl("detailed_placement")
if stage != "place":
    tcl("global_route -end_incremental -allow_congestion" if grt_pads else "global_route -end_incremental")
design.writeDb(target_db)
