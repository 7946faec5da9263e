"""Round-trip and directed tests of the Poplin-CCE reference model."""

import random
from pathlib import Path

import pytest

import cce_model as model
import make_cases


def encode_tile(tile):
    return model.encode(model.tile_to_beats(tile))


def decodes_back(tile):
    sectors, tag, _ = encode_tile(tile)
    return model.decode(sectors, tag) == model.present(tile)


def check_round_trip(tile):
    sectors, tag, info = encode_tile(tile)
    assert 1 <= len(sectors) <= 9
    assert all(0 <= sector < 1 << 256 for sector in sectors)
    assert model.decode(sectors, tag) == model.present(tile)
    return sectors, tag, info


def uniform_tile(colors, pointers=(0, 0, 0, 0)):
    """Every pixel gets the same pointers, pixel i gets colors[i]."""
    return [(list(slots), list(pointers)) for slots in colors]


def random_structured_tile(rng):
    counts = [rng.randint(1, 4) for _ in range(model.PIXELS)]
    largest = rng.choice((0, 1, 2, 3, 8))
    widths = make_cases.random_widths(rng, counts, largest)
    return make_cases.build_tile(rng, counts, widths)


def random_noise_tile(rng):
    return model.beats_to_tile([rng.getrandbits(model.BEAT_BITS) for _ in range(model.BEATS)])


# Beats

@pytest.mark.parametrize("seed", range(4))
def test_beats_round_trip(seed):
    rng = random.Random(seed)
    for _ in range(50):
        beats = [rng.getrandbits(model.BEAT_BITS) for _ in range(model.BEATS)]
        assert model.tile_to_beats(model.beats_to_tile(beats)) == beats


def test_beat_layout():
    tile = uniform_tile([[0, 0, 0, 0]] * model.PIXELS)
    tile[6] = ([0x11223344, 0, 0, 0xAABBCCDD], [1, 0, 3, 2])
    beats = model.tile_to_beats(tile)
    pixel = beats[1] >> (136 * 2)
    assert pixel & 0xFFFFFFFF == 0x11223344
    assert (pixel >> 96) & 0xFFFFFFFF == 0xAABBCCDD
    assert (pixel >> 128) & 0xFF == 0b10_11_00_01
    assert beats[0] == beats[2] == beats[3] == 0


# Random round trips

@pytest.mark.parametrize("seed", range(8))
def test_random_structured_tiles(seed):
    rng = random.Random(1000 + seed)
    for _ in range(150):
        check_round_trip(random_structured_tile(rng))


@pytest.mark.parametrize("seed", range(4))
def test_random_noise_tiles(seed):
    rng = random.Random(2000 + seed)
    for _ in range(50):
        _, tag, info = check_round_trip(random_noise_tile(rng))
        assert tag & 0xF == info["sectors"]


# Directed tiles

def test_flat_tile():
    tile = uniform_tile([[0x80FF0001, 0, 0, 0]] * model.PIXELS)
    sectors, tag, info = check_round_trip(tile)
    assert info["length"] == 98
    assert info["widths"] == [[0] * 4] * 4
    assert tag == 0x01
    assert sectors == [0x80FF0001 << 66]


def test_ramp_tile():
    colors = [[model.make_color((16 * x, 8 * y, 4 * x + 4 * y, 255)), 0, 0, 0]
              for y in range(4) for x in range(4)]
    _, _, info = check_round_trip(uniform_tile(colors))
    assert info["widths"][0] == [7, 6, 6, 0]


@pytest.mark.parametrize("count", range(1, 5))
def test_every_fragment_count(count):
    rng = random.Random(count)
    pointers = [count - 1, 0, count - 1, 0]
    tile = [([rng.getrandbits(32) for _ in range(4)], pointers) for _ in range(model.PIXELS)]
    _, tag, info = check_round_trip(tile)
    assert info["planes"] == [0, 1, 2, 2][count - 1]
    assert info["anchor_count"] == count
    assert tag >> 6 == info["planes"]
    assert (tag >> 4) & 3 == count - 1


