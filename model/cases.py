import argparse
import pathlib
import random
import sys

import sce_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE_FOLDER = ROOT / "tests" / "cases"

IN_DIGITS = 65
OUT_DIGITS = 33
LINK_DIGITS = 36
META_DIGITS = 8


def raster_key(voxel):
    x, y, z = voxel
    return model.row_of(y, z), x


def mirror(voxels):
    return {(model.BLOCK_WIDTH - 1 - x, y, z): channels for (x, y, z), channels in voxels.items()}


class Scene:
    def __init__(self, name, config, columns, seed):
        self.name = name
        self.config = config
        self.columns = columns
        self.random = random.Random(seed)
        self.stream = []
        self.west_rx = []
        self.east_rx = []
        self.measure_from = 0

    def channels(self):
        return [self.random.randint(-128, 127) for _ in range(model.CHANNELS)]

    def fill(self, coordinates):
        return {voxel: self.channels() for voxel in coordinates}

    # STREAM PACKETS
    def weights(self, layer, cut_after=None):
        weights = [[[self.random.randint(-128, 127) for _ in range(27)] for _ in range(model.CHANNELS)]
                   for _ in range(model.CHANNELS)]
        words = model.weight_packet_words(model.pack_weights(weights, self.columns))
        self.packet([model.header_word(model.KIND_WEIGHTS, layer)] + words[:cut_after], last=cut_after is None)

    def packet(self, words, last=True):
        self.stream.extend((word, int(last and index == len(words) - 1)) for index, word in enumerate(words))

    def block_words(self, number, voxels):
        words = [model.header_word(model.KIND_BLOCK, number)]
        for x, y, z in sorted((voxel for voxel in voxels if 0 <= voxel[0] < model.BLOCK_WIDTH), key=raster_key):
            words.append(model.voxel_word(x, y, z, voxels[(x, y, z)]))
        return words

    # NEIGHBOR FACES
    def face(self, side, number, voxels):
        halo_x = model.HALO_X[side]
        words = [model.face_start_word(number)]
        for x, y, z in sorted((voxel for voxel in voxels if voxel[0] == halo_x), key=raster_key):
            words.append(model.face_data_word(y, z, voxels[(x, y, z)]))
        words.append(model.face_end_word(number))
        (self.west_rx if side == "west" else self.east_rx).extend(words)

    def faces(self, number, voxels):
        for side, bit in (("west", 1), ("east", 2)):
            if self.config & bit:
                self.face(side, number, voxels)
            elif any(voxel[0] == model.HALO_X[side] for voxel in voxels):
                raise ValueError(f"{self.name}: block {number:#06x} has {side} halo voxels but no {side} neighbor")

    def block(self, number, voxels):
        self.packet(self.block_words(number, voxels))
        self.faces(number, voxels)


# VOXEL SETS
def cluster(generator, xs, ys, zs, density):
    return [(x, y, z) for z in zs for y in ys for x in xs if generator.random() < density]


def scatter(generator, count, xs=range(model.BLOCK_WIDTH), ys=range(model.GRID_Y), zs=range(model.GRID_Z), avoid=()):
    chosen = set()
    while len(chosen) < count:
        voxel = (generator.choice(xs), generator.choice(ys), generator.choice(zs))
        if voxel not in avoid:
            chosen.add(voxel)
    return sorted(chosen, key=raster_key)


def edge_pairs(generator, side, count, avoid=()):
    # own voxels on one edge, each with the neighbor's voxel beside it in a nearby row
    edge = model.EDGE_X[side]
    halo = model.HALO_X[side]
    chosen = set()
    while len(chosen) < 2 * count:
        y = generator.randrange(1, model.GRID_Y - 1)
        z = generator.randrange(1, model.GRID_Z - 1)
        own = (edge, y, z)
        neighbor = (halo, y + generator.choice((-1, 0, 1)), z + generator.choice((-1, 0, 1)))
        if own in avoid or own in chosen or any(voxel[1:] == neighbor[1:] and voxel[0] == halo for voxel in chosen):
            continue
        chosen.update((own, neighbor))
    return chosen


