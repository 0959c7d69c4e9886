import argparse
import bisect
import math
import re
import sys
import tomllib
from pathlib import Path

import odb

# TARGETS
ASPECT = 2.0
UTILIZATION = 0.53
DIE_UM = (122.634, 245.268)  # frozen at the RTL freeze, doc/plan.rst
DIE_AREA_MAX_UM2 = 30100.0  # the die_area_um2 goal
PLACED_UTILIZATION = (0.47, 0.54)  # clock tree and hold buffers still to come
TAP_DISTANCE_UM = 30.0
TAP_MASTER = "TAPCELL_ASAP7_75t_R"
SOUTH_BAND_UM = 45.0
CLOCK_PIN_TOLERANCE_UM = 0.5
HALO_LAYERS = {"M4", "M6"}
TOP_LAYER = "M7"
SIGNAL_LAYERS = ("M2", "M7")
FEEDER_SHARE = 1.0 / 3.0
COLUMNS = {
    "west": ("MY", "east", ["u_feature0", "u_feature1"]),
    "centre": ("R0", "west", ["u_weight0", "u_weight1", "u_weight2", "u_weight3"]),
    "east": ("R0", "west", ["u_bitmap0", "u_bitmap1", "u_psum"]),
}
MASTERS = {
    "u_feature0": "fakeram_256x128", "u_feature1": "fakeram_256x128", "u_psum": "fakeram_256x128",
    "u_weight0": "fakeram_256x64", "u_weight1": "fakeram_256x64", "u_weight2": "fakeram_256x64",
    "u_weight3": "fakeram_256x64", "u_bitmap0": "fakeram_256x64", "u_bitmap1": "fakeram_256x64",
}
MACRO_HALO_UM = (1.08, 0.54)
MACRO_GAP_UM = 0.24  # between stacked macros: a row height, on the 0.048 um grid that place_macro snaps to
CHAINS = {0: "clk", 1: "clk", 2: "clk", 3: "clk", 4: "clk", 5: "clk", 6: "clk", 7: "fclk"}
FIRST_STAGE = re.compile(r"(^|\.)stage1(\\?\[[0-9]+\\?\])?(_reg)?($|\$)")
BUFFER = re.compile(r"^(BUFx|HB[0-9]x|CKBUF)")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, name, problems, summary=""):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {problems[0]}")
            for problem in problems[1:10]:
                print(f"     {name}: {problem}")
            if len(problems) > 10:
                print(f"     {name}: and {len(problems) - 10} more")
        else:
            self.passed += 1
            print(f"PASS {name}" + (f": {summary}" if summary else ""))


def um(value, dbu):
    return value / dbu


def role_of(name):
    for role in MASTERS:
        if re.search(rf"(^|[./]){role}([./]|$)", name):
            return role
    return None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# OUTLINE AND UTILIZATION
def check_outline(block, results):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    ratio = die.dy() / die.dx()
    problems = []
    if abs(ratio - ASPECT) > 0.005 * ASPECT:
        problems.append(f"height/width is {ratio:.4f}, not {ASPECT}")
    size = (um(die.dx(), dbu), um(die.dy(), dbu))
    if any(abs(got - want) > 0.0005 for got, want in zip(size, DIE_UM)):
        problems.append(f"the die is {size[0]:.3f} x {size[1]:.3f} um, not the frozen {DIE_UM[0]} x {DIE_UM[1]} um")
    if size[0] * size[1] > DIE_AREA_MAX_UM2:
        problems.append(f"the die area {size[0] * size[1]:.0f} um2 exceeds {DIE_AREA_MAX_UM2} um2")
    if not (die.xMin() <= core.xMin() < core.xMax() <= die.xMax() and die.yMin() <= core.yMin() < core.yMax() <= die.yMax()):
        problems.append("the core is not inside the die")
    results.record("outline", problems, f"{um(die.dx(), dbu):.3f} x {um(die.dy(), dbu):.3f} um, ratio {ratio:.4f}")


