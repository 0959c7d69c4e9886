import argparse
import re
import sys
from pathlib import Path

HALO = re.compile(r"^halo_([we])_(tx|rx)_(data|valid|credit)(\[\d+\])?$")
OPPOSITE_SIDE = {"w": "e", "e": "w"}
OPPOSITE_CHANNEL = {"tx": "rx", "rx": "tx"}
CLOCK = "clk"

# The east copy's nodes are numbered above the west copy's, and the point
# where the two pins meet gets a number of its own.
EAST_OFFSET = 500000
MEETING_NODE = 999999


class SpefError(Exception):
    pass


def partner(port):
    side, channel, signal, bit = HALO.match(port).groups()
    return f"halo_{OPPOSITE_SIDE[side]}_{OPPOSITE_CHANNEL[channel]}_{signal}{bit or ''}"


# BLOCK PARASITICS
# The header is kept with the pair's design name, and of the nets only those
# of the halo ports and the clock.
def read_block(path):
    header = []
    names = {}
    nets = {}
    wanted = None
    section = "header"
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if section == "header":
                if text.startswith("*NAME_MAP"):
                    section = "names"
                    continue
                if text.startswith("*DESIGN "):
                    text = '*DESIGN "sce_pair"'
                if text:
                    header.append(text)
                continue
            if section == "names":
                if text.startswith("*D_NET"):
                    section = "nets"
                elif text.startswith("*") and " " in text:
                    index, name = text.split(" ", 1)
                    names[index] = name
                    continue
                else:
                    continue
            if text.startswith("*D_NET"):
                fields = text.split()
                name = names.get(fields[1], fields[1])
                wanted = name if (name == CLOCK or HALO.match(name)) else None
                if wanted is not None:
                    nets[wanted] = {"index": fields[1], "lines": []}
                continue
            if wanted is not None:
                if text.startswith("*END"):
                    wanted = None
                else:
                    nets[wanted]["lines"].append(text)
    if not names:
        raise SpefError(f"{path} has no name map")
    return header, names, nets


# JOINED NETS
# Coupling capacitance goes to ground on the net's own node, which is what
# the timer does with it when coupling is not kept.
class JoinedNet:
    def __init__(self, name, meeting):
        self.name = name
        self.meeting = meeting
        self.connections = []
        self.caps = {}
        self.resistors = []

    def add_cap(self, node, value):
        self.caps[node] = self.caps.get(node, 0.0) + value


# A token is a node of the block net if it is the net's port, one of its
# numbered nodes or one of its pins. Other tokens belong to coupled nets.
def add_block_net(joined, instance, port, block_net, names, offset):
    pins = set()

    def node(token):
        if token == port:
            return joined.meeting
        if token.startswith("*") and ":" in token:
            index, suffix = token.split(":", 1)
            if index == block_net["index"]:
                return f"{joined.name}:{int(suffix) + offset}"
            if token in pins:
                return f"{instance}/{names[index]}:{suffix}"
        return None

    section = None
    for text in block_net["lines"]:
        fields = text.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
            continue
        if section == "*CONN":
            if fields[0] == "*P":
                if fields[1] != port:
                    raise SpefError(f"net {port} names the port {fields[1]}")
                continue
            index = fields[1].split(":", 1)[0]
            if fields[0] != "*I" or index not in names:
                raise SpefError(f"unexpected connection '{text}' in net {port}")
            pins.add(fields[1])
            joined.connections.append(" ".join(["*I", node(fields[1])] + fields[2:]))
        elif section == "*CAP":
            own = [name for name in (node(token) for token in fields[1:-1]) if name is not None]
            if not own:
                raise SpefError(f"capacitor '{text}' in net {port} has no node of the net")
            joined.add_cap(own[0], float(fields[-1]))
        elif section == "*RES":
            first, second = node(fields[1]), node(fields[2])
            if first is None or second is None:
                raise SpefError(f"resistor '{text}' in net {port} leaves the net")
            joined.resistors.append((first, second, fields[3]))


def join_nets(nets, names):
    joined_nets = []
    if CLOCK not in nets:
        raise SpefError("the block has no parasitics for clk")
    clock = JoinedNet(CLOCK, CLOCK)
    clock.connections.append(f"*P {CLOCK} I")
    for instance, offset in (("u_west", 0), ("u_east", EAST_OFFSET)):
        add_block_net(clock, instance, CLOCK, nets[CLOCK], names, offset)
    joined_nets.append(clock)

    # A halo input that reaches no cell has no net in the block, and its
    # joined net is the sender's side alone.
    halo_ports = [port for port in nets if HALO.match(port)]
    ports = {port if port.startswith("halo_e_") else partner(port) for port in halo_ports}
    for port in sorted(ports):
        side, channel, signal, _ = HALO.match(port).groups()
        other = partner(port)
        west_output = (channel == "tx") != (signal == "credit")
        name = f"west_{port}" if west_output else f"east_{other}"
        joined = JoinedNet(name, f"{name}:{MEETING_NODE}")
        if port in nets:
            add_block_net(joined, "u_west", port, nets[port], names, 0)
        if other in nets:
            add_block_net(joined, "u_east", other, nets[other], names, EAST_OFFSET)
        joined_nets.append(joined)
    return joined_nets


def write_spef(path, header, joined_nets):
    lines = header + ["", "*PORTS", f"{CLOCK} I", ""]
    for joined in joined_nets:
        lines.append(f"*D_NET {joined.name} {sum(joined.caps.values()):.6g}")
        lines.append("*CONN")
        lines += joined.connections
        lines.append("*CAP")
        lines += [f"{count} {node} {value:.6g}" for count, (node, value) in enumerate(joined.caps.items(), 1)]
        lines.append("*RES")
        lines += [f"{count} {first} {second} {value}" for count, (first, second, value) in enumerate(joined.resistors, 1)]
        lines.append("*END")
        lines.append("")
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Writes the parasitics of the nets that join two abutted copies.")
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if not args.spef.is_file():
        sys.exit(f"pair spef: {args.spef} does not exist")
    try:
        header, names, nets = read_block(args.spef)
        joined_nets = join_nets(nets, names)
    except SpefError as error:
        sys.exit(f"pair spef: {error}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    write_spef(args.out, header, joined_nets)
    print(f"pair spef: {args.out}, clk and {len(joined_nets) - 1} halo nets joined")


if __name__ == "__main__":
    main()
