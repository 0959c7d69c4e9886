import argparse
import bisect
import os
import subprocess
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

# TARGETS
# The outline is fixed for 53%. The final database holds 52 to 54%, the same
# band as the floorplan check's at the final stage.
UTILIZATION_PCT = (52.0, 54.0)
INSERTION_PS = 350.0
SKEW_PS = 80.0
HALO_SPREAD_PS = 40.0
SLVT_PCT = 35.0
FREE_M7_PCT = 100.0 / 3.0
TOP_LAYER = "M7"
TIMING_TIMEOUT_S = 3600


LIMITS = {
    "parasitics": "extracted",
    "clock_insertion_ps": f"<={INSERTION_PS:.0f}",
    "clock_skew_ps": f"<={SKEW_PS:.0f}",
    "halo_spread_ps": f"<={HALO_SPREAD_PS:.0f}",
    "utilization_pct": f"{UTILIZATION_PCT[0]:.0f}..{UTILIZATION_PCT[1]:.0f}",
    "slvt_pct": f"<={SLVT_PCT:.0f}",
    "pin_sides": "all",
    "halo_offsets": "all",
    "m7_free_pct": f">={FREE_M7_PCT:.2f}",
    "m7_band_tracks": "all",
}


class Items:
    def __init__(self):
        self.lines = []
        self.names = set()
        self.failed = 0

    def record(self, name, passed, value, limit, note=""):
        status = "PASS" if passed else "FAIL"
        self.failed += not passed
        self.names.add(name)
        line = f"{status} {name} {value} {limit}"
        self.lines.append(line)
        print(line + (f"  ({note})" if note else ""))

    def detail(self, name, problems):
        for problem in problems[:10]:
            print(f"     {name}: {problem}")
        if len(problems) > 10:
            print(f"     {name}: and {len(problems) - 10} more")


# Collects what check_floorplan.check_pins finds, instead of printing it.
class PinFindings:
    def __init__(self):
        self.problems = []
        self.summary = ""

    def record(self, name, problems, summary=""):
        self.problems = problems
        self.summary = summary


def physical_only(master):
    name = master.getName()
    return master.isFiller() or name.startswith(("FILLER", "DECAP", "TAPCELL"))


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / (dbu * dbu)


# CLOCK FIGURES
def run_timing(args, figures_path, log_path):
    environment = dict(os.environ)
    environment.update({
        "FINAL_ODB": args.database,
        "FINAL_SPEF": args.spef,
        "SDC": args.sdc,
        "CLOCK_FIGURES": str(figures_path),
        "THREADS": environment.get("THREADS", "2"),
    })
    command = ["openroad", "-no_splash", "-exit", str(Path(__file__).with_suffix(".tcl"))]
    figures_path.unlink(missing_ok=True)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIMING_TIMEOUT_S)
        status = f"exit {result.returncode}"
    except subprocess.TimeoutExpired:
        status = f"timed out after {TIMING_TIMEOUT_S} s"
    figures = {}
    if figures_path.is_file() and status == "exit 0":
        for line in figures_path.read_text().splitlines():
            name, _, value = line.partition(" ")
            figures[name] = value
    return status, figures


def number(figures, name):
    try:
        return float(figures[name])
    except (KeyError, ValueError):
        return None


def check_clock(items, status, figures, log_path):
    insertion = number(figures, "clock_insertion_ps")
    skew = number(figures, "clock_skew_ps")
    spread = number(figures, "halo_spread_ps")
    sinks = f"{figures.get('clock_registers', '?')} registers, {figures.get('clock_macros', '?')} macros at SS"
    for name, value, limit, note in (
            ("clock_insertion_ps", insertion, INSERTION_PS, sinks),
            ("clock_skew_ps", skew, SKEW_PS, sinks),
            ("halo_spread_ps", spread, HALO_SPREAD_PS, f"{figures.get('halo_registers', '?')} halo registers")):
        if value is None:
            items.record(name, False, "missing", f"<={limit:.0f}", f"timing session {status}, see {log_path}")
        else:
            items.record(name, value <= limit, f"{value:.1f}", f"<={limit:.0f}", note)


