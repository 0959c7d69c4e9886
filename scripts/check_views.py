import argparse
import csv
import os
import re
import subprocess
import sys
import time
from pathlib import Path

TOLERANCE_PS = 10.0
CORNERS = ("ss", "tt", "ff")
WORST_SHOWN = 10
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CLOSED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")
TOP_LAYER = "M7"
FEEDER_SHARE = 1.0 / 3.0
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;")


class Results:
    def __init__(self):
        self.failed = 0
        self.problems = []

    def record(self, name, problems, summary):
        self.problems += [f"{name}: {problem}" for problem in problems]
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {problems[0]}")
            for problem in problems[1:2 * WORST_SHOWN]:
                print(f"     {name}: {problem}")
            if len(problems) > 2 * WORST_SHOWN:
                print(f"     {name}: and {len(problems) - 2 * WORST_SHOWN} more")
        else:
            print(f"PASS {name}: {summary}")


# NETLIST PORTS
def netlist_ports(netlist):
    ports = []
    state = "before"
    with open(netlist) as handle:
        for line in handle:
            text = line.strip()
            if state == "before" and re.match(r"module\s+sce\s*\(", text):
                state = "header"
            if state == "header":
                if text.endswith(");"):
                    state = "declarations"
                continue
            if state == "declarations":
                match = PORT.match(line)
                if match:
                    ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
                elif text and not text.startswith("wire"):
                    break
    if not ports:
        raise RuntimeError(f"{netlist} declares no port of module sce")
    return ports


def port_bits(ports):
    bits = {}
    for direction, width, name in ports:
        if width:
            high, low = (int(value) for value in width.strip("[]").split(":"))
            for index in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction
    return bits