def stored_and_outputs(coordinates):
    stored = {voxel: None for voxel in coordinates}
    outputs = [voxel for voxel in sorted(coordinates, key=raster_key)
               if 0 <= voxel[0] < model.BLOCK_WIDTH and model.is_own(voxel[1], voxel[2])]
    return stored, outputs


def halo_rows_unique(coordinates):
    for halo_x in (-1, model.BLOCK_WIDTH):
        rows = [model.row_of(y, z) for x, y, z in coordinates if x == halo_x]
        if len(rows) != len(set(rows)):
            return False
    return True


# CASES
def workload(columns):
    scene = Scene("workload", config=3, columns=columns, seed=1001)
    scene.weights(layer=0)
    scene.measure_from = len(scene.stream)
    clusters = (
        (range(-1, 6), range(0, 6), range(2, 7), "east"),
        (range(26, 33), range(11, 18), range(4, 10), "west"),
        (range(-1, 5), range(6, 12), range(0, 5), "east"),
        (range(27, 33), range(2, 8), range(5, 10), "west"),
    )
    for index, (xs, ys, zs, far_side) in enumerate(clusters):
        for density in [0.70 + 0.01 * step for step in range(25)] * 4:
            coordinates = set(cluster(scene.random, xs, ys, zs, density))
            coordinates |= edge_pairs(scene.random, far_side, 4, avoid=coordinates)
            stored, outputs = stored_and_outputs(coordinates)
            pairs = model.reference_pairs(stored, outputs)
            if 100 <= len(outputs) <= 140 and 2000 <= pairs <= 2200 and len(stored) <= model.BUDGET \
                    and halo_rows_unique(coordinates):
                break
        else:
            raise RuntimeError(f"workload block {index}: no voxel set found with about 2,000 pairs")
        scene.block(0x0100 + index, scene.fill(coordinates))
    return scene


def mixed(columns):
    scene = Scene("mixed", config=3, columns=columns, seed=1002)
    generator = scene.random
    scene.weights(layer=1)
    layouts = [
        scatter(generator, 12, xs=range(4, 28)),
        cluster(generator, range(-1, 4), range(3, 7), range(2, 5), 0.6),
        cluster(generator, range(29, 33), range(10, 14), range(5, 8), 0.6),
        scatter(generator, 45, ys=(0, 1, 2, 15, 16, 17), zs=(0, 1, 8, 9)) + list(edge_pairs(generator, "west", 3)),
        scatter(generator, 10, xs=range(3, 29)),
        list(edge_pairs(generator, "west", 6)) + list(edge_pairs(generator, "east", 6)) + scatter(generator, 4),
        cluster(generator, range(8, 14), range(5, 10), range(3, 6), 0.45),
        scatter(generator, 14) + list(edge_pairs(generator, "east", 3)),
    ]

    # full rows, which fill the pair FIFO fastest while the stalls run holds the output
    layouts.append([(x, y, z) for z in (2, 3) for y in (3, 4, 5) for x in range(model.BLOCK_WIDTH)])

    # a checkerboard, whose masks between neighboring rows set every other bit
    layouts.append([(x, y, z) for z in (2, 3) for y in range(3, 7) for x in range(model.BLOCK_WIDTH) if (x + y + z) % 2 == 0])
    for index, coordinates in enumerate(layouts):
        coordinates = set(coordinates)
        if not halo_rows_unique(coordinates):
            raise RuntimeError(f"mixed block {index}: two halo voxels in one row")
        scene.block(0x0A10 + index, scene.fill(coordinates))
    return scene