# PARASITICS
# Every net of the database that has a driver and a load must have a D_NET
# in the SPEF. Names are compared without their escapes.
def spef_net_names(path):
    names = {}
    nets = set()
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                token = line.split()[1]
                nets.add(names.get(token, token).replace("\\", ""))
            elif line.startswith("*") and line[1:2].isdigit():
                index, _, name = line.partition(" ")
                names[index] = name.strip()
    return nets


def check_parasitics(items, block, path):
    extracted = spef_net_names(path)
    missing = []
    loaded = 0
    for net in block.getNets():
        if net.isSpecial():
            continue
        drivers = sum(1 for iterm in net.getITerms() if iterm.isOutputSignal()) + \
            sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "INPUT")
        loads = sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) + \
            sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        if drivers and loads:
            loaded += 1
            if net.getName().replace("\\", "") not in extracted:
                missing.append(net.getName())
    items.record("parasitics", not missing and loaded > 0, "extracted" if not missing else "partial", "extracted",
                 f"{loaded - len(missing)} of {loaded} loaded nets in {path}")
    items.detail("parasitics", [f"{name} has no parasitics" for name in missing])


# UTILIZATION AND SLVT SHARE
def check_cells(items, block):
    dbu = block.getDbUnitsPerMicron()
    used = 0.0
    cells = slvt = 0
    cell_area = slvt_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area = area_um2(master, dbu)
        used += area
        if master.isBlock() or physical_only(master):
            continue
        cells += 1
        cell_area += area
        if master.getName().endswith("_SL"):
            slvt += 1
            slvt_area += area
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / (dbu * dbu)
    share = 100.0 * used / core_area
    low, high = UTILIZATION_PCT
    items.record("utilization_pct", low <= share <= high, f"{share:.2f}", f"{low:.0f}..{high:.0f}",
                 f"cells with taps and macros, {used:.0f} of {core_area:.0f} um2")
    if not cells:
        items.record("slvt_pct", False, "none", f"<={SLVT_PCT:.0f}", "no standard cells")
        return
    cell_share = 100.0 * slvt / cells
    area_share = 100.0 * slvt_area / cell_area
    items.record("slvt_pct", cell_share <= SLVT_PCT, f"{cell_share:.2f}", f"<={SLVT_PCT:.0f}",
                 f"{slvt} of {cells} cells, {area_share:.2f}% of their area")


# PINS
def check_pins(items, block):
    findings = PinFindings()
    check_floorplan.check_pins(block, findings)
    facing = [problem for problem in findings.problems if "does not face" in problem or "has no partner" in problem]
    sides = [problem for problem in findings.problems if problem not in facing]
    ports = sum(1 for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND"))
    halo = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("halo_w_"))
    items.record("pin_sides", not sides, f"{ports - len(sides)}/{ports}", f"{ports}/{ports}",
                 "halo west and east, out_* north, the rest south, clk mid-south")
    items.detail("pin_sides", sides)
    items.record("halo_offsets", not facing and halo > 0, f"{halo - len(facing)}/{halo}", f"{halo}/{halo}",
                 "west pins facing their east partners")
    items.detail("halo_offsets", facing)


# M7 TRACKS
# Every box of the block's own metal on M7, with its net or instance
def m7_shapes(block, m7):
    shapes = []

    def add(box, owner):
        if box.getTechLayer() is not None and box.getTechLayer().getName() == TOP_LAYER:
            shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), owner))

    # A via's boxes are kept relative to its origin.
    def add_via(via, origin, owner):
        for box in via.getBoxes():
            if box.getTechLayer() == m7:
                x, y = origin
                shapes.append((box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y, owner))

    walker = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            walker.begin(wire)
            while walker.getNextPath(path):
                while walker.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        add_via(shape.getTechVia() or shape.getVia(), shape.getViaXY(), net.getName())
                    else:
                        add(shape, net.getName())
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    for via_box in box.getViaBoxes([]):
                        add(via_box, net.getName())
                else:
                    add(box, net.getName())
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                add(box, f"pin {bterm.getName()}")
    for fill in block.getFills():
        if fill.getTechLayer() == m7:
            rect = fill.getRect()
            shapes.append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), "fill"))
    master_boxes = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in master_boxes:
            boxes = list(master.getObstructions())
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    boxes += list(mpin.getGeometry())
            master_boxes[master.getName()] = [box.getBox() for box in boxes if box.getTechLayer() == m7]
        for box in master_boxes[master.getName()]:
            rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            inst.getTransform().apply(rect)
            shapes.append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), inst.getName()))
    return shapes