def check_utilization(block, results, window):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getName().startswith("DECAP"):
            continue
        used += master.getWidth() * master.getHeight()
    share = used / (core.dx() * core.dy())
    problems = []
    if not window[0] <= share <= window[1]:
        problems.append(f"{100 * share:.2f}% of the core, outside {100 * window[0]:.0f}..{100 * window[1]:.0f}%")
    results.record("utilization", problems, f"{100 * share:.2f}% (cells with taps and macros over the core)")


# MACROS AND KEEP-OUTS
def find_macros(block):
    macros = {}
    strays = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        role = role_of(inst.getName())
        if role is None or role in macros:
            strays.append(inst.getName())
        else:
            macros[role] = inst
    return macros, strays


def check_macros(block, results):
    dbu = block.getDbUnitsPerMicron()
    die = box_tuple(block.getDieArea())
    core = block.getCoreArea()
    grid = block.getTech().getManufacturingGrid() if block.getTech().hasManufacturingGrid() else 1
    macros, strays = find_macros(block)
    problems = [f"macro {name} has no place in the floorplan" for name in strays]
    problems += [f"no macro matches {role}" for role in MASTERS if role not in macros]

    for role, inst in macros.items():
        box = inst.getBBox()
        if inst.getMaster().getName() != MASTERS[role]:
            problems.append(f"{role} is a {inst.getMaster().getName()}, not a {MASTERS[role]}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{role} is {inst.getPlacementStatus()}, not fixed")
        if not (die[0] <= box.xMin() and box.xMax() <= die[2] and die[1] <= box.yMin() and box.yMax() <= die[3]):
            problems.append(f"{role} lies outside the die")
        if box.xMin() % grid or box.yMin() % grid:
            problems.append(f"{role} is off the manufacturing grid")
    placed = list(macros.items())
    for i, (role, inst) in enumerate(placed):
        for other, other_inst in placed[i + 1:]:
            if overlaps(box_tuple(inst.getBBox()), box_tuple(other_inst.getBBox())):
                problems.append(f"{role} overlaps {other}")

    for column, (orientation, facing, roles) in COLUMNS.items():
        members = [macros[role] for role in roles if role in macros]
        if len(members) != len(roles):
            continue
        for role, inst in zip(roles, members):
            if inst.getOrient() != orientation:
                problems.append(f"{role} is {inst.getOrient()}, the {column} column wants {orientation}")
            box = inst.getBBox()
            middle = (box.xMin() + box.xMax()) / 2
            pins = [term.getBBox() for term in inst.getITerms()
                    if term.getMTerm().getSigType() not in ("POWER", "GROUND")]
            sides = {"east" if (pin.xMin() + pin.xMax()) / 2 > middle else "west" for pin in pins}
            if sides != {facing}:
                problems.append(f"{role} has pins facing {'/'.join(sorted(sides))}, not {facing}")
        lefts = {inst.getBBox().xMin() for inst in members}
        if len(lefts) != 1:
            problems.append(f"the {column} column is not aligned")
        bottom = members[0].getBBox().yMin()
        if abs(um(bottom - core.yMin(), dbu) - SOUTH_BAND_UM) > 1.0:
            problems.append(f"the {column} column starts {um(bottom - core.yMin(), dbu):.2f} um above the core, not {SOUTH_BAND_UM}")
        for lower, upper in zip(members, members[1:]):
            gap = um(upper.getBBox().yMin() - lower.getBBox().yMax(), dbu)
            if gap < MACRO_GAP_UM - 1e-6:
                problems.append(f"{upper.getName()} lies {gap:.3f} um above {lower.getName()}, "
                                f"less than the {MACRO_GAP_UM} um between stacked macros")
    if all(role in macros for role in MASTERS):
        if macros["u_feature0"].getBBox().xMin() != core.xMin():
            problems.append("the west column is not flush with the core's west edge")
        if macros["u_psum"].getBBox().xMax() != core.xMax():
            problems.append("the east column is not flush with the core's east edge")
        west = macros["u_feature0"].getBBox().xMax()
        centre = macros["u_weight0"].getBBox()
        east = macros["u_psum"].getBBox().xMin()
        if not west < centre.xMin() < centre.xMax() < east:
            problems.append("the centre column does not lie between the outer columns")
    results.record("macros", problems, f"{len(macros)} macros in three columns")
    return macros