@pytest.mark.parametrize("anchor_count", range(1, 4))
def test_anchor_with_fewer_fragments(anchor_count):
    rng = random.Random(10 + anchor_count)
    counts = [anchor_count] + [4] * 15
    widths = make_cases.random_widths(rng, counts, 3)
    tile = make_cases.build_tile(rng, counts, widths)
    check_round_trip(tile)

    # slots the anchor lacks are predicted from its slot 0
    anchor = tile[0][0][0]
    pixel = tile[1][0]
    for slot in range(anchor_count, 4):
        for index in range(4):
            difference = model.residual(model.channel(pixel[slot], index), model.channel(anchor, index))
            assert model.bits_needed(difference) <= widths[slot][index]


def test_extreme_residuals():
    colors = [[0x00000000, 0, 0, 0] for _ in range(model.PIXELS)]
    colors[0][0] = 0x80808080
    colors[3][0] = 0x00000000
    colors[9][0] = 0xFFFFFFFF
    _, _, info = check_round_trip(uniform_tile(colors))
    assert info["widths"][0] == [8, 8, 8, 8]
    assert info["length"] == 98 + 15 * 32


@pytest.mark.parametrize("residual, width", [(0, 0), (-1, 1), (1, 2), (-2, 2), (2, 3),
                                             (-4, 3), (-65, 8), (64, 8), (-128, 8), (127, 8)])
def test_residual_width(residual, width):
    assert model.bits_needed(residual) == width
    if width:
        assert model.sign_extend(residual & ((1 << width) - 1), width) == residual


@pytest.mark.parametrize("width", [0, 1, 2, 8])
def test_widths(width):
    rng = random.Random(20 + width)
    counts = [2] * model.PIXELS
    widths = [[width] * 4, [width, 0, width, 0], [0] * 4, [0] * 4]
    tile = make_cases.build_tile(rng, counts, widths)
    _, _, info = check_round_trip(tile)
    assert info["widths"] == widths
    assert info["record_lengths"] == [6 * width] * 15


@pytest.mark.parametrize("target, sectors", [(256, 1), (257, 2), (2048, 8)])
def test_exact_lengths(target, sectors):
    rng = random.Random(target)
    if target > 1000:
        def make_counts():
            return make_cases.deep_counts(rng)
    else:
        def make_counts():
            return make_cases.random_counts(rng, rng.randint(1, 2), (1, 2), 2)
    for _ in range(5):
        tile = make_cases.tile_of_length(rng, make_counts, target)
        result, tag, info = check_round_trip(tile)
        assert info["length"] == target
        assert not info["raw"]
        assert len(result) == sectors == tag & 0xF
        assert result[-1] >> (target - 256 * (sectors - 1)) == 0


@pytest.mark.parametrize("target", [2049, 2050, 2080, 2120])
def test_raw_lengths(target):
    rng = random.Random(target)
    tile = make_cases.tile_of_length(rng, lambda: make_cases.deep_counts(rng), target)
    beats = model.tile_to_beats(tile)
    sectors, tag, info = check_round_trip(tile)
    assert info["raw"] and info["length"] == target
    assert len(sectors) == 9 and tag & 0xF == 9
    assert tag >> 6 == info["planes"]
    assert model.join_sectors(sectors) == sum(beat << (544 * index) for index, beat in enumerate(beats))
    assert sectors[8] >> 128 == 0


def test_largest_tile():
    rng = random.Random(5)
    tile = [([rng.getrandbits(32) for _ in range(4)], [3, 3, 3, 3]) for _ in range(model.PIXELS)]
    _, _, info = check_round_trip(tile)
    assert info["length"] == 66 + 128 + 128 + 15 * 128


def test_plane_layout():
    tile = uniform_tile([[0, 0, 0, 0]] * model.PIXELS)
    tile[5] = ([0, 0, 0, 0], [0, 0, 3, 0])
    sectors, tag, info = check_round_trip(tile)
    assert info["length"] == 66 + 128 + 32
    assert tag == 0x81
    assert sectors == [(2 << 64) | (1 << (66 + 22)) | (1 << (130 + 22))]


def test_record_layout():
    colors = [[0x00000000, 0, 0, 0] for _ in range(model.PIXELS)]
    colors[1][0] = 0x0000FF01
    sectors, _, info = check_round_trip(uniform_tile(colors))
    assert info["widths"][0] == [2, 1, 0, 0]
    assert sectors[0] & ((1 << 66) - 1) == 0x12
    assert sectors[0] >> 98 == 0b101


# Worked example

def example_tile():
    colors = [[0x40302010, 0, 0, 0] for _ in range(model.PIXELS)]
    colors[5][0] = 0x40302013
    return uniform_tile(colors)


