import filecmp
import pathlib
import random
import subprocess
import sys
import tempfile

import cases
import sce_model as model

CASE_NAMES = ("workload", "mixed", "edges", "edges_east_absent", "layers", "budget", "faces")
CASE_FILES = ("meta.hex", "in.hex", "out.hex", "w_rx.hex", "e_rx.hex", "w_tx.hex", "e_tx.hex")


# SCENARIO HELPERS
def random_weights(generator):
    return [[[generator.randint(-128, 127) for _ in range(27)] for _ in range(model.CHANNELS)]
            for _ in range(model.CHANNELS)]


def random_channels(generator):
    return [generator.randint(-128, 127) for _ in range(model.CHANNELS)]


def weight_packet(weights, columns, layer=0):
    words = model.weight_packet_words(model.pack_weights(weights, columns))
    return [(model.header_word(model.KIND_WEIGHTS, layer), 0)] + \
        [(word, int(index == len(words) - 1)) for index, word in enumerate(words)]


def block_packet(number, voxels):
    words = [model.header_word(model.KIND_BLOCK, number)]
    words += [model.voxel_word(x, y, z, voxels[(x, y, z)]) for x, y, z in sorted(stream_voxels(voxels), key=cases.raster_key)]
    return [(word, int(index == len(words) - 1)) for index, word in enumerate(words)]


def face(side, number, voxels):
    halo_x = model.HALO_X[side]
    rows = sorted((voxel for voxel in voxels if voxel[0] == halo_x), key=cases.raster_key)
    return [model.face_start_word(number)] + [model.face_data_word(y, z, voxels[(x, y, z)]) for x, y, z in rows] + \
        [model.face_end_word(number)]


