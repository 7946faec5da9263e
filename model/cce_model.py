"""Reference model of the Poplin-CCE tile encoder and decoder."""

PIXELS = 16
SLOTS = 4
CHANNELS = 4
SAMPLES = 4
BEATS = 4
PIXELS_PER_BEAT = 4

BEAT_BITS = 544
PIXEL_BITS = 136
COLOR_BITS = 32
POINTER_OFFSET = 128
HEADER_BITS = 66
PLANE_BITS = 64
SECTOR_BITS = 256
SLOT_BITS = 128
RAW_BITS = BEATS * BEAT_BITS
CODED_SECTORS_MAX = 8
RAW_SECTORS = 9
RAW_SLOTS_PER_BEAT = (128, 128, 128, 128, 32)

SECTOR_MASK = (1 << SECTOR_BITS) - 1
BEAT_MASK = (1 << BEAT_BITS) - 1


# Tile description
#
# A tile is a list of 16 pixels, each a pair (slots, pointers): four 32-bit RGBA
# slot colors (R in bits 7:0) and four 2-bit sample pointers.

def fragment_count(pointers):
    return max(pointers) + 1


def channel(color, index):
    return (color >> (8 * index)) & 0xFF


def make_color(channels):
    color = 0
    for index, value in enumerate(channels):
        color |= (value & 0xFF) << (8 * index)
    return color


def tile_to_beats(tile):
    if len(tile) != PIXELS:
        raise ValueError(f"tile has {len(tile)} pixels, expected {PIXELS}")
    beats = []
    for beat in range(BEATS):
        word = 0
        for position in range(PIXELS_PER_BEAT):
            slots, pointers = tile[PIXELS_PER_BEAT * beat + position]
            if len(slots) != SLOTS or len(pointers) != SAMPLES:
                raise ValueError("a pixel needs 4 slots and 4 pointers")
            pixel = 0
            for slot, color in enumerate(slots):
                pixel |= (color & 0xFFFFFFFF) << (COLOR_BITS * slot)
            for sample, pointer in enumerate(pointers):
                if not 0 <= pointer <= 3:
                    raise ValueError(f"pointer {pointer} out of range")
                pixel |= pointer << (POINTER_OFFSET + 2 * sample)
            word |= pixel << (PIXEL_BITS * position)
        beats.append(word)
    return beats


def beats_to_tile(beats):
    if len(beats) != BEATS:
        raise ValueError(f"got {len(beats)} beats, expected {BEATS}")
    tile = []
    for word in beats:
        if word < 0 or word >> BEAT_BITS:
            raise ValueError("beat wider than 544 bits")
        for position in range(PIXELS_PER_BEAT):
            pixel = word >> (PIXEL_BITS * position)
            slots = [(pixel >> (COLOR_BITS * slot)) & 0xFFFFFFFF for slot in range(SLOTS)]
            pointers = [(pixel >> (POINTER_OFFSET + 2 * sample)) & 3 for sample in range(SAMPLES)]
            tile.append((slots, pointers))
    return tile


def present(tile):
    """The part of a tile that survives coding: count, present fragments, pointers."""
    pixels = []
    for slots, pointers in tile:
        count = fragment_count(pointers)
        pixels.append({
            "count": count,
            "fragments": list(slots[:count]),
            "pointers": list(pointers),
        })
    return pixels


# Residuals and widths

def residual(value, prediction):
    difference = (value - prediction) & 0xFF
    return difference - 256 if difference >= 128 else difference


def bits_needed(value):
    """Smallest two's-complement width holding value, 0 for a zero value."""
    if value == 0:
        return 0
    if value > 0:
        return value.bit_length() + 1
    return (-value - 1).bit_length() + 1


def sign_extend(value, width):
    if width == 0:
        return 0
    if value >> (width - 1) & 1:
        return value - (1 << width)
    return value


def prediction(anchor_slots, anchor_count, slot):
    return anchor_slots[slot] if slot < anchor_count else anchor_slots[0]


