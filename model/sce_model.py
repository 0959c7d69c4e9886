import dataclasses
import pathlib
import sys

# GRID AND SIZES
CHANNELS = 16
BLOCK_WIDTH = 32
GRID_Y = 18
GRID_Z = 10
ROWS = GRID_Y * GRID_Z
BUDGET = 256
FEATURE_LINES = 256
WEIGHT_LINES = 216
WEIGHT_PACKET_WORDS = 2 * WEIGHT_LINES
HALF_LINE_MASK = (1 << 128) - 1
PASS_TILES = 54
ALLOWED_COLUMNS = (2, 4)

# WORD FIELDS
KIND_WEIGHTS = 0
KIND_BLOCK = 1

LINK_DATA = 0
LINK_FACE_START = 1
LINK_FACE_END = 2
LINK_ACK = 4

FLAG_OVERFLOW = 1
FLAG_FORMAT = 2
FLAG_WEST_LOST = 4
FLAG_EAST_LOST = 8

SIDES = ("west", "east")
LOST_FLAG = {"west": FLAG_WEST_LOST, "east": FLAG_EAST_LOST}
EDGE_X = {"west": 0, "east": BLOCK_WIDTH - 1}
HALO_X = {"west": -1, "east": BLOCK_WIDTH}

# KERNEL MAP ORDER
GROUP_ORDER = ((0, 0), (-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1))  # (dz, dy)
MASK_ORDER = (0, -1, 1)
OFFSETS = tuple((dx, dy, dz) for dz in (-1, 0, 1) for dy in (-1, 0, 1) for dx in (-1, 0, 1))


class ScenarioError(ValueError):
    pass


class ModelMismatch(AssertionError):
    pass


def check_columns(columns):
    if columns not in ALLOWED_COLUMNS:
        raise ValueError(f"COLUMNS = {columns} is not allowed: 16 output channels need 2 or 4 columns")