def random_block(generator, count, halo_count):
    voxels = {}
    while len(voxels) < count:
        voxels[(generator.randrange(32), generator.randrange(18), generator.randrange(10))] = random_channels(generator)
    for halo_x in (-1, 32):
        rows = generator.sample(range(model.ROWS), halo_count)
        for row in rows:
            voxels[(halo_x, row % 18, row // 18)] = random_channels(generator)
    return voxels


def dense_cluster(generator, density):
    voxels = {}
    for z in range(2, 7):
        for y in range(3, 9):
            for x in range(-1, 6):
                if generator.random() < density and not (x == -1 and y == 3):
                    voxels[(x, y, z)] = random_channels(generator)
    return voxels


def stream_voxels(voxels):
    return {voxel: channels for voxel, channels in voxels.items() if 0 <= voxel[0] < 32}


def sums_by_voxel(out_words, outputs, columns):
    sums = {voxel: [None] * model.CHANNELS for voxel in outputs}
    data = [word for word, last in out_words if not last]
    for pass_index in range(model.pass_count(columns)):
        for position, voxel in enumerate(outputs):
            word = data[pass_index * len(outputs) + position]
            for column in range(columns):
                value = (word >> (32 * column)) & 0xFFFFFFFF
                sums[voxel][pass_index * columns + column] = value - (1 << 32) if value >> 31 else value
    return sums


def run_blocks(weights, blocks, config=3, columns=4):
    stream = weight_packet(weights, columns)
    west = []
    east = []
    for number, voxels in blocks:
        stream += block_packet(number, voxels)
        if config & 1:
            west += face("west", number, voxels)
        if config & 2:
            east += face("east", number, voxels)
    return model.run(stream, west, east, config, columns, cross_check=True)


def outputs_of(voxels):
    return [voxel for voxel in sorted(voxels, key=cases.raster_key) if 0 <= voxel[0] < 32 and model.is_own(*voxel[1:])]


# ARITHMETIC AND WEIGHTS
def test_wrap32():
    assert model.wrap32(2 ** 31) == -2 ** 31
    assert model.wrap32(-2 ** 31 - 1) == 2 ** 31 - 1
    assert model.wrap32(5 * 2 ** 32 + 7) == 7


def test_weight_packing_round_trip():
    generator = random.Random(11)
    weights = random_weights(generator)
    for columns in (2, 4):
        lines = model.pack_weights(weights, columns)
        assert len(lines) == model.WEIGHT_LINES
        assert model.unpack_weights(lines, columns) == weights
        words = model.weight_packet_words(lines)
        assert len(words) == model.WEIGHT_PACKET_WORDS == 432
        assert [words[2 * k] | (words[2 * k + 1] << 128) for k in range(model.WEIGHT_LINES)] == lines


def test_weight_tile_layout():
    weights = [[[0] * 27 for _ in range(16)] for _ in range(16)]
    weights[13][9][model.offset_index(1, -1, 0)] = -3
    lines4 = model.pack_weights(weights, 4)
    tile = 3 * 54 + ((0 + 1) * 3 + (-1 + 1)) * 6 + (1 + 1) * 2 + 1
    assert lines4[tile] == 0xFD << (8 * (8 * 1 + 1))
    words4 = model.weight_packet_words(lines4)
    assert [index for index, word in enumerate(words4) if word] == [2 * tile]
    assert words4[2 * tile] == 0xFD << (8 * 9)
    lines2 = model.pack_weights(weights, 2)
    tile = 6 * 54 + ((0 + 1) * 3 + (-1 + 1)) * 6 + (1 + 1) * 2 + 1
    assert lines2[tile // 2] == 0xFD << (8 * (16 + 8 * 1 + 1))
    words2 = model.weight_packet_words(lines2)
    assert [index for index, word in enumerate(words2) if word] == [2 * (tile // 2) + 1]
    assert words2[2 * (tile // 2) + 1] == 0xFD << (8 * 9)


def test_columns_three_rejected():
    for call in (lambda: model.pass_count(3), lambda: model.run([], [], [], 0, 3)):
        try:
            call()
        except ValueError:
            continue
        raise AssertionError("COLUMNS = 3 was accepted")


# TILED MODEL AGAINST THE DENSE REFERENCE
def test_tiled_model_matches_dense_reference():
    generator = random.Random(12)
    for columns in (4, 2):
        for trial in range(4):
            weights = random_weights(generator)
            voxels = random_block(generator, 60 + 40 * trial, 10) if trial % 2 else dense_cluster(generator, 0.8)
            result = run_blocks(weights, [(trial, voxels)], columns=columns)
            outputs = outputs_of(voxels)
            expected = model.reference_sums(voxels, outputs, weights)
            assert sums_by_voxel(result.out_words, outputs, columns) == expected
            assert result.blocks[0].pairs == model.reference_pairs(voxels, outputs)
            assert result.blocks[0].out_count == len(outputs)


def test_columns_two_and_four_agree():
    generator = random.Random(13)
    weights = random_weights(generator)
    voxels = dense_cluster(generator, 0.7)
    outputs = outputs_of(voxels)
    four = run_blocks(weights, [(1, voxels)], columns=4)
    two = run_blocks(weights, [(1, voxels)], columns=2)
    assert len(four.out_words) == 4 * len(outputs) + 1
    assert len(two.out_words) == 8 * len(outputs) + 1
    assert sums_by_voxel(four.out_words, outputs, 4) == sums_by_voxel(two.out_words, outputs, 2)
    assert four.blocks[0].pairs == two.blocks[0].pairs


def test_output_order_is_pass_by_pass_raster():
    generator = random.Random(14)
    weights = random_weights(generator)
    voxels = {(5, 2, 2): random_channels(generator), (1, 3, 2): random_channels(generator),
              (0, 2, 2): random_channels(generator)}
    result = run_blocks(weights, [(7, voxels)], config=0)
    outputs = [(0, 2, 2), (5, 2, 2), (1, 3, 2)]
    expected = model.reference_sums(voxels, outputs, weights)
    data = [word for word, last in result.out_words[:-1]]
    for pass_index in range(4):
        for position, voxel in enumerate(outputs):
            assert data[len(outputs) * pass_index + position] == model.data_out_word(expected[voxel][4 * pass_index:4 * pass_index + 4])
    assert result.out_words[-1] == (model.trailer_word(7, 3, 0), 1)


def test_halo_only_row_is_paired():
    generator = random.Random(15)
    weights = random_weights(generator)
    for own, halo in (((0, 6, 4), (-1, 7, 4)), ((31, 6, 4), (32, 7, 4))):
        voxels = {own: random_channels(generator), halo: random_channels(generator)}
        result = run_blocks(weights, [(2, voxels)])
        assert result.blocks[0].pairs == 2


# PACKET RULES
def test_words_before_first_header_are_dropped():
    generator = random.Random(16)
    weights = random_weights(generator)
    stray = [(model.voxel_word(1, 2, 3, random_channels(generator)), 0), (5, 1)]
    stream = stray + weight_packet(weights, 4) + block_packet(3, {(4, 4, 4): random_channels(generator)})
    result = model.run(stream, [], [], 0, 4)
    assert [report.number for report in result.blocks] == [3]


def test_weight_words_never_set_bit_255():
    generator = random.Random(17)
    weights = random_weights(generator)
    for o in range(1, 16, 2):
        for i in (7, 15):
            weights[o][i] = [-1] * 27
    for columns in (2, 4):
        lines = model.pack_weights(weights, columns)
        assert all(line >> 255 for line in lines)
        assert all(word >> 128 == 0 for word in model.weight_packet_words(lines))
    voxels = {(4, 4, 4): random_channels(generator), (5, 4, 4): random_channels(generator)}
    result = run_blocks(weights, [(9, voxels)], config=0)
    expected = model.reference_sums(voxels, outputs_of(voxels), weights)
    assert sums_by_voxel(result.out_words, outputs_of(voxels), 4) == expected


def test_header_inside_weight_packet_ends_it():
    generator = random.Random(28)
    first = random_weights(generator)
    second = random_weights(generator)
    third = random_weights(generator)
    first_lines = model.pack_weights(first, 4)
    second_lines = model.pack_weights(second, 4)
    third_lines = model.pack_weights(third, 4)
    voxels = {(4, 4, 4): random_channels(generator), (5, 4, 4): random_channels(generator),
              (0, 5, 4): random_channels(generator)}

    # The second packet stops on a line boundary after 300 words. The third stops after 201, so line 100
    # misses its second word and keeps the second layer.
    stream = weight_packet(first, 4, layer=0)
    stream += weight_packet(second, 4, layer=1)[:1 + 300]
    stream += weight_packet(third, 4, layer=2)[:1 + 201]
    stream += block_packet(9, voxels)
    blocks, _ = model.decode_stream(stream, 2)
    assert [block.number for block in blocks] == [9]
    assert blocks[0].weights == third_lines[:100] + second_lines[100:150] + first_lines[150:]
    result = model.run(stream, [], face("east", 9, {}), 2, 4, cross_check=True)
    mixed = model.unpack_weights(blocks[0].weights, 4)
    expected = model.reference_sums(voxels, outputs_of(voxels), mixed)
    assert sums_by_voxel(result.out_words, outputs_of(voxels), 4) == expected
    assert result.out_words[-1] == (model.trailer_word(9, 3, 0), 1)
    assert result.east_tx == [model.face_start_word(9), model.face_end_word(9)]

    # a weight header with in_last writes nothing
    stream = weight_packet(first, 4) + [(model.header_word(model.KIND_WEIGHTS, 1), 1)] + block_packet(9, voxels)
    assert model.decode_stream(stream, 0)[0][0].weights == first_lines


def test_short_and_long_weight_packets():
    generator = random.Random(18)
    first = model.pack_weights(random_weights(generator), 4)
    second = model.pack_weights(random_weights(generator), 4)
    second_words = model.weight_packet_words(second)
    header = (model.header_word(model.KIND_WEIGHTS, 1), 0)
    stream = [header] + [(word, int(index == 431)) for index, word in enumerate(model.weight_packet_words(first))]
    stream += [header] + [(word, 0) for word in second_words[:200]] + [(second_words[200], 1)]
    stream += block_packet(1, {(4, 4, 4): random_channels(generator)})
    stream += [header] + [(word, 0) for word in second_words[:201]] + [(second_words[201], 1)]
    stream += block_packet(2, {(4, 4, 4): random_channels(generator)})
    extra = [generator.getrandbits(128) for _ in range(3)]
    stream += [header] + [(word, 0) for word in second_words] + [(word, 0) for word in extra[:-1]] + [(extra[-1], 1)]
    stream += block_packet(3, {(4, 4, 4): random_channels(generator)})
    blocks, _ = model.decode_stream(stream, 0)
    assert blocks[0].weights == second[:100] + first[100:]
    assert blocks[1].weights == second[:101] + first[101:]
    assert blocks[2].weights == second


def test_empty_block_and_faces():
    generator = random.Random(19)
    weights = random_weights(generator)
    stream = weight_packet(weights, 4) + [(model.header_word(model.KIND_BLOCK, 0x1234), 1)]
    result = model.run(stream, face("west", 0x1234, {}), face("east", 0x1234, {}), 3, 4)
    assert result.out_words == [(model.trailer_word(0x1234, 0, 0), 1)]
    assert result.west_tx == [model.face_start_word(0x1234), model.face_end_word(0x1234)]
    assert result.east_tx == result.west_tx


def test_format_errors():
    generator = random.Random(20)
    weights = random_weights(generator)
    channels = random_channels(generator)
    bad_words = (model.voxel_word(31, 18, 2, channels), model.voxel_word(31, 2, 10, channels),
                 model.voxel_word(31, 2, 2, channels), model.voxel_word(31, 3, 2, channels))
    for bad in bad_words:
        stream = weight_packet(weights, 4) + [(model.header_word(model.KIND_BLOCK, 5), 0),
                                              (model.voxel_word(31, 3, 2, random_channels(generator)), 0),
                                              (bad, 0),
                                              (model.voxel_word(0, 4, 2, channels), 1)]
        result = model.run(stream, [], face("east", 5, {}), 2, 4)
        assert result.out_words == [(model.trailer_word(5, 0, model.FLAG_FORMAT), 1)]
        assert len(result.east_tx) == 3


def test_header_inside_packet_and_reserved_kind():
    generator = random.Random(21)
    weights = random_weights(generator)
    first = {(0, 3, 3): random_channels(generator), (9, 3, 3): random_channels(generator)}
    second = {(4, 4, 4): random_channels(generator)}
    cut = block_packet(1, first)
    cut[-1] = (cut[-1][0], 0)
    reserved = [(model.header_word(6, 0), 0), (model.voxel_word(1, 1, 1, random_channels(generator)), 0),
                (model.header_word(2, 0) & ~(1 << 255), 1)]
    stray = [(model.header_word(1, 4) & ~(1 << 255), 0), (model.voxel_word(2, 2, 2, random_channels(generator)), 1)]
    reserved_cut = [(model.header_word(3, 0), 0), (model.voxel_word(1, 1, 1, random_channels(generator)), 0)]
    stream = weight_packet(weights, 4) + cut + block_packet(2, second) + reserved + stray + reserved_cut + \
        block_packet(3, second)
    result = model.run(stream, face("west", 1, {}) + face("west", 2, {}) + face("west", 3, {}), [], 1, 4)
    assert [(report.number, report.flags, report.out_count) for report in result.blocks] == \
        [(1, model.FLAG_FORMAT, 0), (2, 0, 1), (3, 0, 1)]
    assert result.west_tx[:3] == [model.face_start_word(1), model.face_data_word(3, 3, first[(0, 3, 3)]),
                                  model.face_end_word(1)]


def test_order_checked_against_last_kept_voxel():
    generator = random.Random(29)
    weights = random_weights(generator)
    sequence = ((4, 3, 2, True), (4, 3, 2, False), (2, 3, 2, False), (3, 3, 2, False), (20, 18, 2, False),
                (0, 5, 2, True), (31, 2, 11, False), (1, 5, 2, True))
    words = [model.voxel_word(x, y, z, random_channels(generator)) for x, y, z, _ in sequence]
    stream = weight_packet(weights, 4) + [(model.header_word(model.KIND_BLOCK, 6), 0)] + \
        [(word, int(index == len(words) - 1)) for index, word in enumerate(words)]
    blocks, faces = model.decode_stream(stream, 1)
    assert [voxel[:3] for voxel in blocks[0].voxels] == [(x, y, z) for x, y, z, kept in sequence if kept]
    assert blocks[0].flags == model.FLAG_FORMAT
    assert len(faces["west"]) == 3


def test_block_without_output_voxel_gives_trailer_alone():
    generator = random.Random(30)
    weights = random_weights(generator)
    voxels = {(3, 0, 4): random_channels(generator), (0, 17, 2): random_channels(generator),
              (9, 5, 9): random_channels(generator), (-1, 6, 9): random_channels(generator)}
    result = run_blocks(weights, [(0x55, voxels)])
    assert result.out_words == [(model.trailer_word(0x55, 0, 0), 1)]
    assert result.blocks[0].stored == 4
    assert len(result.west_tx) == 3


def test_voxel_budget():
    generator = random.Random(22)
    weights = random_weights(generator)
    rows = generator.sample(range(model.ROWS), 4)
    stream_only = random_block(generator, 252, 0)
    exact = dict(stream_only)
    for row in rows:
        exact[(-1 if row % 2 else 32, row % 18, row // 18)] = random_channels(generator)
    one_over = dict(exact)
    one_over[(-1, rows[0] % 18, rows[0] // 18) if rows[0] % 2 == 0 else (32, rows[0] % 18, rows[0] // 18)] = \
        random_channels(generator)
    stream_over = random_block(generator, 257, 0)
    result = run_blocks(weights, [(1, exact), (2, one_over), (3, stream_over)])
    assert [report.stored for report in result.blocks] == [256, 257, 257]
    assert [report.flags for report in result.blocks] == [0, model.FLAG_OVERFLOW, model.FLAG_OVERFLOW]
    assert result.out_words[-2:] == [(model.trailer_word(2, 0, model.FLAG_OVERFLOW), 1),
                                     (model.trailer_word(3, 0, model.FLAG_OVERFLOW), 1)]


def test_overflow_keeps_faces():
    generator = random.Random(23)
    weights = random_weights(generator)
    voxels = {}
    while len(voxels) < 256:
        voxels[(generator.randrange(32), generator.randrange(18), generator.randrange(9))] = random_channels(generator)
    voxels[(0, 17, 9)] = random_channels(generator)
    result = run_blocks(weights, [(4, voxels)])
    assert result.blocks[0].flags == model.FLAG_OVERFLOW
    edge = sorted((voxel for voxel in voxels if voxel[0] == 0), key=cases.raster_key)
    assert edge[-1] == (0, 17, 9)
    assert result.west_tx == [model.face_start_word(4)] + \
        [model.face_data_word(y, z, voxels[(x, y, z)]) for x, y, z in edge] + [model.face_end_word(4)]


# FACE MATCHING
def test_face_numbers():
    generator = random.Random(24)
    weights = random_weights(generator)
    blocks = []
    for number in (0xFFFE, 0xFFFF, 0x0000, 0x0001):
        blocks.append((number, {(0, 5, 5): random_channels(generator), (-1, 5, 5): random_channels(generator)}))
    stream = weight_packet(weights, 4)
    for number, voxels in blocks:
        stream += block_packet(number, voxels)
    stale = {(-1, 5, 5): random_channels(generator)}
    west = face("west", 0xFFFE, blocks[0][1]) + face("west", 0xFFFE, stale) + face("west", 0xFFFF, blocks[1][1])
    west += face("west", 0x0001, blocks[3][1])
    result = model.run(stream, west, [], 1, 4, cross_check=True)
    assert [report.flags for report in result.blocks] == [0, 0, model.FLAG_WEST_LOST, 0]
    assert [report.pairs for report in result.blocks] == [2, 2, 1, 2]


def test_face_start_inside_face_loses_it():
    generator = random.Random(25)
    weights = random_weights(generator)
    first = {(0, 5, 5): random_channels(generator), (-1, 5, 5): random_channels(generator)}
    second = {(0, 6, 6): random_channels(generator), (-1, 6, 6): random_channels(generator)}
    stream = weight_packet(weights, 4) + block_packet(1, first) + block_packet(2, second)
    west = face("west", 1, first)[:-1] + face("west", 2, second)
    result = model.run(stream, west, [], 1, 4, cross_check=True)
    assert [(report.flags, report.pairs) for report in result.blocks] == [(model.FLAG_WEST_LOST, 2), (0, 2)]


def test_acknowledge_bound_closes_lost_faces():
    generator = random.Random(27)
    weights = random_weights(generator)
    blocks = []
    for number in (0xFFFE, 0xFFFF, 0x0000, 0x0001, 0x0002):
        blocks.append((number, {(0, 5, 5): random_channels(generator), (-1, 5, 5): random_channels(generator)}))
    stream = weight_packet(weights, 4)
    for number, voxels in blocks:
        stream += block_packet(number, voxels)
    lost = model.FLAG_WEST_LOST

    # bound alone
    west = [model.link_ack_word(), model.link_ack_word(0xFFFF)]
    result = model.run(stream, west, [], 1, 4, cross_check=True)
    assert [(report.number, report.flags, report.pairs) for report in result.blocks] == \
        [(0xFFFE, lost, 1), (0xFFFF, lost, 1)]
    assert result.pending_blocks == 3

    # faces after the bound
    west += face("west", 0x0000, blocks[2][1]) + face("west", 0x0001, blocks[3][1])
    result = model.run(stream, west, [], 1, 4, cross_check=True)
    assert [(report.number, report.flags, report.pairs) for report in result.blocks] == \
        [(0xFFFE, lost, 1), (0xFFFF, lost, 1), (0x0000, 0, 2), (0x0001, 0, 2)]
    assert result.pending_blocks == 1


def test_absent_side_sends_and_takes_nothing():
    generator = random.Random(26)
    weights = random_weights(generator)
    voxels = {(0, 5, 5): random_channels(generator), (31, 5, 5): random_channels(generator)}
    result = run_blocks(weights, [(1, voxels)], config=0)
    assert result.west_tx == [] and result.east_tx == []
    try:
        model.run(weight_packet(weights, 4) + block_packet(1, voxels), face("west", 1, {}), [], 0, 4)
    except model.ScenarioError:
        return
    raise AssertionError("a face from an absent neighbor was accepted")


def test_halo_addresses_do_not_change_sums():
    generator = random.Random(27)
    weights = random_weights(generator)
    voxels = random_block(generator, 80, 20)
    stream = weight_packet(weights, 4) + block_packet(1, voxels)
    west = face("west", 1, voxels)
    east = face("east", 1, voxels)
    blocks, _ = model.decode_stream(stream, 3)
    model.receive_faces(blocks, "west", west)
    model.receive_faces(blocks, "east", east)
    block = blocks[0]
    reference, _ = model.compute_block(block, 4)
    block.halo["west"].reverse()
    block.halo["east"] = block.halo["east"][7:] + block.halo["east"][:7]
    assert model.compute_block(block, 4)[0] == reference


# THROUGHPUT
def test_throughput_estimate():
    assert model.estimate_block_cycles(2000, 120, 4) == 16476
    assert model.estimate_block_cycles(2000, 120, 2) == 32000 + 432 + 240 + 20


# REGISTERS
def test_register_map():
    assert model.REGISTERS[0x020] == ("LAST_CYCLES", "RO", 0)
    assert [name for name, _, _ in model.REGISTERS.values()][-2:] == ["LAST_TRAILER", "LAST_CYCLES"]
    assert all(address % 4 == 0 for address in model.REGISTERS)
    assert model.id_value(2) == 0x5CE00024
    assert model.id_value(4) == 0x5CE00044


def test_last_cycles_overlapping_blocks():
    events = [(100, "header"), (103, "header"), (110, "header"), (500, "trailer"), (501, "trailer"),
              (640, "header"), (700, "trailer"), (1000, "trailer")]
    assert model.last_cycles(events) == [401, 399, 591, 361]


def test_last_cycles_saturation():
    limit = model.LAST_CYCLES_MAX
    events = [(0, "header"), (150, "header"), (300, "header"), (450, "header"), (0x80000, "header"),
              (0x100010, "trailer"), (150 + 0xFFFFD, "trailer"), (300 + 0xFFFFE, "trailer"),
              (450 + 0xFFFFF, "trailer"), (450 + 0xFFFFF + 200, "trailer")]
    assert model.last_cycles(events) == [limit, 0xFFFFE, 0xFFFFF, limit, 0x8028A]
    assert model.block_cycles(7, 7 + 2 ** 21) == limit
    assert model.block_cycles(7, 8) == 2


def test_last_cycles_reset_loses_blocks_in_flight():
    events = [(10, "header"), (20, "header"), (50, "trailer"), (60, "reset"), (70, "header"), (90, "trailer")]
    assert model.last_cycles(events) == [41, 0, 21]


def test_last_cycles_trace_errors():
    for events in ([(5, "trailer")], [(5, "header"), (5, "trailer")],
                   [(edge, "header") for edge in range(model.BLOCKS_IN_FLIGHT + 1)]):
        try:
            model.last_cycles(events)
        except model.ScenarioError:
            continue
        raise AssertionError(f"{events[:3]} was accepted")
    assert model.last_cycles([(edge, "header") for edge in range(model.BLOCKS_IN_FLIGHT)]) == []


# COMMITTED CASES
def test_committed_cases_match_model():
    folder = cases.CASE_FOLDER
    for name in CASE_NAMES:
        result, problems = model.check_case(folder / name)
        assert not problems, f"{name}: {problems}"
        assert result.blocks, f"{name}: no block"
    workload = model.read_case(folder / "workload")
    assert workload["meta"][10] == 1 + model.WEIGHT_PACKET_WORDS
    assert model.estimate_goal(model.check_case(folder / "workload")[0].blocks, 4) < 33.5


def test_committed_cases_are_generated():
    with tempfile.TemporaryDirectory() as scratch:
        generator = pathlib.Path(cases.__file__)
        subprocess.run([sys.executable, str(generator), "--output", scratch], check=True, stdout=subprocess.DEVNULL)
        for name in CASE_NAMES:
            for file_name in CASE_FILES:
                committed = cases.CASE_FOLDER / name / file_name
                assert filecmp.cmp(committed, pathlib.Path(scratch) / name / file_name, shallow=False), \
                    f"{committed} differs from the generator's output"


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failures = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