def test_worked_example():
    sectors, tag, info = check_round_trip(example_tile())
    assert info["widths"] == [[3, 0, 0, 0], [0] * 4, [0] * 4, [0] * 4]
    assert info["length"] == 66 + 32 + 15 * 3 == 143
    assert tag == 0x01

    stream = sectors[0]
    assert stream & ((1 << 66) - 1) == 3
    assert (stream >> 66) & 0xFFFFFFFF == 0x40302010
    records = stream >> 98
    assert records == 3 << (3 * 4)
    assert model.slot_lengths(model.tile_to_beats(example_tile())) == [98, 3, 6, 6, 6, 6, 6, 6, 6]


# Pass-two slots

@pytest.mark.parametrize("seed", range(4))
def test_slot_lengths_cover_stream(seed):
    rng = random.Random(3000 + seed)
    for _ in range(100):
        tile = random_structured_tile(rng) if rng.random() < 0.8 else random_noise_tile(rng)
        beats = model.tile_to_beats(tile)
        lengths = model.slot_lengths(beats)
        info = model.analyse(tile)
        assert all(1 <= length <= 128 for length in lengths)
        assert sum(lengths) == (2176 if info["raw"] else info["length"])


def test_raw_slots():
    rng = random.Random(6)
    tile = [([rng.getrandbits(32) for _ in range(4)], [3, 2, 1, 0]) for _ in range(model.PIXELS)]
    assert model.analyse(tile)["raw"]
    assert model.slot_lengths(model.tile_to_beats(tile)) == [128, 128, 128, 128, 32] * 4


def test_split_pair_slots():
    rng = random.Random(7)
    counts = [1] + [1] * 15
    counts[2] = counts[3] = 4
    widths = [[8] * 4] * 4
    tile = make_cases.build_tile(rng, counts, widths)
    lengths = model.slot_lengths(model.tile_to_beats(tile))
    head = 66 + 128 + 32
    assert lengths == [128, head - 128, 32, 128, 128] + [64] * 6
    check_round_trip(tile)


# Error detection

def test_missing_sign_extension_is_caught(monkeypatch):
    tile = example_tile()
    tile[7] = ([0x4030200E, 0, 0, 0], [0, 0, 0, 0])
    assert decodes_back(tile)

    monkeypatch.setattr(model, "sign_extend", lambda value, width: value)
    assert not decodes_back(tile)
    with pytest.raises(AssertionError):
        check_round_trip(tile)


def test_corrupt_sector_is_caught():
    sectors, tag, _ = encode_tile(example_tile())
    flipped = [sectors[0] ^ (1 << 100)]
    assert model.decode(flipped, tag) != model.present(example_tile())


def test_bad_framing_is_rejected():
    sectors, tag, _ = encode_tile(example_tile())
    with pytest.raises(ValueError):
        model.decode(sectors + [0], tag)
    with pytest.raises(ValueError):
        model.decode([sectors[0] | 1 << 200], tag)
    with pytest.raises(ValueError):
        model.decode(sectors, tag | 0x40)
    with pytest.raises(ValueError):
        model.decode(sectors, tag & 0xF0)


# Case files

@pytest.fixture(scope="module")
def fresh_cases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    make_cases.main(["--output", str(folder)])
    return folder


def test_case_files_are_current(fresh_cases):
    committed = Path(__file__).resolve().parent.parent / "tests" / "cases"
    for name in ("tiles.memh", "sectors.memh", "tags.memh", "classes.memh", "README.rst"):
        assert (fresh_cases / name).read_text() == (committed / name).read_text(), name


def read_memh(path):
    lines = path.read_text().splitlines()
    assert lines[0] == make_cases.HEADER_LINE
    return [int(line, 16) for line in lines[1:]]