def edges(columns, east_absent):
    # west absent; the mirrored scene has east absent instead
    name = "edges_east_absent" if east_absent else "edges"
    scene = Scene(name, config=1 if east_absent else 2, columns=columns, seed=1003)
    generator = scene.random
    scene.weights(layer=2)
    blocks = []

    # empty block, the east neighbor still sends two voxels
    blocks.append((0x0300, {(32, 4, 3): scene.channels(), (32, 9, 6): scene.channels()}))

    # no edge voxel on either side, and row 79 occupied at x = 29, 30
    coordinates = set(scatter(generator, 14, xs=range(5, 27))) | {(29, 7, 4), (30, 7, 4), (30, 6, 4)}
    blocks.append((0x0301, scene.fill(coordinates)))

    # y and z halo rows only
    coordinates = set(scatter(generator, 16, ys=(0, 17), zs=range(10)))
    coordinates |= set(scatter(generator, 12, ys=range(18), zs=(0, 9), avoid=coordinates))
    coordinates |= {(31, 0, 5), (31, 17, 2), (0, 17, 6), (31, 3, 0), (32, 0, 6), (32, 5, 9)}
    blocks.append((0x0302, scene.fill(coordinates)))

    # row 79 holds only the halo voxel; the corner offset reaches into halo row (17, 9)
    coordinates = {(31, 6, 4), (32, 7, 4), (31, 16, 8), (32, 17, 9), (0, 6, 4), (0, 7, 5), (12, 6, 4)}
    coordinates |= set(scatter(generator, 8, xs=range(8, 24), zs=range(1, 4)))
    blocks.append((0x0303, scene.fill(coordinates)))

    # ordinary block with edge voxels on both sides
    coordinates = set(scatter(generator, 10, xs=range(2, 30))) | edge_pairs(generator, "east", 4)
    coordinates |= {(0, 3, 3), (0, 4, 3), (0, 12, 7)}
    blocks.append((0x0304, scene.fill(coordinates)))

    for number, voxels in blocks:
        if east_absent:
            voxels = mirror(voxels)
        if number == 0x0300:
            scene.packet([model.header_word(model.KIND_BLOCK, number)])
            scene.faces(number, voxels)
        else:
            scene.block(number, voxels)
    return scene


def layers(columns):
    scene = Scene("layers", config=0, columns=columns, seed=1004)
    generator = scene.random
    for layer in (0, 1):
        scene.weights(layer=layer)
        for index in range(3):
            coordinates = set(cluster(generator, range(4 + 8 * index, 10 + 8 * index), range(3, 8), range(2, 5), 0.35))
            coordinates |= set(scatter(generator, 8, xs=(0, 31), avoid=coordinates))
            scene.block(0x0200 + 3 * layer + index, scene.fill(coordinates))

    # full rows, so that the popcounts behind the addresses reach their upper bits
    coordinates = {(x, y, z) for z in (2, 3) for y in (3, 4, 5) for x in range(model.BLOCK_WIDTH)}
    scene.block(0x0206, scene.fill(coordinates))
    return scene