def write_wrapper(ports, path):
    lines = [f"module sce_wrapper({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines += ["  sce u_sce (", connections, "  );", "endmodule", ""]
    path.write_text("\n".join(lines))


# PORT TIMING
def time_side(side, corner, args, model, output):
    environment = dict(os.environ, CHECK_SIDE=side, CHECK_CORNER=corner, CHECK_SDC=str(args.sdc),
                       CHECK_NETLIST=str(args.netlist), CHECK_SPEF=str(args.spef),
                       CHECK_MODEL=str(model), CHECK_WRAPPER=str(args.out / "sce_wrapper.v"),
                       CHECK_OUT=str(output), CHECK_NOMINAL="0")
    log = args.out / f"{side}_{corner}.log"
    if output.exists():
        output.unlink()
    start = time.time()
    with open(log, "w") as handle:
        code = subprocess.call(["sta", "-no_splash", "-threads", str(args.threads), "-exit", "flow/views_check.tcl"],
                               stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if code != 0 or not output.is_file():
        tail = log.read_text().splitlines()[-5:]
        raise RuntimeError(f"timing the {side} at {corner} failed (exit {code}), see {log}: " + " | ".join(tail))
    print(f"views: timed the {side} at {corner} in {time.time() - start:.0f} s")


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 4 or words[2] not in ("setup", "hold") or words[1] not in ("input", "output"):
            raise RuntimeError(f"{path}:{number}: unparsed line '{line}'")
        port, direction, check, slack = words
        try:
            figures[(port, check)] = (direction, None if slack == "none" else float(slack))
        except ValueError:
            raise RuntimeError(f"{path}:{number}: unparsed slack '{slack}'")
    if not figures:
        raise RuntimeError(f"{path} holds no port figures")
    return figures


def compare(block, model, tolerance):
    rows = []
    problems = []
    for key in sorted(set(block) | set(model)):
        port, check = key
        if key not in block or key not in model:
            problems.append((float("inf"), f"{port} {check}: only the {'block' if key in block else 'model'} has the port"))
            continue
        direction, block_slack = block[key]
        _, model_slack = model[key]
        if block_slack is None and model_slack is None:
            continue
        if block_slack is None or model_slack is None:
            timed = "block" if block_slack is not None else "model"
            problems.append((float("inf"), f"{port} {direction} {check}: timed by the {timed} alone"))
            continue
        difference = model_slack - block_slack
        rows.append((port, direction, check, block_slack, model_slack, difference))
        if abs(difference) > tolerance:
            problems.append((abs(difference), f"{port} {direction} {check}: slack {block_slack:.1f} ps flat, "
                                              f"{model_slack:.1f} ps from the model ({difference:+.1f} ps)"))
    problems.sort(key=lambda item: -item[0])
    return rows, [text for _, text in problems]


def write_comparison(rows, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "direction", "check", "block_slack_ps", "model_slack_ps", "difference_ps"])
        for port, direction, check, block_slack, model_slack, difference in rows:
            writer.writerow([port, direction, check, f"{block_slack:.2f}", f"{model_slack:.2f}", f"{difference:+.2f}"])


def check_corner(corner, args, results):
    model = args.views / f"sce_{corner}.lib"
    block_figures = (args.block_from or args.out) / f"block_{corner}.txt"
    model_figures = args.out / f"model_{corner}.txt"
    if not model.is_file():
        results.record(f"views {corner}", [f"{model} does not exist"], "")
        return
    try:
        if not args.block_from:
            time_side("block", corner, args, model, block_figures)
        time_side("model", corner, args, model, model_figures)
        block = read_figures(block_figures)
        figures = read_figures(model_figures)
    except RuntimeError as error:
        results.record(f"views {corner}", [str(error)], "")
        return

    rows, problems = compare(block, figures, args.tolerance)
    write_comparison(rows, args.out / f"compare_{corner}.csv")
    untimed = sum(1 for key, (_, slack) in block.items() if slack is None and figures.get(key, (None, 0.0))[1] is None)
    print(f"views {corner}: {len(rows)} port figures compared, {untimed} untimed on both sides")

    # Worst of each kind, then the worst ports
    worst_of_kind = {}
    for port, direction, check, _, _, difference in rows:
        kind = f"{direction} {check}"
        if kind not in worst_of_kind or abs(difference) > abs(worst_of_kind[kind][0]):
            worst_of_kind[kind] = (difference, port)
    for kind, (difference, port) in sorted(worst_of_kind.items()):
        over = sum(1 for row in rows if f"{row[1]} {row[2]}" == kind and abs(row[5]) > args.tolerance)
        print(f"views {corner}: {kind:13s} worst {difference:+7.1f} ps at {port}, {over} over {args.tolerance:.0f} ps")
    for port, direction, check, block_slack, model_slack, difference in sorted(rows, key=lambda row: -abs(row[5]))[:WORST_SHOWN]:
        print(f"views {corner}:   {port:24s} {direction:6s} {check:5s} "
              f"flat {block_slack:8.1f}  model {model_slack:8.1f}  {difference:+7.1f} ps")
    results.record(f"views {corner}", problems, f"{len(rows)} port figures within {args.tolerance:.0f} ps")


# ABSTRACT
def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    section = None
    layer = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
        elif words[0] == "END" and section == "pin" and len(words) == 2 and words[1] in macro["pins"]:
            section = None
        elif section == "pin" and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif section == "pin" and words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif words[0] == "RECT" and section == "pin":
            pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "RECT" and section == "obs":
            macro["obstructions"].setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return macro


def track_pitch(layer):
    technology = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef" / "asap7_tech_1x_201209.lef"
    inside = False
    for line in technology.read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:2] == ["LAYER", layer]:
            inside = True
        elif inside and words[:1] == ["PITCH"]:
            return float(words[1])
        elif inside and words[:2] == ["END", layer]:
            break
    raise RuntimeError(f"no pitch for {layer} in {technology}")


