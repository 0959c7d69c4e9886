import argparse
import csv
import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
HALO = re.compile(r"^halo_([we])_(tx|rx)_(data|valid|credit)$")
OPPOSITE_SIDE = {"w": "e", "e": "w"}
OPPOSITE_CHANNEL = {"tx": "rx", "rx": "tx"}
SHARED = ("clk",)
INSTANCES = ("west", "east")
FACING_SIDE = {"west": "e", "east": "w"}
NEIGHBOR = {"west": "east", "east": "west"}


class PairError(Exception):
    pass


# BLOCK PORTS
def block_ports(netlist):
    ports = {}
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
                    direction, high, low, name = match.groups()
                    width = None if high is None else (int(high), int(low))
                    ports[name] = (direction, width)
                elif text and not text.startswith("wire"):
                    break
    if not ports:
        raise PairError(f"{netlist} declares no port of module sce")
    return ports


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]


# PIN ORDER
def pin_order(path):
    with open(path) as handle:
        return {row["pin"]: row for row in csv.DictReader(handle)}


# An east-edge port of the west copy meets the west-edge port of the east copy
# whose channel is the other one of the same signal.
def partner(name):
    match = HALO.match(name)
    side, channel, signal = match.groups()
    return f"halo_{OPPOSITE_SIDE[side]}_{OPPOSITE_CHANNEL[channel]}_{signal}"


# Every bit of a joined pair must sit at the same offset and on the same
# layer of the two facing edges, and drive one way only.
def check_pairs(ports, pins):
    problems = []
    for name, (direction, width) in ports.items():
        if not name.startswith("halo_e_"):
            continue
        other = partner(name)
        if other not in ports:
            problems.append(f"{name} has no partner {other}")
            continue
        other_direction, other_width = ports[other]
        if other_width != width or {direction, other_direction} != {"input", "output"}:
            problems.append(f"{name} ({direction}) does not match {other} ({other_direction})")
            continue
        for east_bit, west_bit in zip(bits(name, width), bits(other, other_width)):
            east_pin = pins.get(east_bit)
            west_pin = pins.get(west_bit)
            if east_pin is None or west_pin is None:
                problems.append(f"{east_bit} or {west_bit} is missing from the pin-order file")
                continue
            if east_pin["edge"] != "east" or west_pin["edge"] != "west":
                problems.append(f"{east_bit} is on the {east_pin['edge']} edge and {west_bit} on the {west_pin['edge']} edge")
            if abs(float(east_pin["offset_um"]) - float(west_pin["offset_um"])) > 0.0005:
                problems.append(f"{east_bit} at {east_pin['offset_um']} um does not face {west_bit} at {west_pin['offset_um']} um")
            if east_pin["layer"] != west_pin["layer"]:
                problems.append(f"{east_bit} on {east_pin['layer']} does not meet {west_bit} on {west_pin['layer']}")
    halo_bits = sum(len(bits(name, width)) for name, (_, width) in ports.items() if HALO.match(name))
    if halo_bits == 0:
        problems.append("the block has no halo port")
    return problems


# PAIR NETLIST
def declaration(direction, width, name):
    return f"  {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{name};"


def write_pair(ports, path):
    top_ports = []
    lines = []
    wires = []
    connections = {instance: [] for instance in INSTANCES}
    for name, (direction, width) in ports.items():
        if name in SHARED:
            top_ports.append(name)
            lines.append(declaration(direction, width, name))
            for instance in INSTANCES:
                connections[instance].append((name, name))
            continue
        match = HALO.match(name)
        for instance in INSTANCES:
            joined = match is not None and match.group(1) == FACING_SIDE[instance]
            if not joined:
                top_ports.append(f"{instance}_{name}")
                lines.append(declaration(direction, width, f"{instance}_{name}"))
                connections[instance].append((name, f"{instance}_{name}"))
            elif direction == "output":
                wires.append(declaration("wire", width, f"{instance}_{name}"))
                connections[instance].append((name, f"{instance}_{name}"))
            else:
                connections[instance].append((name, f"{NEIGHBOR[instance]}_{partner(name)}"))
    text = [f"module sce_pair ({', '.join(top_ports)});"] + lines + wires + [""]
    for instance in INSTANCES:
        text.append(f"  sce u_{instance} (")
        text.append(",\n".join(f"    .{pin}({net})" for pin, net in connections[instance]))
        text.append("  );")
        text.append("")
    text.append("endmodule")
    path.write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes two abutted copies of sce joined on their halo links.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--pins", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    for path in (args.netlist, args.pins):
        if not path.is_file():
            sys.exit(f"pair netlist: {path} does not exist")
    try:
        ports = block_ports(args.netlist)
    except PairError as error:
        sys.exit(f"pair netlist: {error}")
    problems = check_pairs(ports, pin_order(args.pins))
    if problems:
        for problem in problems[:20]:
            print(f"pair netlist: {problem}")
        sys.exit(f"pair netlist: {len(problems)} problems with the abutted pins")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    write_pair(ports, args.out)
    joined = sum(len(bits(name, width)) for name, (_, width) in ports.items() if name.startswith("halo_e_"))
    print(f"pair netlist: {args.out}, {joined} nets join u_west and u_east")


if __name__ == "__main__":
    main()