def budget(columns):
    scene = Scene("budget", config=3, columns=columns, seed=1005)
    generator = scene.random
    scene.weights(layer=3)

    # exactly the budget: 250 stream voxels and six halo voxels
    coordinates = set(scatter(generator, 250))
    coordinates |= {(-1, 2, 2), (-1, 9, 4), (-1, 17, 9), (32, 0, 0), (32, 8, 5), (32, 14, 7)}
    scene.block(0x0400, scene.fill(coordinates))

    # 256 stream voxels and one halo voxel
    coordinates = set(scatter(generator, 256)) | {(-1, 5, 5)}
    scene.block(0x0401, scene.fill(coordinates))

    # 257 stream voxels
    coordinates = set(scatter(generator, 257))
    scene.block(0x0402, scene.fill(coordinates))

    # an east edge voxel out of raster order
    voxels = scene.fill(set(scatter(generator, 20, zs=range(2, 6))) | {(31, 9, 3)} | edge_pairs(generator, "west", 2))
    words = scene.block_words(0x0403, voxels)
    late = model.voxel_word(31, 1, 2, scene.channels())
    scene.packet(words[:12] + [late] + words[12:])
    scene.faces(0x0403, voxels)

    # z over 9 at the west edge
    voxels = scene.fill(set(scatter(generator, 12)) | edge_pairs(generator, "east", 2))
    words = scene.block_words(0x0404, voxels)
    scene.packet(words[:5] + [model.voxel_word(0, 3, 12, scene.channels())] + words[5:])
    scene.faces(0x0404, voxels)

    # packet cut by the next block header
    voxels = scene.fill(set(scatter(generator, 15)) | edge_pairs(generator, "west", 2))
    scene.packet(scene.block_words(0x0405, voxels), last=False)
    scene.faces(0x0405, voxels)
    voxels = scene.fill(set(scatter(generator, 18)) | edge_pairs(generator, "east", 2))
    scene.block(0x0406, voxels)

    # reserved kind, dropped whole
    scene.packet([model.header_word(5, 0x0407)] + [model.voxel_word(3, 4, 5, scene.channels()) for _ in range(4)])

    # a word outside any packet, then a reserved packet cut by the next header
    scene.packet([model.voxel_word(6, 6, 6, scene.channels())], last=False)
    scene.packet([model.header_word(7, 0)] + [model.voxel_word(2, 9, 3, scene.channels()) for _ in range(3)], last=False)

    # Cut the weight packet after the first word of the line of pass 1's centre tile, which every output
    # voxel reads. Pass 0 takes layer 5, and that line and the lines after it keep layer 3.
    centre_line, _ = model.tile_location(model.tile_number(1, 0, 0, 0, 0), columns)
    scene.weights(layer=5, cut_after=2 * centre_line + 1)

    # recovery
    voxels = scene.fill(set(scatter(generator, 24)) | edge_pairs(generator, "west", 2) | edge_pairs(generator, "east", 2))
    scene.block(0x0408, voxels)

    # Exactly the budget with 160 halo voxels, so the halo addresses run from 255 down to 96. Every halo voxel
    # sits beside an output voxel, so a halo feature written to a wrong address shows in the sums. The west
    # sheets lie in rows 0 to 89 and the east sheets in rows 90 to 179.
    coordinates = set()
    for side, zs in (("west", range(0, 5)), ("east", range(5, 10))):
        edge = model.EDGE_X[side]
        halo = model.HALO_X[side]
        coordinates |= {(edge, y, z) for z in zs[1:4] for y in range(1, model.GRID_Y - 1)}
        rows = [(y, z) for z in zs for y in range(model.GRID_Y)]
        coordinates |= {(halo, y, z) for y, z in generator.sample(rows, 80)}
    scene.block(0x0409, scene.fill(coordinates))
    return scene


def faces(columns):
    scene = Scene("faces", config=3, columns=columns, seed=1006)
    generator = scene.random
    scene.weights(layer=4)
    numbers = (0xFFFD, 0xFFFE, 0xFFFF, 0x0000, 0x0001, 0x0002)
    for number in numbers:
        coordinates = edge_pairs(generator, "west", 12) | edge_pairs(generator, "east", 12)
        coordinates |= set(scatter(generator, 6, xs=(0, 31), ys=(0, 17), avoid=coordinates))
        coordinates |= set(scatter(generator, 12, xs=range(1, 31), avoid=coordinates))
        voxels = scene.fill(coordinates)
        scene.packet(scene.block_words(number, voxels))
        scene.face("west", number, voxels)

        # a stale west face after 0xffff, checked against 0x0000
        if number == 0xFFFF:
            stale = scene.fill(edge_pairs(generator, "west", 5))
            scene.face("west", number, stale)

        # the east neighbor skips the face of 0x0000
        if number != 0x0000:
            scene.face("east", number, voxels)
    return scene