def check_keepouts(block, macros, results):
    dbu = block.getDbUnitsPerMicron()
    halo_x = round(MACRO_HALO_UM[0] * dbu)
    halo_y = round(MACRO_HALO_UM[1] * dbu)
    zones = []
    for role, inst in macros.items():
        box = inst.getBBox()
        zones.append((role, (box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y)))
    problems = []
    for row in block.getRows():
        row_box = box_tuple(row.getBBox())
        for role, zone in zones:
            if overlaps(row_box, zone):
                problems.append(f"row {row.getName()} enters the keep-out of {role}")
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = box_tuple(inst.getBBox())
        for role, zone in zones:
            if overlaps(cell, zone):
                problems.append(f"{inst.getName()} lies in the keep-out of {role}")
    results.record("keepouts", problems, f"{MACRO_HALO_UM[0]} um beside and {MACRO_HALO_UM[1]} um above and below each macro")


# TAPS
def check_taps(block, results):
    dbu = block.getDbUnitsPerMicron()
    limit = TAP_DISTANCE_UM * dbu
    segments = {}
    for row in block.getRows():
        box = row.getBBox()
        segments.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
    taps = {}
    problems = []
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        centre = (box.xMin() + box.xMax()) // 2
        if master.getName().startswith("TAPCELL"):
            if master.getName() != TAP_MASTER:
                problems.append(f"{inst.getName()} is a {master.getName()}, not a {TAP_MASTER}")
            taps.setdefault(box.yMin(), []).append(centre)
        elif not master.isFiller():
            cells.append((inst.getName(), box.yMin(), box.yMax(), centre))
    for positions in taps.values():
        positions.sort()

    def nearest(row_y, low, high, x):
        positions = taps.get(row_y, [])
        index = bisect.bisect_left(positions, x)
        best = math.inf
        for candidate in positions[max(0, index - 1):index + 1]:
            if low <= candidate <= high:
                best = min(best, abs(candidate - x))
        return best

    if not taps:
        problems.append("the design has no taps")
    worst = 0
    for name, bottom, top, x in cells:
        segment = next(((low, high) for low, high in segments.get(bottom, []) if low <= x <= high), None)
        if segment is None:
            problems.append(f"{name} lies on no row")
            continue
        own = nearest(bottom, *segment, x)
        height = top - bottom
        below = min(own, nearest(bottom - height, *segment, x))
        above = min(own, nearest(bottom + height, *segment, x))
        distance = max(below, above)
        worst = max(worst, distance)
        if distance > limit:
            problems.append(f"{name} is {um(distance, dbu):.1f} um from a tap along one of its wells")
    results.record("taps", problems, f"{sum(map(len, taps.values()))} taps, worst cell {um(worst, dbu):.1f} um from a tap")


# SUPPLIES
def check_supplies(block, results):
    problems = []
    for net_name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        net = block.findNet(net_name)
        if net is None or net.getSigType() != kind or not net.isSpecial():
            problems.append(f"{net_name} is missing or not a special {kind.lower()} net")
            continue
        if not net.getSWires():
            problems.append(f"{net_name} has no grid")
        pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if pin_layers != {TOP_LAYER}:
            problems.append(f"{net_name} has block pins on {sorted(pin_layers) or 'no layer'}, not on {TOP_LAYER} alone")
    unconnected = []
    for inst in block.getInsts():
        for term in inst.getITerms():
            kind = term.getMTerm().getSigType()
            if kind in ("POWER", "GROUND"):
                net = term.getNet()
                wanted = "VDD" if kind == "POWER" else "VSS"
                if net is None or net.getName() != wanted:
                    unconnected.append(f"{inst.getName()}/{term.getMTerm().getName()} is not on {wanted}")
    problems += unconnected
    results.record("supplies", problems, "every supply pin on VDD or VSS, block pins on M7")