def read_pin_order(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["pin", "direction", "edge", "offset_um", "layer", "width_um"]:
            raise RuntimeError(f"{path} has the columns {reader.fieldnames}")
        for row in reader:
            if row["pin"] in rows:
                raise RuntimeError(f"{path} lists {row['pin']} twice")
            rows[row["pin"]] = row
    return rows


def pin_place(shape, size):
    layer, (x_low, y_low, x_high, y_high) = shape
    width, height = size
    if y_low <= 0.0:
        return "south", (x_low + x_high) / 2, x_high - x_low, layer
    if x_high >= width:
        return "east", (y_low + y_high) / 2, y_high - y_low, layer
    if y_high >= height:
        return "north", (x_low + x_high) / 2, x_high - x_low, layer
    if x_low <= 0.0:
        return "west", (y_low + y_high) / 2, y_high - y_low, layer
    return None, None, None, layer


def check_abstract(args, bits, results):
    try:
        macro = read_lef(args.views / "sce.lef")
        order = read_pin_order(args.views / "sce_pins.csv")
    except (OSError, RuntimeError, ValueError, IndexError) as error:
        results.record("lef pins", [str(error)], "")
        return
    if macro["size"] is None:
        results.record("lef pins", ["the abstract has no SIZE"], "")
        return
    width, height = macro["size"]

    # Signal pins against the netlist and the pin-order file
    problems = []
    signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLIES}
    for name in sorted(set(bits) - set(signals)):
        problems.append(f"port {name} has no pin in the abstract")
    for name in sorted(set(signals) - set(bits)):
        problems.append(f"pin {name} is no port of the netlist")
    for name in sorted(set(bits) - set(order)):
        problems.append(f"port {name} is missing from the pin-order file")
    for name in sorted(set(order) - set(bits)):
        problems.append(f"the pin-order file lists {name}, which is no port")
    for name, pin in sorted(signals.items()):
        if name not in bits or name not in order:
            continue
        if pin["direction"] != bits[name]:
            problems.append(f"{name} is {pin['direction']} in the abstract and {bits[name]} in the netlist")
        if len(pin["shapes"]) != 1:
            problems.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        edge, offset, extent, layer = pin_place(pin["shapes"][0], macro["size"])
        row = order[name]
        if edge is None:
            problems.append(f"{name} lies on no edge of the abstract")
        elif (edge, layer) != (row["edge"], row["layer"]) or abs(offset - float(row["offset_um"])) > 0.0015 \
                or abs(extent - float(row["width_um"])) > 0.0015 or row["direction"] != bits[name]:
            problems.append(f"{name} is {edge} {offset:.3f} {layer} in the abstract, "
                            f"{row['edge']} {row['offset_um']} {row['layer']} in the pin-order file")
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use or not pin["shapes"] or {layer for layer, _ in pin["shapes"]} != {TOP_LAYER}:
            problems.append(f"{name} is not a {use} pin on {TOP_LAYER}")
    results.record("lef pins", problems,
                   f"{len(signals)} signal pins on their edges as in the pin-order file, {' and '.join(SUPPLIES)} on {TOP_LAYER}")

    # Lower layers closed, M7 open in the feeder bands alone
    problems = []
    for layer in CLOSED_LAYERS:
        rects = macro["obstructions"].get(layer, [])
        if not any(x_low <= 0 and y_low <= 0 and x_high >= width and y_high >= height for x_low, y_low, x_high, y_high in rects):
            problems.append(f"{layer} is not obstructed over the whole block")
    rects = macro["obstructions"].get(TOP_LAYER, [])
    supply_rects = [shape for name in SUPPLIES if name in macro["pins"] for layer, shape in macro["pins"][name]["shapes"]]
    if not rects:
        problems.append(f"{TOP_LAYER} has no obstruction")
    else:
        west = min(rect[0] for rect in rects + supply_rects)
        east = max(rect[2] for rect in rects + supply_rects)
        covered = [rect for rect in rects if rect[0] <= west and rect[2] >= east and rect[1] <= 0 and rect[3] >= height]
        if not covered:
            problems.append(f"{TOP_LAYER} is not obstructed from {west:.3f} to {east:.3f} um over the full height")
        pitch = track_pitch(TOP_LAYER)
        west_tracks = int(west / pitch)
        east_tracks = int((width - east) / pitch)
        if min(west_tracks, east_tracks) == 0:
            problems.append(f"a feeder band is closed: {west:.3f} um open in the west, {width - east:.3f} um in the east")
        elif abs(west_tracks - east_tracks) > 1:
            problems.append(f"the feeder bands hold {west_tracks} and {east_tracks} tracks")
        elif west_tracks + east_tracks < int(FEEDER_SHARE * width / pitch):
            problems.append(f"the feeder bands hold {west_tracks + east_tracks} of {int(width / pitch)} {TOP_LAYER} tracks, under a third")
    results.record("lef bands", problems,
                   f"{', '.join(CLOSED_LAYERS)} closed; {TOP_LAYER} open over {west:.3f} um west and {width - east:.3f} um east"
                   if rects else "")


def main():
    parser = argparse.ArgumentParser(description="Compares the block's Liberty models with its flat timing, port by port, "
                                                 "and checks the abstract against the netlist and the pin-order file.")
    parser.add_argument("--views", type=Path, required=True, help="folder of sce_CORNER.lib, sce.lef and sce_pins.csv")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--block-from", type=Path, help="reuse the flat figures in this folder")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    args = parser.parse_args()

    results = Results()
    args.out.mkdir(parents=True, exist_ok=True)
    try:
        for path in (args.netlist, args.spef, args.sdc):
            if not path.is_file():
                raise RuntimeError(f"{path} does not exist")
        ports = netlist_ports(args.netlist)
        write_wrapper(ports, args.out / "sce_wrapper.v")
        bits = port_bits(ports)
        check_abstract(args, bits, results)
        for corner in args.corners:
            check_corner(corner, args, results)
    except Exception as error:
        print(f"views: ERROR {type(error).__name__}: {error}")
        sys.exit(2)

    (args.out / "failures.txt").write_text("".join(f"{problem}\n" for problem in results.problems))
    print(f"views: {'FAIL' if results.failed else 'PASS'}, {results.failed} checks failed")
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