def pass_count(columns):
    check_columns(columns)
    return -(-CHANNELS // columns)


def row_of(y, z):
    return z * GRID_Y + y


def is_own(y, z):
    return 1 <= y <= GRID_Y - 2 and 1 <= z <= GRID_Z - 2


def offset_index(dx, dy, dz):
    return (dz + 1) * 9 + (dy + 1) * 3 + (dx + 1)


def wrap32(value):
    return ((value + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def signed8(byte):
    return byte - 256 if byte & 0x80 else byte


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def popcount(value):
    return bin(value).count("1")


# INPUT STREAM WORDS
def header_word(kind, number):
    return (1 << 255) | ((kind & 7) << 252) | (number & 0xFFFF)


def pack_channels(channels):
    assert len(channels) == CHANNELS
    bits = 0
    for index, value in enumerate(channels):
        assert -128 <= value <= 127
        bits |= (value & 0xFF) << (8 * index)
    return bits


def unpack_channels(bits):
    return [signed8((bits >> (8 * index)) & 0xFF) for index in range(CHANNELS)]


def voxel_word(x, y, z, channels):
    return pack_channels(channels) | (x << 128) | (y << 133) | (z << 138)


# LINK WORDS
def link_type(word):
    return (word >> 137) & 7


def face_start_word(number):
    return (LINK_FACE_START << 137) | (number & 0xFFFF)


def face_end_word(number):
    return (LINK_FACE_END << 137) | (number & 0xFFFF)


def face_data_word(y, z, channels):
    return (LINK_DATA << 137) | (z << 133) | (y << 128) | pack_channels(channels)


def link_ack_word(last_start=None):
    if last_start is None:
        return LINK_ACK << 137
    return (LINK_ACK << 137) | (1 << 16) | (last_start & 0xFFFF)


# OUTPUT STREAM WORDS
def data_out_word(sums):
    bits = 0
    for column, value in enumerate(sums):
        bits |= (value & 0xFFFFFFFF) << (32 * column)
    return bits


def trailer_word(number, count, flags):
    return (number & 0xFFFF) | (count << 16) | (flags << 32)


# WEIGHT TILES
def tile_number(pass_index, dx, dy, dz, half):
    return pass_index * PASS_TILES + ((dz + 1) * 3 + (dy + 1)) * 6 + (dx + 1) * 2 + half


def tile_location(tile, columns):
    if columns == 4:
        return tile, 0
    return tile // 2, 16 * (tile % 2)


def pack_weights(weights, columns):
    lines = [0] * WEIGHT_LINES
    for pass_index in range(pass_count(columns)):
        for dx, dy, dz in OFFSETS:
            for half in (0, 1):
                line, base = tile_location(tile_number(pass_index, dx, dy, dz, half), columns)
                for column in range(columns):
                    for row in range(8):
                        value = weights[pass_index * columns + column][8 * half + row][offset_index(dx, dy, dz)]
                        lines[line] |= (value & 0xFF) << (8 * (base + 8 * column + row))
    return lines


def weight_packet_words(lines):
    return [(line >> (128 * part)) & HALF_LINE_MASK for line in lines for part in (0, 1)]


def read_tile(store, columns, tile):
    line, base = tile_location(tile, columns)
    bits = store[line]
    return [[signed8((bits >> (8 * (base + 8 * column + row))) & 0xFF) for row in range(8)]
            for column in range(columns)]


def unpack_weights(store, columns):
    weights = [[[0] * 27 for _ in range(CHANNELS)] for _ in range(CHANNELS)]
    for pass_index in range(pass_count(columns)):
        for dx, dy, dz in OFFSETS:
            for half in (0, 1):
                tile = read_tile(store, columns, tile_number(pass_index, dx, dy, dz, half))
                for column in range(columns):
                    for row in range(8):
                        weights[pass_index * columns + column][8 * half + row][offset_index(dx, dy, dz)] = tile[column][row]
    return weights


# BLOCK STATE
@dataclasses.dataclass
class Block:
    number: int
    present: dict
    weights: list
    voxels: list = dataclasses.field(default_factory=list)
    flags: int = 0
    ended: bool = False
    halo: dict = dataclasses.field(default_factory=lambda: {"west": [], "east": []})
    face_closed: dict = dataclasses.field(default_factory=dict)

    def stored_count(self):
        return len(self.voxels) + len(self.halo["west"]) + len(self.halo["east"])

    def complete(self):
        return self.ended and all(self.face_closed[side] for side in SIDES)

    def valid(self):
        return not self.flags & (FLAG_OVERFLOW | FLAG_FORMAT)

    def output_voxels(self):
        return [(x, y, z) for x, y, z, _ in self.voxels if is_own(y, z)]

    def stored_voxels(self):
        stored = {(x, y, z): channels for x, y, z, channels in self.voxels}
        for side in SIDES:
            for y, z, channels in self.halo[side]:
                stored[(HALO_X[side], y, z)] = channels
        return stored


@dataclasses.dataclass
class BlockReport:
    number: int
    flags: int
    out_count: int
    pairs: int
    stored: int
    out_words: int


@dataclasses.dataclass
class Result:
    out_words: list
    west_tx: list
    east_tx: list
    blocks: list
    pending_blocks: int


# PACKET DECODE
def decode_stream(in_words, config):
    present = {"west": bool(config & 1), "east": bool(config & 2)}
    faces = {"west": [], "east": []}
    store = [None] * WEIGHT_LINES
    blocks = []
    state = "idle"
    block = None
    weight_count = 0
    low_half = 0

    def end_block(cut):
        if cut:
            block.flags |= FLAG_FORMAT
        block.ended = True
        for side in SIDES:
            if block.present[side]:
                faces[side].append(face_end_word(block.number))

    for word, last in in_words:

        if word >> 255:
            if state == "block":
                end_block(cut=True)
            kind = (word >> 252) & 7
            if kind == KIND_WEIGHTS:
                state = "weights"
                weight_count = 0
            elif kind == KIND_BLOCK:
                state = "block"
                block = Block(number=word & 0xFFFF, present=dict(present),
                              weights=list(store),
                              face_closed={side: not present[side] for side in SIDES})
                blocks.append(block)
                for side in SIDES:
                    if present[side]:
                        faces[side].append(face_start_word(block.number))
            else:
                state = "reserved"
            if last:
                if state == "block":
                    end_block(cut=False)
                state = "idle"
            continue

        # Bits 254:128 of a weight word are ignored, as the unused bits of a voxel word are.
        if state == "weights":
            if weight_count < WEIGHT_PACKET_WORDS:
                if weight_count % 2 == 0:
                    low_half = word & HALF_LINE_MASK
                else:
                    store[weight_count // 2] = low_half | ((word & HALF_LINE_MASK) << 128)
            weight_count += 1
            if last:
                state = "idle"

        # voxel words
        elif state == "block":
            x = (word >> 128) & 0x1F
            y = (word >> 133) & 0x1F
            z = (word >> 138) & 0xF
            position = (row_of(y, z), x)
            in_range = y < GRID_Y and z < GRID_Z
            in_order = not block.voxels or position > (row_of(block.voxels[-1][1], block.voxels[-1][2]), block.voxels[-1][0])
            if in_range and in_order:
                channels = unpack_channels(word)
                block.voxels.append((x, y, z, channels))
                for side in SIDES:
                    if block.present[side] and x == EDGE_X[side]:
                        faces[side].append(face_data_word(y, z, channels))
            else:
                block.flags |= FLAG_FORMAT
            if last:
                end_block(cut=False)
                state = "idle"
        elif state == "reserved" and last:
            state = "idle"

    return blocks, faces


# FACE MATCHING
def receive_faces(blocks, side, words):
    waiting = [block for block in blocks if block.present[side]]
    if words and not waiting:
        raise ScenarioError(f"{side} neighbor sends words but no block has it present")
    oldest = 0
    state = "idle"
    target = None
    bound = None

    def close_lost(block):
        block.flags |= LOST_FLAG[side]
        block.face_closed[side] = True

    # Faces up to the bound were sent before the neighbor's acknowledge and are lost.
    def close_to_bound():
        nonlocal oldest, bound
        if bound is None or state == "storing":
            return
        while oldest < len(waiting) and signed16(waiting[oldest].number - bound) <= 0:
            close_lost(waiting[oldest])
            oldest += 1
        if oldest < len(waiting):
            bound = None

    for word in words:
        kind = link_type(word)

        if kind == LINK_FACE_START:
            # a face start inside a stored face closes that face as lost
            if state == "storing":
                close_lost(target)
                oldest += 1
            state = "idle"
            close_to_bound()
            number = word & 0xFFFF
            while state == "idle":
                if oldest == len(waiting):
                    raise ScenarioError(f"{side} face start {number:#06x} finds no block waiting")
                block = waiting[oldest]
                difference = signed16(number - block.number)
                if difference == 0:
                    state = "storing"
                    target = block
                elif difference < 0:
                    state = "dropping"
                else:
                    close_lost(block)
                    oldest += 1

        elif kind == LINK_DATA:
            if state == "storing":
                y = (word >> 128) & 0x1F
                z = (word >> 133) & 0xF
                if y >= GRID_Y or z >= GRID_Z:
                    raise ScenarioError(f"{side} halo voxel outside the grid: y {y}, z {z}")
                if any(row_of(y, z) == row_of(*stored[:2]) for stored in target.halo[side]):
                    raise ScenarioError(f"two {side} halo voxels in row {row_of(y, z)}")
                target.halo[side].append((y, z, unpack_channels(word)))

        elif kind == LINK_FACE_END:
            if state == "storing":
                target.face_closed[side] = True
                oldest += 1
            state = "idle"

        elif kind == LINK_ACK:
            if word & (1 << 16):
                bound = word & 0xFFFF

        else:
            raise ScenarioError("link init words are not part of a scenario")

    close_to_bound()


# BUFFERS
def bitmap_line(occupancy, count, west_address, east_address):
    line = occupancy | (count << 32)
    if west_address is not None:
        line |= (1 << 41) | (west_address << 42)
    if east_address is not None:
        line |= (1 << 50) | (east_address << 51)
    return line


def load_buffers(block):
    features = [None] * FEATURE_LINES
    occupancy = [0] * ROWS
    counts = [0] * ROWS
    for address, (x, y, z, channels) in enumerate(block.voxels):
        features[address] = channels
        occupancy[row_of(y, z)] |= 1 << x
    running = 0
    for row in range(ROWS):
        counts[row] = running
        running += popcount(occupancy[row])

    # halo voxels take addresses from the top, west and east words alternating
    halo_address = {"west": {}, "east": {}}
    queues = {side: list(block.halo[side]) for side in SIDES}
    address = FEATURE_LINES - 1
    while queues["west"] or queues["east"]:
        for side in SIDES:
            if queues[side]:
                y, z, channels = queues[side].pop(0)
                features[address] = channels
                halo_address[side][row_of(y, z)] = address
                address -= 1

    lines = [bitmap_line(occupancy[row], counts[row], halo_address["west"].get(row), halo_address["east"].get(row))
             for row in range(ROWS)]
    occupied_rows = [row for row in range(ROWS) if occupancy[row] and is_own(row % GRID_Y, row // GRID_Y)]
    return features, lines, occupied_rows


# KERNEL MAP
def line_fields(line):
    return {
        "occupancy": line & 0xFFFFFFFF,
        "count": (line >> 32) & 0x1FF,
        "west": (line >> 42) & 0xFF if (line >> 41) & 1 else None,
        "east": (line >> 51) & 0xFF if (line >> 50) & 1 else None,
    }


def group_pairs(lines, occupied_rows, dy, dz):
    for row in occupied_rows:
        output = line_fields(lines[row])
        source = line_fields(lines[row + dy + GRID_Y * dz])
        extended = (source["occupancy"] << 1) | (1 if source["west"] is not None else 0) | \
            ((1 << (BLOCK_WIDTH + 1)) if source["east"] is not None else 0)
        for dx in MASK_ORDER:
            mask = output["occupancy"] & (extended >> (1 + dx)) & 0xFFFFFFFF
            while mask:
                x = (mask & -mask).bit_length() - 1
                mask &= mask - 1
                if x + dx < 0:
                    input_address = source["west"]
                elif x + dx >= BLOCK_WIDTH:
                    input_address = source["east"]
                else:
                    input_address = source["count"] + popcount(source["occupancy"] & ((1 << (x + dx)) - 1))
                output_address = output["count"] + popcount(output["occupancy"] & ((1 << x) - 1))
                yield dx, input_address, output_address


def kernel_map_tokens(lines, occupied_rows, columns):
    for pass_index in range(pass_count(columns)):
        for dz, dy in GROUP_ORDER:
            for dx in (-1, 0, 1):
                for half in (0, 1):
                    yield ("load", pass_index, dx, dy, dz, half)
            first_group = (dz, dy) == (0, 0)
            for dx, input_address, output_address in group_pairs(lines, occupied_rows, dy, dz):
                yield ("pair", pass_index, dx, input_address, output_address, first_group and dx == 0)
    for row in occupied_rows:
        output = line_fields(lines[row])
        for position in range(popcount(output["occupancy"])):
            yield ("drain", output["count"] + position)


# ARRAY AND PSUM
def compute_block(block, columns):
    if any(word is None for word in block.weights):
        raise ScenarioError(f"block {block.number:#06x} computes before a full weight packet was loaded")
    features, lines, occupied_rows = load_buffers(block)
    tiles = {}
    psum = [None] * FEATURE_LINES
    touched = set()
    out_words = []
    pairs_per_pass = [0] * pass_count(columns)

    for token in kernel_map_tokens(lines, occupied_rows, columns):
        if token[0] == "load":
            _, pass_index, dx, dy, dz, half = token
            tiles[(dx, half)] = read_tile(block.weights, columns, tile_number(pass_index, dx, dy, dz, half))

        elif token[0] == "pair":
            _, pass_index, dx, input_address, output_address, first = token
            pairs_per_pass[pass_index] += 1
            channels = features[input_address]
            sums = [sum(tiles[(dx, half)][column][row] * channels[8 * half + row]
                        for half in (0, 1) for row in range(8))
                    for column in range(columns)]
            if first:
                if (pass_index, output_address) in touched:
                    raise ModelMismatch(f"psum entry {output_address} touched before its centre pair")
                if pass_index > 0:
                    out_words.append((data_out_word(psum[output_address]), 0))
                psum[output_address] = [wrap32(value) for value in sums]
            else:
                if (pass_index, output_address) not in touched:
                    raise ModelMismatch(f"psum entry {output_address} added before its centre pair")
                psum[output_address] = [wrap32(old + value) for old, value in zip(psum[output_address], sums)]
            touched.add((pass_index, output_address))

        else:
            out_words.append((data_out_word(psum[token[1]]), 0))

    if len(set(pairs_per_pass)) != 1:
        raise ModelMismatch(f"passes issue different pair counts: {pairs_per_pass}")
    return out_words, pairs_per_pass[0]


# DENSE REFERENCE
def reference_sums(stored, outputs, weights):
    result = {}
    for x, y, z in outputs:
        sums = [0] * CHANNELS
        for dx, dy, dz in OFFSETS:
            channels = stored.get((x + dx, y + dy, z + dz))
            if channels is None:
                continue
            k = offset_index(dx, dy, dz)
            for o in range(CHANNELS):
                sums[o] += sum(weights[o][i][k] * channels[i] for i in range(CHANNELS))
        result[(x, y, z)] = [wrap32(value) for value in sums]
    return result


def reference_pairs(stored, outputs):
    return sum(1 for x, y, z in outputs for dx, dy, dz in OFFSETS if (x + dx, y + dy, z + dz) in stored)


def reference_words(sums_by_voxel, outputs, columns):
    return [(data_out_word(sums_by_voxel[voxel][pass_index * columns:(pass_index + 1) * columns]), 0)
            for pass_index in range(pass_count(columns)) for voxel in outputs]


# BLOCK OUTPUT
def run(in_words, west_rx, east_rx, config, columns, cross_check=False):
    check_columns(columns)
    blocks, faces = decode_stream(in_words, config)
    receive_faces(blocks, "west", west_rx)
    receive_faces(blocks, "east", east_rx)

    out_words = []
    reports = []
    pending = 0
    for block in blocks:

        # a block waits for the one before it
        if pending or not block.complete():
            pending += 1
            continue

        if block.stored_count() > BUDGET:
            block.flags |= FLAG_OVERFLOW
        words = []
        pairs = 0
        count = 0
        if block.valid() and block.output_voxels():
            words, pairs = compute_block(block, columns)
            count = len(block.output_voxels())
            if cross_check:
                check_block(block, columns, words, pairs)
        words.append((trailer_word(block.number, count, block.flags), 1))
        out_words.extend(words)
        reports.append(BlockReport(number=block.number, flags=block.flags, out_count=count, pairs=pairs,
                                   stored=block.stored_count(), out_words=len(words)))

    return Result(out_words=out_words, west_tx=faces["west"], east_tx=faces["east"], blocks=reports,
                  pending_blocks=pending)


def check_block(block, columns, words, pairs):
    stored = block.stored_voxels()
    outputs = block.output_voxels()
    expected = reference_words(reference_sums(stored, outputs, unpack_weights(block.weights, columns)), outputs, columns)
    if words != expected:
        raise ModelMismatch(f"block {block.number:#06x}: tiled sums differ from the dense reference")
    if pairs != reference_pairs(stored, outputs):
        raise ModelMismatch(f"block {block.number:#06x}: kernel map pair count differs from the dense count")


# THROUGHPUT ESTIMATE
def estimate_block_cycles(pairs, output_voxels, columns):
    passes = pass_count(columns)
    return 2 * pairs * passes + PASS_TILES * passes + 2 * output_voxels + 20


def estimate_goal(reports, columns):
    measured = [report for report in reports if report.pairs]
    cycles = sum(estimate_block_cycles(report.pairs, report.out_count, columns) for report in measured)
    pairs = sum(report.pairs for report in measured)
    return cycles * columns / pairs


# REGISTERS
# Address: name, access and reset value. ID's reset value follows COLUMNS (id_value).
REGISTERS = {
    0x000: ("ID", "RO", None),
    0x004: ("CONFIG", "RW", 0),
    0x008: ("CTRL", "RW", 0),
    0x00C: ("STATUS", "RO", 0),
    0x010: ("IRQ_STATUS", "W1C", 0),
    0x014: ("IRQ_ENABLE", "RW", 0),
    0x018: ("BLOCK_COUNT", "RO", 0),
    0x01C: ("LAST_TRAILER", "RO", 0),
    0x020: ("LAST_CYCLES", "RO", 0),
}
LINK_FIFO_DEPTH = 4
LAST_CYCLES_MAX = 0xFFFFF
BLOCKS_IN_FLIGHT = 17


def id_value(columns):
    check_columns(columns)
    return 0x5CE00000 | (columns << 4) | LINK_FIFO_DEPTH


def block_cycles(header_edge, trailer_edge):
    """clk cycles from the edge that takes a block header to the edge that takes its trailer, both counted."""
    if trailer_edge <= header_edge:
        raise ScenarioError(f"trailer at edge {trailer_edge} does not follow its header at edge {header_edge}")
    return min(trailer_edge - header_edge + 1, LAST_CYCLES_MAX)


def last_cycles(events):
    """LAST_CYCLES after each trailer, from a trace of (edge, event) with event "header" (block header taken on
    the input stream), "trailer" (trailer taken on the output stream) or "reset" (compute reset). Blocks end in
    the order they start, and a compute reset loses every block in flight and sets the value to 0."""
    starts = []
    values = []
    for edge, event in events:
        if event == "header":
            starts.append(edge)
            if len(starts) > BLOCKS_IN_FLIGHT:
                raise ScenarioError(f"{len(starts)} blocks in flight at edge {edge}, over {BLOCKS_IN_FLIGHT}")
        elif event == "trailer":
            if not starts:
                raise ScenarioError(f"trailer at edge {edge} with no block in flight")
            values.append(block_cycles(starts.pop(0), edge))
        elif event == "reset":
            starts.clear()
            values.append(0)
        else:
            raise ValueError(f"unknown event {event!r}")
    return values


# CASE FILES
def read_hex(path, count):
    lines = [line.strip() for line in path.read_text().split() if line.strip()]
    return [int(line, 16) for line in lines[:count]]


def read_case(folder):
    folder = pathlib.Path(folder)
    meta = read_hex(folder / "meta.hex", 11)
    if len(meta) != 11:
        raise ScenarioError(f"{folder / 'meta.hex'} has {len(meta)} lines, not 11")
    case = {
        "meta": meta,
        "in": [(word & ((1 << 256) - 1), word >> 256) for word in read_hex(folder / "in.hex", meta[0])],
        "out": [(word & ((1 << 128) - 1), word >> 128) for word in read_hex(folder / "out.hex", meta[1])],
        "w_rx": read_hex(folder / "w_rx.hex", meta[2]),
        "e_rx": read_hex(folder / "e_rx.hex", meta[3]),
        "w_tx": read_hex(folder / "w_tx.hex", meta[4]),
        "e_tx": read_hex(folder / "e_tx.hex", meta[5]),
    }
    for name, line in (("in", 0), ("out", 1), ("w_rx", 2), ("e_rx", 3), ("w_tx", 4), ("e_tx", 5)):
        if len(case[name]) != meta[line]:
            raise ScenarioError(f"{folder}: {name}.hex has {len(case[name])} words, meta says {meta[line]}")
    return case


def check_case(folder):
    case = read_case(folder)
    meta = case["meta"]
    result = run(case["in"], case["w_rx"], case["e_rx"], meta[6], meta[7], cross_check=True)
    problems = []
    if result.pending_blocks:
        problems.append(f"{result.pending_blocks} blocks never complete")
    for name, expected, actual in (("out", case["out"], result.out_words), ("w_tx", case["w_tx"], result.west_tx),
                                   ("e_tx", case["e_tx"], result.east_tx)):
        if expected != actual:
            first = next((index for index, pair in enumerate(zip(expected, actual)) if pair[0] != pair[1]),
                         min(len(expected), len(actual)))
            problems.append(f"{name}.hex differs from the model at word {first}")
    if meta[8] != len(result.blocks):
        problems.append(f"meta line 8 says {meta[8]} blocks, the model gives {len(result.blocks)}")
    if meta[9] != sum(report.pairs for report in result.blocks):
        problems.append(f"meta line 9 says {meta[9]} pairs, the model counts {sum(r.pairs for r in result.blocks)}")
    return result, problems


def main(arguments):
    if not arguments:
        print("usage: sce_model.py CASE_FOLDER ...")
        return 1
    failed = False
    for folder in arguments:
        try:
            result, problems = check_case(folder)
        except (ScenarioError, ModelMismatch) as error:
            print(f"{folder}: {type(error).__name__}: {error}")
            print(f"{folder}: FAIL")
            failed = True
            continue
        for problem in problems:
            print(f"{folder}: {problem}")
        failed |= bool(problems)
        pairs = sum(report.pairs for report in result.blocks)
        print(f"{folder}: {len(result.blocks)} blocks, {pairs} pairs, {len(result.out_words)} output words, "
              f"{'FAIL' if problems else 'OK'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