# PINS
def pin_side(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def wanted_side(name):
    if name.startswith("halo_w_"):
        return "west"
    if name.startswith("halo_e_"):
        return "east"
    if name.startswith("out_"):
        return "north"
    return "south"


def check_pins(block, results):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    problems = []
    places = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [(box.getTechLayer().getName(), box) for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes or any(pin.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER") for pin in bterm.getBPins()):
            problems.append(f"{name} is not placed")
            continue
        layer, box = boxes[0]
        side = pin_side(box, die)
        places[name] = (side, layer, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        if side != wanted_side(name):
            problems.append(f"{name} is on the {side} edge, not the {wanted_side(name)} edge")

    if "clk" in places:
        offset = um(places["clk"][2] - (die.xMin() + die.xMax()) / 2, dbu)
        if abs(offset) > CLOCK_PIN_TOLERANCE_UM:
            problems.append(f"clk is {offset:.3f} um from mid-south")

    pairs = 0
    band_top = core.yMin() + SOUTH_BAND_UM * dbu
    for name in places:
        if not name.startswith("halo_w_"):
            continue
        partner = name.replace("halo_w_tx", "halo_e_rx") if name.startswith("halo_w_tx") else name.replace("halo_w_rx", "halo_e_tx")
        if partner not in places:
            problems.append(f"{name} has no partner {partner}")
            continue
        _, layer, _, y = places[name]
        _, partner_layer, _, partner_y = places[partner]
        if (layer, y) != (partner_layer, partner_y):
            problems.append(f"{name} ({layer}, {um(y, dbu):.3f}) does not face {partner} ({partner_layer}, {um(partner_y, dbu):.3f})")
        if layer not in HALO_LAYERS:
            problems.append(f"{name} is on {layer}, not on {' or '.join(sorted(HALO_LAYERS))}")
        if y > band_top:
            problems.append(f"{name} lies above the south band")
        pairs += 1
    results.record("pins", problems, f"{len(places)} ports on their edges, {pairs} halo pairs facing")


# M7 FEEDER BANDS AND ROUTING LAYERS
def merged(intervals):
    result = []
    for low, high in sorted(intervals):
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


def check_feeder_bands(block, macros, results):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    tech = block.getTech()
    m7 = tech.findLayer(TOP_LAYER)
    problems = []
    summary = ""
    spans = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() == TOP_LAYER \
                and box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
            spans.append((box.xMin(), box.xMax()))
    bands = merged(spans)
    if len(bands) != 2:
        problems.append(f"{len(bands)} full-height M7 bands, not 2")
    else:
        tracks = list(block.findTrackGrid(m7).getGridX())
        inside = [sum(1 for x in tracks if low < x < high) for low, high in bands]
        if inside[0] != inside[1]:
            problems.append(f"the bands hold {inside[0]} and {inside[1]} M7 tracks, not equal counts")
        if sum(inside) < FEEDER_SHARE * len(tracks):
            problems.append(f"the bands hold {sum(inside)} of {len(tracks)} M7 tracks, under a third")
        if bands[0][0] > die.xMin() or bands[1][1] < die.xMax():
            problems.append("the bands do not start at the west and east edges")
        for column, band in (("west", bands[0]), ("east", bands[1])):
            for role in COLUMNS[column][2]:
                if role in macros:
                    box = macros[role].getBBox()
                    if not (band[0] <= box.xMin() and box.xMax() <= band[1]):
                        problems.append(f"the {column} band does not cover {role}")
        for net in block.getNets():
            for swire in net.getSWires():
                for box in swire.getWires():
                    layers = {box.getTechLayer().getName()} if not box.isVia() else set()
                    if TOP_LAYER in layers and any(box.xMin() < high and low < box.xMax() for low, high in bands):
                        problems.append(f"{net.getName()} has M7 metal inside a feeder band at x {um(box.xMin(), dbu):.2f} um")
        for bterm in block.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer().getName() == TOP_LAYER and any(box.xMin() < high and low < box.xMax() for low, high in bands):
                        problems.append(f"pin {bterm.getName()} lies inside a feeder band")
        share = sum(inside) / len(tracks)
        summary = f"{inside[0]} + {inside[1]} of {len(tracks)} M7 tracks ({100 * share:.1f}%) kept free"
    results.record("feeder_bands", problems, summary)


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else len(LAYER_ORDER)


def check_routing_layers(block, settings, limits, results):
    problems = []
    top = layer_index(TOP_LAYER)
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and layer_index(box.getTechLayer().getName()) > top:
                    problems.append(f"{net.getName()} has supply metal on {box.getTechLayer().getName()}")
                    break
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if layer_index(box.getTechLayer().getName()) > top:
                    problems.append(f"pin {bterm.getName()} is on {box.getTechLayer().getName()}")
    if not settings["routing"]:
        problems.append("the flow sets no routing layers")
    for kind, low, high in settings["routing"]:
        if layer_index(high) > top:
            problems.append(f"the flow routes {kind} nets up to {high}")
        if kind == "signal" and (low, high) != SIGNAL_LAYERS:
            problems.append(f"the flow routes signals on {low}-{high}, not {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}")
    routing = limits.get("routing", {})
    for key in ("top_layer", "top_supply_layer"):
        if routing.get(key) != TOP_LAYER:
            problems.append(f"the limits give {key} = {routing.get(key)}, not {TOP_LAYER}")
    results.record("routing_layers", problems, f"signals {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}, nothing above {TOP_LAYER}")


# FLOW SETTINGS
def read_settings(flow):
    settings = {"routing": [], "tap_distance": [], "tap_master": [], "grid_pins": []}
    files = sorted(Path(flow).glob("*.tcl"))
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"set_routing_layers\s+(.*)", text):
            for kind, low, high in re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", match.group(1)):
                settings["routing"].append((kind, low, high))
        settings["tap_distance"] += [float(value) for value in re.findall(r"^\s*set\s+tap_distance\s+([0-9.]+)", text, re.M)]
        settings["tap_master"] += re.findall(r"-tapcell_master\s+(\S+)", text)
        settings["grid_pins"] += re.findall(r"define_pdn_grid\b[^\n]*-pins\s+\{?([\w ]+)\}?", text)
    return settings, files


def check_settings(settings, files, results):
    problems = []
    if not files:
        problems.append("no flow scripts found")
    # A well sees a tap every tap distance, from its two rows, so a distance
    # within the rule leaves every cell within half of it.
    if len(settings["tap_distance"]) != 1 or settings["tap_distance"][0] > TAP_DISTANCE_UM:
        problems.append(f"the tap distance is {settings['tap_distance']}, not one value up to {TAP_DISTANCE_UM} um")
    if set(settings["tap_master"]) != {TAP_MASTER}:
        problems.append(f"the taps are {settings['tap_master']}, not {TAP_MASTER}")
    if [pins.split() for pins in settings["grid_pins"]] != [[TOP_LAYER]]:
        problems.append(f"the grid's block pins are on {settings['grid_pins']}, not on {TOP_LAYER}")
    results.record("settings", problems, f"{len(files)} flow scripts read")


# SCAN CHAINS
def driver_of(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        if master.startswith("ICG"):
            net = driver.getInst().findITerm("CLK").getNet()
        elif BUFFER.match(master) or master.startswith("INV"):
            net = driver.getInst().findITerm("A").getNet()
        else:
            return None
    return None


def input_port(net):
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None or not BUFFER.match(driver.getInst().getMaster().getName()):
            return None
        net = driver.getInst().findITerm("A").getNet()
    return None


# Scan inputs and output ports that a net reaches through buffers.
def scan_loads(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm.getName()))
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and term.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif BUFFER.match(master):
                pending.append(inst.findITerm("Y").getNet())
    return found


def check_scan(block, results):
    dbu = block.getDbUnitsPerMicron()
    problems = []
    flops = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDFH"):
            flops.append(inst)
        elif re.match(r"^(DFF|SDFL|DHL|DLL)", master):
            problems.append(f"{inst.getName()} is a {master}, not a scan flop")
    for inst in flops:
        if input_port(inst.findITerm("SE").getNet()) != "scan_en":
            problems.append(f"{inst.getName()} has its scan enable off scan_en")

    member = {}
    lengths = {}
    hops = []
    for chain, clock in CHAINS.items():
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        if scan_in is None or scan_in.getNet() is None:
            problems.append(f"chain {chain} has no scan_in port net")
            continue
        net = scan_in.getNet()
        count = 0
        previous = None
        last = None
        while True:
            loads = scan_loads(net)
            flops_next = [inst for kind, inst in loads if kind == "flop"]
            ports = [name for kind, name in loads if kind == "port" and name.startswith("scan_out")]
            if ports and not flops_next:
                if ports != [f"scan_out[{chain}]"]:
                    problems.append(f"chain {chain} ends on {ports}")
                break
            if len(flops_next) != 1:
                problems.append(f"chain {chain} forks or stops after {count} registers ({len(flops_next)} scan inputs)")
                break
            inst = flops_next[0]
            if inst.getId() in member:
                problems.append(f"chain {chain} runs into {inst.getName()} a second time")
                break
            member[inst.getId()] = chain
            if clock_port(inst) != clock:
                problems.append(f"chain {chain} holds {inst.getName()}, clocked by {clock_port(inst)}, not {clock}")
            if previous is not None:
                a = previous.getBBox()
                b = inst.getBBox()
                hops.append(abs(a.xMin() - b.xMin()) + abs(a.yMin() - b.yMin()))
            previous = inst
            last = inst
            count += 1
            net = inst.findITerm("QN").getNet()
            if net is None:
                problems.append(f"chain {chain} stops at {inst.getName()}, whose QN drives nothing")
                break
        lengths[chain] = count
        if last is not None and FIRST_STAGE.search(last.getName()):
            problems.append(f"chain {chain} ends on the synchronizer first stage {last.getName()}")

    missing = [inst.getName() for inst in flops if inst.getId() not in member]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    clk_lengths = [lengths[chain] for chain, clock in CHAINS.items() if clock == "clk" and chain in lengths]
    if clk_lengths and max(clk_lengths) - min(clk_lengths) > 0.02 * max(clk_lengths) + 2:
        problems.append(f"the clk chains are unbalanced: {clk_lengths}")

    # Stitching by placement keeps a hop near the mean spacing of the registers.
    core = block.getCoreArea()
    spacing = math.sqrt(core.dx() * core.dy() / max(1, len(flops)))
    mean_hop = sum(hops) / len(hops) if hops else 0
    if hops and mean_hop > 3 * spacing:
        problems.append(f"the mean hop is {um(mean_hop, dbu):.1f} um against a register spacing of {um(spacing, dbu):.1f} um")
    summary = f"{len(flops)} scan flops in chains of {[lengths.get(chain) for chain in CHAINS]}, mean hop {um(mean_hop, dbu):.2f} um"
    results.record("scan", problems, summary)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--limits", default="signoff/sce.limits.toml")
    parser.add_argument("--stage", choices=["place", "final"], default="place")
    args = parser.parse_args()

    results = Results()
    db = odb.dbDatabase.create()
    if not Path(args.database).is_file():
        print(f"FAIL database: {args.database} does not exist")
        print("0 passed, 1 failed")
        sys.exit(1)
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    settings, files = read_settings(args.flow)

    window = PLACED_UTILIZATION if args.stage == "place" else (UTILIZATION - 0.01, UTILIZATION + 0.01)
    check_outline(block, results)
    check_utilization(block, results, window)
    macros = check_macros(block, results)
    check_keepouts(block, macros, results)
    check_taps(block, results)
    check_supplies(block, results)
    check_pins(block, results)
    check_feeder_bands(block, macros, results)
    check_routing_layers(block, settings, limits, results)
    check_settings(settings, files, results)
    check_scan(block, results)

    print(f"{results.passed} passed, {results.failed} failed")
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