def plane_count(counts):
    largest = max(counts)
    if largest == 1:
        return 0
    if largest == 2:
        return 1
    return 2


def analyse(tile):
    """Widths, counts and lengths of a tile's coded stream."""
    counts = [fragment_count(pointers) for _, pointers in tile]
    anchor_slots = tile[0][0]
    anchor_count = counts[0]

    widths = [[0] * CHANNELS for _ in range(SLOTS)]
    for pixel in range(1, PIXELS):
        slots = tile[pixel][0]
        for slot in range(counts[pixel]):
            predicted = prediction(anchor_slots, anchor_count, slot)
            for index in range(CHANNELS):
                value = residual(channel(slots[slot], index), channel(predicted, index))
                widths[slot][index] = max(widths[slot][index], bits_needed(value))

    record_lengths = [
        sum(sum(widths[slot]) for slot in range(counts[pixel]))
        for pixel in range(1, PIXELS)
    ]
    # header, planes and anchor, then the records
    planes = plane_count(counts)
    head_length = HEADER_BITS + PLANE_BITS * planes + COLOR_BITS * anchor_count
    length = head_length + sum(record_lengths)
    raw = length > CODED_SECTORS_MAX * SECTOR_BITS
    sectors = RAW_SECTORS if raw else -(-length // SECTOR_BITS)
    return {
        "length": length,
        "head_length": head_length,
        "widths": widths,
        "planes": planes,
        "counts": counts,
        "anchor_count": anchor_count,
        "record_lengths": record_lengths,
        "raw": raw,
        "sectors": sectors,
    }


# Bit strings, least significant bit first

class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def write(self, field, width):
        self.value |= (field & ((1 << width) - 1)) << self.length
        self.length += width


class BitReader:
    def __init__(self, value):
        self.value = value
        self.position = 0

    def read(self, width):
        field = (self.value >> self.position) & ((1 << width) - 1)
        self.position += width
        return field


def tag_low_byte(planes, anchor_count, sectors):
    return (planes << 6) | ((anchor_count - 1) << 4) | sectors


def split_tag(tag):
    return {
        "planes": (tag >> 6) & 3,
        "anchor_count": ((tag >> 4) & 3) + 1,
        "sectors": tag & 0xF,
    }


def split_sectors(stream, count):
    return [(stream >> (SECTOR_BITS * index)) & SECTOR_MASK for index in range(count)]


def join_sectors(sectors):
    stream = 0
    for index, sector in enumerate(sectors):
        if sector < 0 or sector >> SECTOR_BITS:
            raise ValueError(f"sector {index} wider than 256 bits")
        stream |= sector << (SECTOR_BITS * index)
    return stream


# Encoder

def coded_stream(tile, info):
    widths = info["widths"]
    counts = info["counts"]
    anchor_slots = tile[0][0]
    anchor_count = info["anchor_count"]
    stream = BitWriter()

    # header
    for slot in range(SLOTS):
        for index in range(CHANNELS):
            stream.write(widths[slot][index], 4)
    stream.write(info["planes"], 2)

    # pointer planes
    for plane in range(info["planes"]):
        for pixel in range(PIXELS):
            for pointer in tile[pixel][1]:
                stream.write(pointer >> plane, 1)

    # anchor
    for slot in range(anchor_count):
        stream.write(anchor_slots[slot], COLOR_BITS)

    # records
    for pixel in range(1, PIXELS):
        slots = tile[pixel][0]
        for slot in range(counts[pixel]):
            predicted = prediction(anchor_slots, anchor_count, slot)
            for index in range(CHANNELS):
                value = residual(channel(slots[slot], index), channel(predicted, index))
                stream.write(value, widths[slot][index])

    assert stream.length == info["length"]
    return stream.value


def raw_stream(beats):
    stream = 0
    for beat, word in enumerate(beats):
        stream |= word << (BEAT_BITS * beat)
    return stream


def encode(beats):
    """Code one tile. Returns (sectors, tag low byte, info)."""
    tile = beats_to_tile(beats)
    info = analyse(tile)
    if info["raw"]:
        stream = raw_stream(beats)
    else:
        stream = coded_stream(tile, info)
    sectors = split_sectors(stream, info["sectors"])
    tag = tag_low_byte(info["planes"], info["anchor_count"], info["sectors"])
    return sectors, tag, info


def slot_lengths(beats):
    """Lengths of the slots that pass two hands to the packer, in order."""
    info = analyse(beats_to_tile(beats))
    if info["raw"]:
        return list(RAW_SLOTS_PER_BEAT) * BEATS

    # header, planes and anchor, cut at 128 bits
    lengths = []
    remaining = info["head_length"]
    while remaining > 0:
        lengths.append(min(remaining, SLOT_BITS))
        remaining -= lengths[-1]

    # record pairs, the anchor has none
    record_length = [0] + info["record_lengths"]
    for beat in range(BEATS):
        for first in (0, 2):
            pair = [record_length[PIXELS_PER_BEAT * beat + first + offset] for offset in (0, 1)]
            pieces = [sum(pair)] if sum(pair) <= SLOT_BITS else pair
            lengths.extend(piece for piece in pieces if piece > 0)
    return lengths


# Decoder

def decode(sectors, tag):
    """Rebuild a tile's present fragments and pointers from its sectors and tag."""
    fields = split_tag(tag)
    count = fields["sectors"]
    if not 1 <= count <= RAW_SECTORS:
        raise ValueError(f"tag sector count {count} out of range")
    if len(sectors) != count:
        raise ValueError(f"tag gives {count} sectors, got {len(sectors)}")
    stream = join_sectors(sectors)

    if count == RAW_SECTORS:
        if stream >> RAW_BITS:
            raise ValueError("raw tile has data beyond bit 2175")
        tile = beats_to_tile([(stream >> (BEAT_BITS * beat)) & BEAT_MASK for beat in range(BEATS)])
        info = analyse(tile)
        if fields["planes"] != info["planes"] or fields["anchor_count"] != info["anchor_count"]:
            raise ValueError("tag does not match the raw tile")
        return present(tile)

    reader = BitReader(stream)

    # header
    widths = [[reader.read(4) for _ in range(CHANNELS)] for _ in range(SLOTS)]
    planes = reader.read(2)
    if planes > 2 or any(width > 8 for row in widths for width in row):
        raise ValueError("bad header")

    # pointers from the planes
    pointers = [[0] * SAMPLES for _ in range(PIXELS)]
    for plane in range(planes):
        for pixel in range(PIXELS):
            for sample in range(SAMPLES):
                pointers[pixel][sample] |= reader.read(1) << plane
    counts = [fragment_count(pixel_pointers) for pixel_pointers in pointers]
    if plane_count(counts) != planes:
        raise ValueError("plane count does not match the pointers")

    # anchor
    anchor_count = counts[0]
    anchor_slots = [reader.read(COLOR_BITS) for _ in range(anchor_count)]

    # records
    pixels = [{"count": anchor_count, "fragments": anchor_slots, "pointers": pointers[0]}]
    for pixel in range(1, PIXELS):
        fragments = []
        for slot in range(counts[pixel]):
            predicted = prediction(anchor_slots, anchor_count, slot)
            channels = []
            for index in range(CHANNELS):
                value = sign_extend(reader.read(widths[slot][index]), widths[slot][index])
                channels.append(channel(predicted, index) + value)
            fragments.append(make_color(channels))
        pixels.append({"count": counts[pixel], "fragments": fragments, "pointers": pointers[pixel]})

    # framing checks
    length = reader.position
    if length > CODED_SECTORS_MAX * SECTOR_BITS or -(-length // SECTOR_BITS) != count:
        raise ValueError(f"coded length {length} does not match {count} sectors")
    if stream >> length:
        raise ValueError("coded tile has nonzero bits beyond its length")
    if fields["planes"] != planes or fields["anchor_count"] != anchor_count:
        raise ValueError("tag does not match the coded stream")
    return pixels