def test_case_classes(fresh_cases):
    beats = read_memh(fresh_cases / "tiles.memh")
    sectors = read_memh(fresh_cases / "sectors.memh")
    tags = read_memh(fresh_cases / "tags.memh")
    classes = read_memh(fresh_cases / "classes.memh")
    total = make_cases.TILE_COUNT
    assert len(beats) == 4 * total and len(sectors) == 9 * total and len(tags) == len(classes) == total

    expected_order = [number for number, _, count, _, _ in make_cases.CLASSES for _ in range(count)]
    assert classes == expected_order

    edges = set()
    for index in range(total):
        tile_beats = beats[4 * index:4 * index + 4]
        tile = model.beats_to_tile(tile_beats)
        info = model.analyse(tile)
        count = tags[index] & 0xF
        assert model.decode(sectors[9 * index:9 * index + count], tags[index]) == model.present(tile)
        assert all(sector == 0 for sector in sectors[9 * index + count:9 * index + 9])

        counts = info["counts"]
        lengths = model.slot_lengths(tile_beats)
        kind = classes[index]
        if kind in (0, 1, 2):
            assert max(counts) == 1 and info["sectors"] == 1
        if kind == 0:
            assert len({slots[0] for slots, _ in tile}) == 1
        if kind == 2:
            assert all(info["record_lengths"]) and info["length"] == 248
        if kind == 3:
            assert info["sectors"] == 1 and len(lengths) == 10
        if kind == 4:
            assert max(counts) == 2
        if kind == 5:
            assert max(counts) >= 3 and 2 <= info["sectors"] <= 8
        if kind == 6:
            assert counts[0] < max(counts)
        if kind == 7:
            assert info["length"] == 2048 and info["sectors"] == 8
        if kind == 8:
            assert 2049 <= info["length"] <= 2080 and info["raw"]
        if kind == 9:
            assert info["raw"]
        if kind == 10:
            assert info["length"] == 256 and info["sectors"] == 1
        if kind == 11:
            assert info["length"] == 257 and info["sectors"] == 2
        if kind == 12:
            assert max(counts) <= 2 and not info["raw"]
        if kind == 13:
            width = info["widths"][0][0]
            assert info["widths"] == [[width] * 4 for _ in range(4)] and not info["raw"]
            deciders = set()
            for pixel in range(1, 16):
                slots = tile[pixel][0]
                for slot in range(counts[pixel]):
                    predicted = model.prediction(tile[0][0], counts[0], slot)
                    for channel in range(4):
                        value = model.residual(model.channel(slots[slot], channel),
                                               model.channel(predicted, channel))
                        if value:
                            assert model.bits_needed(value) == width
                            deciders.add(pixel % 4)
                            edges.add((pixel % 4, 4 * slot + channel, value))
            assert len(deciders) == 1
    # every position, pair and top magnitude bit, with both signs, and -1
    expected = {(position, field, value) for position in range(4) for field in range(16)
                for value in [-1] + [sign * (1 << top) - (sign < 0) for top in range(7) for sign in (1, -1)]}
    assert edges == expected


def record_ones(tile, info):
    """(position, 32 part, 8 part) of the one bits of every record after pass two's first stage."""
    flat = [width for slot in info["widths"] for width in slot]
    ones = set()
    for pixel in range(1, model.PIXELS):
        slots = tile[pixel][0]
        used = 0
        for field in range(4 * info["counts"][pixel]):
            slot, index = divmod(field, 4)
            predicted = model.prediction(tile[0][0], info["anchor_count"], slot)
            value = model.residual(model.channel(slots[slot], index), model.channel(predicted, index))
            shift = 8 * field - used
            for bit in range(flat[field]):
                position = 8 * field - shift % 8 + bit
                if value >> bit & 1 and position >= 8:
                    ones.add((position, shift >> 5 & 1, shift >> 3 & 1))
            used += flat[field]
    return ones


def test_shift_part_tiles(fresh_cases):
    beats = read_memh(fresh_cases / "tiles.memh")
    classes = read_memh(fresh_cases / "classes.memh")
    last = max(index for index, kind in enumerate(classes) if kind == 6)
    chosen = range(last + 1 - make_cases.SHIFT_PART_TILES, last + 1)

    reached = set()
    for index in chosen:
        tile = model.beats_to_tile(beats[4 * index:4 * index + 4])
        info = model.analyse(tile)
        assert not info["raw"] and info["counts"][0] < 4
        reached |= record_ones(tile, info)

    # the proof's counterexample: a one in bit 1 of field 13, which has a shift of 48
    tile = model.beats_to_tile(beats[4 * chosen[0]:4 * chosen[0] + 4])
    info = model.analyse(tile)
    assert info["widths"] == make_cases.PROOF_WIDTHS
    assert (105, 1, 0) in record_ones(tile, info)

    targets = make_cases.shift_part_targets()
    assert len(targets) == 424
    assert reached >= targets