def check_m7_tracks(items, block):
    m7 = block.getTech().findLayer(TOP_LAYER)
    die = block.getDieArea()
    grid = block.findTrackGrid(m7)
    if grid is None:
        items.record("m7_free_pct", False, "none", f">={FREE_M7_PCT:.2f}", "no M7 track grid")
        return
    tracks = sorted(x for x in grid.getGridX() if die.xMin() < x < die.xMax())

    # A track is taken when a minimum-width wire drawn on it along the whole
    # block would come closer to the block's metal than the spacing rule,
    # which is wider beside the wide supply straps.
    half_width = m7.getWidth() // 2
    taken = [False] * len(tracks)
    owners = {}
    for x_low, y_low, x_high, y_high, owner in m7_shapes(block, m7):
        reach = half_width + m7.getSpacing(min(x_high - x_low, y_high - y_low), 0)
        first = bisect.bisect_right(tracks, x_low - reach)
        last = bisect.bisect_left(tracks, x_high + reach)
        for index in range(first, last):
            if not taken[index]:
                taken[index] = True
                owners.setdefault(owner, 0)
                owners[owner] += 1
    free = taken.count(False)
    share = 100.0 * free / len(tracks) if tracks else 0.0
    items.record("m7_free_pct", share >= FREE_M7_PCT, f"{share:.2f}", f">={FREE_M7_PCT:.2f}",
                 f"{free} of {len(tracks)} M7 tracks free of signal and supply metal")

    # The feeder bands are found by their full-height obstructions, and every
    # track inside them must be free of metal.
    bands = [(box.xMin(), box.xMax()) for box in (obstruction.getBBox() for obstruction in block.getObstructions())
             if box.getTechLayer() == m7 and box.yMin() <= die.yMin() and box.yMax() >= die.yMax()]
    inside = [index for index, x in enumerate(tracks) if any(low < x < high for low, high in bands)]
    inside_free = sum(1 for index in inside if not taken[index])
    items.record("m7_band_tracks", len(bands) == 2 and bool(inside) and inside_free == len(inside),
                 f"{inside_free}/{len(inside)}", f"{len(inside)}/{len(inside)}",
                 f"free tracks in {len(bands)} feeder bands")
    return owners


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--spef", required=True, help="extracted parasitics, or 'estimate' on a placed database")
    parser.add_argument("--sdc", default="constraints/sce_func.sdc")
    parser.add_argument("--out", required=True, help="result file, one line an item")
    args = parser.parse_args()

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.unlink(missing_ok=True)
    items = Items()

    block = None
    if Path(args.database).is_file():
        db = odb.dbDatabase.create()
        odb.read_db(db, args.database)
        block = db.getChip().getBlock()
    else:
        print(f"database {args.database} does not exist")

    # PARASITICS AND CLOCK TREE AT SS
    readable = args.spef == "estimate" or Path(args.spef).is_file()
    if block is not None:
        if args.spef == "estimate":
            items.record("parasitics", False, "estimate", "extracted", "wires estimated from placement")
        elif not readable:
            items.record("parasitics", False, "missing", "extracted", f"{args.spef} does not exist")
        else:
            check_parasitics(items, block, args.spef)
    if block is not None and readable:
        figures_path = out.with_name(out.stem + "_clock.txt")
        log_path = out.with_name(out.stem + "_clock.log")
        status, figures = run_timing(args, figures_path, log_path)
        check_clock(items, status, figures, log_path)

    # LAYOUT
    if block is not None:
        check_cells(items, block)
        check_pins(items, block)
        owners = check_m7_tracks(items, block)
        if owners:
            largest = sorted(owners.items(), key=lambda pair: -pair[1])[:5]
            print("     M7 tracks taken by: " + ", ".join(f"{name} {count}" for name, count in largest))

    # An item that could not be measured fails.
    for name, limit in LIMITS.items():
        if name not in items.names:
            items.record(name, False, "missing", limit, "not measured")

    verdict = "TARGETS FAIL" if items.failed else "TARGETS PASS"
    print(verdict)
    out.write_text("\n".join(items.lines + [verdict]) + "\n")
    sys.exit(1 if items.failed else 0)


if __name__ == "__main__":
    main()