# FILES
def write_words(path, words, digits):
    lines = [f"{word:0{digits}x}" for word in words] or ["0" * digits]
    path.write_text("\n".join(lines) + "\n")


def write_case(scene, folder):
    result = model.run(scene.stream, scene.west_rx, scene.east_rx, scene.config, scene.columns, cross_check=True)
    if result.pending_blocks:
        raise RuntimeError(f"{scene.name}: {result.pending_blocks} blocks never complete")
    folder.mkdir(parents=True, exist_ok=True)
    in_words = [(last << 256) | word for word, last in scene.stream]
    out_words = [(last << 128) | word for word, last in result.out_words]
    write_words(folder / "in.hex", in_words, IN_DIGITS)
    write_words(folder / "out.hex", out_words, OUT_DIGITS)
    write_words(folder / "w_rx.hex", scene.west_rx, LINK_DIGITS)
    write_words(folder / "e_rx.hex", scene.east_rx, LINK_DIGITS)
    write_words(folder / "w_tx.hex", result.west_tx, LINK_DIGITS)
    write_words(folder / "e_tx.hex", result.east_tx, LINK_DIGITS)
    meta = [len(in_words), len(out_words), len(scene.west_rx), len(scene.east_rx), len(result.west_tx),
            len(result.east_tx), scene.config, scene.columns, len(result.blocks),
            sum(report.pairs for report in result.blocks), scene.measure_from]
    write_words(folder / "meta.hex", meta, META_DIGITS)
    return result


def flag_names(flags):
    names = [name for bit, name in ((model.FLAG_OVERFLOW, "overflow"), (model.FLAG_FORMAT, "format"),
                                    (model.FLAG_WEST_LOST, "west lost"), (model.FLAG_EAST_LOST, "east lost"))
             if flags & bit]
    return ", ".join(names) or "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--columns", type=int, default=2)
    parser.add_argument("--output", type=pathlib.Path, default=CASE_FOLDER)
    parser.add_argument("--blocks", action="store_true", help="list every block")
    arguments = parser.parse_args()
    model.check_columns(arguments.columns)

    scenes = [workload(arguments.columns), mixed(arguments.columns), edges(arguments.columns, east_absent=False),
              edges(arguments.columns, east_absent=True), layers(arguments.columns), budget(arguments.columns),
              faces(arguments.columns)]
    print(f"{'case':18} {'CONFIG':>6} {'in':>6} {'blocks':>6} {'pairs':>6} {'out':>6} {'w_rx':>5} {'e_rx':>5} "
          f"{'w_tx':>5} {'e_tx':>5}")
    for scene in scenes:
        result = write_case(scene, arguments.output / scene.name)
        print(f"{scene.name:18} {scene.config:6} {len(scene.stream):6} {len(result.blocks):6} "
              f"{sum(report.pairs for report in result.blocks):6} {len(result.out_words):6} "
              f"{len(scene.west_rx):5} {len(scene.east_rx):5} {len(result.west_tx):5} {len(result.east_tx):5}")
        if arguments.blocks:
            for report in result.blocks:
                print(f"    block {report.number:#06x}: stored {report.stored:3}, outputs {report.out_count:3}, "
                      f"pairs {report.pairs:4}, words {report.out_words:4}, flags {flag_names(report.flags)}")
        if scene.name == "workload":
            workload_result = result

    print()
    print(f"workload at COLUMNS = {arguments.columns}, estimate from the plan's throughput formula")
    for report in workload_result.blocks:
        cycles = model.estimate_block_cycles(report.pairs, report.out_count, arguments.columns)
        print(f"    block {report.number:#06x}: {report.pairs} pairs, {report.out_count} output voxels, "
              f"{cycles} cycles, {cycles * arguments.columns / report.pairs:.2f}")
    print(f"    goal figure block_cycles * columns / block_pairs = "
          f"{model.estimate_goal(workload_result.blocks, arguments.columns):.2f} (at most 34)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
