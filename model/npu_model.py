#!/usr/bin/env python3
# Pisolite-NPU reference model

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

MARKER = 0x5049534C
DEST_TILE = 0
DEST_EXPANSION = 1
DEST_DEPTHWISE = 2
DEST_PROJECTION = 3
TABLE_WORDS = 256
OUTPUT_RECORD_BASE = 128
TILE_SIZE = 8
MAX_LENGTH = 256
SLICE_WIDTH = 2
LANES = 8
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1

# Number ranges of the partial sums and of the output stage's input
SUM_MIN = -(1 << 31)
SUM_MAX = (1 << 31) - 1
OUTPUT_SUM_MIN = -(1 << 23)
OUTPUT_SUM_MAX = (1 << 23) - 1

# Ignored fields
RECORD_IGNORED_BITS = (0xFF << 24) | (0x7 << 53) | (1 << 63)
OUTPUT_RECORD_IGNORED_BITS = RECORD_IGNORED_BITS | (0x7F << 56)
HEADER_IGNORED_BITS = ((1 << 96) - 1) & ~((1 << 18) - 1)
TAP_IGNORED_BITS = MASK128 & ~((1 << 72) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


def unpack_bytes(word, count):
    return [signed(word >> (8 * index), 8) for index in range(count)]


@dataclass(frozen=True)
class Record:
    bias: int
    mult: int
    shift: int
    act_max: int = 0

    def __post_init__(self):
        if not -(1 << 23) <= self.bias < (1 << 23):
            raise ValueError(f"bias {self.bias} outside 24 bits")
        if not 0 <= self.mult < (1 << 16):
            raise ValueError(f"mult {self.mult} outside 16 bits")
        if not 0 <= self.shift <= 31:
            raise ValueError(f"shift {self.shift} outside 0..31")
        if not 0 <= self.act_max <= 127:
            raise ValueError(f"act_max {self.act_max} outside 0..127")

    def pack(self, ignored=0):
        word = self.bias & 0xFFFFFF
        word |= self.mult << 32
        word |= self.shift << 48
        word |= self.act_max << 56
        return word | (ignored & RECORD_IGNORED_BITS)

    @classmethod
    def unpack(cls, word):
        return cls(
            bias=signed(word, 24),
            mult=(word >> 32) & 0xFFFF,
            shift=(word >> 48) & 0x1F,
            act_max=(word >> 56) & 0x7F,
        )


def requantize(acc, record):
    product = (acc + record.bias) * record.mult
    if record.shift == 0:
        return product
    # Python's right shift floors, which gives the half-up rounding for negative sums too
    return (product + (1 << (record.shift - 1))) >> record.shift


def activate(acc, record):
    return clamp(requantize(acc, record), 0, record.act_max)


@dataclass(frozen=True)
class Config:
    cin: int
    cexp: int
    cout: int
    width: int
    height: int
    residual: bool

    def __post_init__(self):
        if self.cin not in (8, 16, 24, 32):
            raise ValueError(f"Cin {self.cin} not 8, 16, 24 or 32")
        if not 1 <= self.cexp <= 128:
            raise ValueError(f"Cexp {self.cexp} outside 1..128")
        if self.cout not in (8, 16):
            raise ValueError(f"Cout {self.cout} not 8 or 16")
        if not (1 <= self.width <= 256 and 1 <= self.height <= 256):
            raise ValueError(f"image {self.width} x {self.height} outside 1..256")

    def registers(self):
        return [
            self.cin // 8 - 1,
            self.cexp - 1,
            1 if self.cout == 16 else 0,
            self.width - 1,
            self.height - 1,
            1 if self.residual else 0,
        ]

    @classmethod
    def from_registers(cls, values):
        cin, cexp, cout, width, height, control = values
        return cls(
            cin=8 * ((cin & 0x3) + 1),
            cexp=(cexp & 0x7F) + 1,
            cout=16 if cout & 1 else 8,
            width=(width & 0xFF) + 1,
            height=(height & 0xFF) + 1,
            residual=bool(control & 1),
        )

    @property
    def beats_per_pixel(self):
        return (self.cin + 15) // 16

    def tiles(self):
        result = []
        for ty in range((self.height + TILE_SIZE - 1) // TILE_SIZE):
            for tx in range((self.width + TILE_SIZE - 1) // TILE_SIZE):
                w = min(TILE_SIZE, self.width - TILE_SIZE * tx)
                h = min(TILE_SIZE, self.height - TILE_SIZE * ty)
                result.append((tx, ty, w, h))
        return result


@dataclass
class Weights:
    expansion: list
    taps: list
    expansion_records: list
    depthwise_records: list
    projection: list
    output_records: list


# Table lengths

def expansion_length(config):
    # The second word of the last channel is never read when Cin is 16 or less
    if config.cin > 16:
        return 2 * config.cexp
    return 2 * config.cexp - 1


def depthwise_length(config):
    return 2 * config.cexp


def projection_length(config):
    # Send all 16 output records, because only the unused channels are listed as never read
    return OUTPUT_RECORD_BASE + 16


# Table encoding

def zero_fill(bits):
    return 0


def expansion_table(config, weights, fill=zero_fill):
    words = [fill(128) for _ in range(TABLE_WORDS)]
    for e in range(config.cexp):
        for half in range(2 if config.cin > 16 else 1):
            words[2 * e + half] = pack_bytes(weights.expansion[e][16 * half:16 * half + 16])
    return words


def depthwise_table(config, weights, fill=zero_fill):
    words = [fill(128) for _ in range(TABLE_WORDS)]
    for e in range(config.cexp):
        words[2 * e] = pack_bytes(weights.taps[e]) | (fill(128) & TAP_IGNORED_BITS)
        expansion_record = weights.expansion_records[e].pack(fill(64))
        depthwise_record = weights.depthwise_records[e].pack(fill(64))
        words[2 * e + 1] = expansion_record | (depthwise_record << 64)
    return words


def projection_table(config, weights, fill=zero_fill):
    words = [fill(128) for _ in range(TABLE_WORDS)]
    for e in range(config.cexp):
        words[e] = pack_bytes(weights.projection[e])
    for o, record in enumerate(weights.output_records):
        # Bits [127:64] of a record word are not defined, so they are sent as zero
        words[OUTPUT_RECORD_BASE + o] = record.pack(fill(64))
    return words


# Table decoding

def table_word(table, index, name):
    word = table[index] if index < len(table) else None
    if word is None:
        raise ValueError(f"{name} table word {index} is read but was never written")
    return word


def decode_tables(config, expansion_words, depthwise_words, projection_words):
    expansion = []
    for e in range(config.cexp):
        channels = []
        for half in range(2 if config.cin > 16 else 1):
            channels += unpack_bytes(table_word(expansion_words, 2 * e + half, "expansion"), 16)
        expansion.append(channels[:config.cin])

    taps = []
    expansion_records = []
    depthwise_records = []
    for e in range(config.cexp):
        taps.append(unpack_bytes(table_word(depthwise_words, 2 * e, "depthwise"), 9))
        word = table_word(depthwise_words, 2 * e + 1, "depthwise")
        expansion_records.append(Record.unpack(word & MASK64))
        depthwise_records.append(Record.unpack(word >> 64))

    projection = []
    for e in range(config.cexp):
        projection.append(unpack_bytes(table_word(projection_words, e, "projection"), config.cout))
    output_records = []
    for o in range(config.cout):
        word = table_word(projection_words, OUTPUT_RECORD_BASE + o, "projection")
        output_records.append(Record.unpack(word & MASK64))

    return Weights(expansion, taps, expansion_records, depthwise_records, projection, output_records)


# Layer arithmetic

def expansion_sums(config, weights, image):
    result = []
    for row in image:
        out_row = []
        for pixel in row:
            channels = pixel[:config.cin]
            out_row.append([
                sum(x * w for x, w in zip(channels, weights.expansion[e][:config.cin]))
                for e in range(config.cexp)
            ])
        result.append(out_row)
    return result


def apply_records(sums, records):
    return [[[activate(acc, records[e]) for e, acc in enumerate(pixel)] for pixel in row] for row in sums]


def depthwise_sums(config, weights, expanded):
    result = []
    for y in range(config.height):
        out_row = []
        for x in range(config.width):
            sums = [0] * config.cexp
            for dy in range(3):
                for dx in range(3):
                    yy = y + dy - 1
                    xx = x + dx - 1
                    # Zero padding of the expanded tensor
                    if not (0 <= yy < config.height and 0 <= xx < config.width):
                        continue
                    pixel = expanded[yy][xx]
                    k = 3 * dy + dx
                    for e in range(config.cexp):
                        sums[e] += pixel[e] * weights.taps[e][k]
            out_row.append(sums)
        result.append(out_row)
    return result


def slice_count(config):
    return (config.cexp + SLICE_WIDTH - 1) // SLICE_WIDTH


def saturate(value):
    return clamp(value, SUM_MIN, SUM_MAX)


@dataclass(frozen=True)
class Preset:
    # Replaces the partial sums of some lanes of one store word with value, as
    # written back after the given slice of a tile. Tiles count in tile order,
    # and pixel is 8 r + c within the tile.
    tile: int
    pixel: int
    half: int
    lanes: tuple
    slice: int
    value: int


def preset_sums(config, presets):
    replaced = {}
    tiles = config.tiles()
    for preset in presets:
        if not 0 <= preset.tile < len(tiles):
            raise ValueError(f"preset tile {preset.tile} outside the layer's {len(tiles)} tiles")
        tx, ty, w, h = tiles[preset.tile]
        row, col = divmod(preset.pixel, TILE_SIZE)
        if not (0 <= preset.pixel < TILE_SIZE * TILE_SIZE and row < h and col < w):
            raise ValueError(f"preset pixel {preset.pixel} outside the {w} x {h} tile")
        if not 0 <= preset.half < config.cout // LANES:
            raise ValueError(f"preset half {preset.half} outside Cout {config.cout}")
        if not preset.lanes or any(not 0 <= lane < LANES for lane in preset.lanes):
            raise ValueError(f"preset lanes {preset.lanes} not within 0..{LANES - 1}")
        # The last slice's sums go to the output stage and are never written back
        if not 0 <= preset.slice < slice_count(config) - 1:
            raise ValueError(f"preset slice {preset.slice} is not written back; the layer has {slice_count(config)} slices")
        if not SUM_MIN <= preset.value <= SUM_MAX:
            raise ValueError(f"preset value {preset.value} outside 32 bits")
        for lane in preset.lanes:
            key = (TILE_SIZE * ty + row, TILE_SIZE * tx + col, LANES * preset.half + lane, preset.slice)
            replaced[key] = preset.value
    return replaced


def projection_sums(config, weights, depthwise, presets=()):
    replaced = preset_sums(config, presets)
    slices = [range(SLICE_WIDTH * k, min(SLICE_WIDTH * k + SLICE_WIDTH, config.cexp))
              for k in range(slice_count(config))]
    result = []
    for y, row in enumerate(depthwise):
        out_row = []
        for x, pixel in enumerate(row):
            sums = []
            for o in range(config.cout):
                # Accumulate slice by slice in the store's order, saturating each
                # sum, from a register that the first slice clears
                acc = 0
                for k, channels in enumerate(slices):
                    acc = saturate(acc + sum(pixel[e] * weights.projection[e][o] for e in channels))
                    acc = replaced.get((y, x, o, k), acc)
                sums.append(acc)
            out_row.append(sums)
        result.append(out_row)
    return result


def residual_value(config, pixel, o):
    if config.residual and o < config.cin:
        return pixel[o]
    return 0


def limit_output_sum(acc):
    return clamp(acc, OUTPUT_SUM_MIN, OUTPUT_SUM_MAX)


def output_stage(config, weights, sums, image):
    result = []
    for y, row in enumerate(sums):
        out_row = []
        for x, pixel in enumerate(row):
            out_row.append([
                clamp(requantize(limit_output_sum(acc), weights.output_records[o])
                      + residual_value(config, image[y][x], o), -128, 127)
                for o, acc in enumerate(pixel)
            ])
        result.append(out_row)
    return result


@dataclass
class LayerResult:
    expansion_sums: list
    expanded: list
    depthwise_sums: list
    depthwise: list
    projection_sums: list
    output: list


def run_layer(config, weights, image, presets=()):
    exp_sums = expansion_sums(config, weights, image)
    expanded = apply_records(exp_sums, weights.expansion_records)
    dw_sums = depthwise_sums(config, weights, expanded)
    depthwise = apply_records(dw_sums, weights.depthwise_records)
    proj_sums = projection_sums(config, weights, depthwise, presets)
    output = output_stage(config, weights, proj_sums, image)
    return LayerResult(exp_sums, expanded, dw_sums, depthwise, proj_sums, output)


# Input packets

def header(dest, length, ignored=0):
    if not 1 <= length <= MAX_LENGTH:
        raise ValueError(f"packet length {length} outside 1..{MAX_LENGTH}")
    return (MARKER << 96) | (ignored & HEADER_IGNORED_BITS) | (dest << 16) | length


def packet(dest, words, ignored=0):
    beats = [(0, header(dest, len(words), ignored))]
    for index, word in enumerate(words):
        beats.append((1 if index == len(words) - 1 else 0, word & MASK128))
    return beats


def table_packets(config, expansion_words, depthwise_words, projection_words, fill=zero_fill):
    beats = packet(DEST_EXPANSION, expansion_words[:expansion_length(config)], fill(128))
    beats += packet(DEST_DEPTHWISE, depthwise_words[:depthwise_length(config)], fill(128))
    beats += packet(DEST_PROJECTION, projection_words[:projection_length(config)], fill(128))
    return beats


def tile_window(config, image, tile, fill=zero_fill):
    tx, ty, w, h = tile
    count = config.beats_per_pixel
    words = []
    for r in range(h + 2):
        for c in range(w + 2):
            y = TILE_SIZE * ty - 1 + r
            x = TILE_SIZE * tx - 1 + c
            inside = 0 <= y < config.height and 0 <= x < config.width
            for b in range(count):
                # Pixels outside the image and channels at or above Cin carry any content
                word = fill(128)
                if inside:
                    channels = image[y][x][16 * b:min(16 * b + 16, config.cin)]
                    mask = (1 << (8 * len(channels))) - 1
                    word = (word & ~mask & MASK128) | pack_bytes(channels)
                words.append(word)
    return words


def tile_packets(config, image, fill=zero_fill):
    beats = []
    for tile in config.tiles():
        beats += packet(DEST_TILE, tile_window(config, image, tile, fill), fill(128))
    return beats


# Output stream

def output_beats(config, output):
    beats = []
    for tx, ty, w, h in config.tiles():
        tile = []
        for r in range(h):
            for c in range(w):
                pixel = output[TILE_SIZE * ty + r][TILE_SIZE * tx + c]
                for j in range(config.cout // 8):
                    tile.append(pack_bytes(pixel[8 * j:8 * j + 8]))
        for index, data in enumerate(tile):
            beats.append((1 if index == len(tile) - 1 else 0, data))
    return beats


# Case files

def format_in_beat(beat):
    return f"{beat[0]:x}{beat[1]:032x}"


def format_out_beat(beat):
    return f"{beat[0]:x}{beat[1]:016x}"


def read_hex_lines(path):
    lines = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            lines.append(line)
    return lines


def read_configs(path):
    values = [int(line, 16) for line in read_hex_lines(path)]
    if len(values) % 6:
        raise ValueError(f"{path}: {len(values)} lines, not a multiple of 6")
    return [Config.from_registers(values[index:index + 6]) for index in range(0, len(values), 6)]


def read_in_beats(path):
    beats = []
    for line in read_hex_lines(path):
        if len(line) != 33:
            raise ValueError(f"{path}: line '{line}' is not 33 digits")
        beats.append((int(line[0], 16), int(line[1:], 16)))
    return beats


def split_packets(beats):
    packets = []
    index = 0
    while index < len(beats):
        tlast, data = beats[index]
        if data >> 96 != MARKER:
            raise ValueError(f"beat {index}: bad marker {data >> 96:08x}")
        if tlast:
            raise ValueError(f"beat {index}: header carries tlast")
        length = data & 0xFFFF
        if not 1 <= length <= MAX_LENGTH:
            raise ValueError(f"beat {index}: bad length {length}")
        payload = beats[index + 1:index + 1 + length]
        if len(payload) != length:
            raise ValueError(f"beat {index}: packet cut short")
        lasts = [last for last, _ in payload]
        if lasts != [0] * (length - 1) + [1]:
            raise ValueError(f"beat {index}: tlast not on the last payload beat only")
        packets.append(((data >> 16) & 0x3, [word for _, word in payload]))
        index += 1 + length
    return packets


def image_from_windows(config, windows):
    image = [[None] * config.width for _ in range(config.height)]
    count = config.beats_per_pixel
    for (tx, ty, w, h), words in zip(config.tiles(), windows):
        if len(words) != (w + 2) * (h + 2) * count:
            raise ValueError(f"tile ({tx}, {ty}) has {len(words)} words")
        for r in range(h + 2):
            for c in range(w + 2):
                y = TILE_SIZE * ty - 1 + r
                x = TILE_SIZE * tx - 1 + c
                if not (0 <= y < config.height and 0 <= x < config.width):
                    continue
                channels = []
                for b in range(count):
                    channels += unpack_bytes(words[(r * (w + 2) + c) * count + b], 16)
                channels = channels[:config.cin]
                if image[y][x] is not None and image[y][x] != channels:
                    raise ValueError(f"pixel ({x}, {y}) differs between tiles")
                image[y][x] = channels
    if any(pixel is None for row in image for pixel in row):
        raise ValueError("image not covered by its tiles")
    return image


def run_stream(configs, beats):
    next_tables = {}
    layers = []
    remaining = 0
    for dest, words in split_packets(beats):
        if dest != DEST_TILE:
            # Each packet starts from an unknown table, so a word read before it is written fails
            table = [None] * TABLE_WORDS
            table[:len(words)] = words
            next_tables[dest] = table
            continue

        # Switch layers at the first tile after the last tile of the previous layer
        if remaining == 0:
            if len(layers) == len(configs):
                raise ValueError("more tiles than the configured layers hold")
            missing = {DEST_EXPANSION, DEST_DEPTHWISE, DEST_PROJECTION} - next_tables.keys()
            if missing:
                raise ValueError(f"layer {len(layers)} starts without tables {sorted(missing)}")
            config = configs[len(layers)]
            weights = decode_tables(config, next_tables[DEST_EXPANSION],
                                    next_tables[DEST_DEPTHWISE], next_tables[DEST_PROJECTION])
            next_tables = {}
            layers.append((config, weights, []))
            remaining = len(config.tiles())
        layers[-1][2].append(words)
        remaining -= 1

    if remaining or len(layers) != len(configs):
        raise ValueError("stream ends before the last layer's tiles")

    beats_out = []
    for config, weights, windows in layers:
        image = image_from_windows(config, windows)
        beats_out += output_beats(config, run_layer(config, weights, image).output)
    return beats_out


def run_case(folder):
    folder = Path(folder)
    configs = read_configs(folder / "cfg.hex")
    return run_stream(configs, read_in_beats(folder / "in.hex"))


def main():
    parser = argparse.ArgumentParser(description="Print the m_axis beats of a case, one per line as in out.hex.")
    parser.add_argument("case", help="case folder holding cfg.hex and in.hex")
    args = parser.parse_args()
    for beat in run_case(args.case):
        print(format_out_beat(beat))
    return 0


if __name__ == "__main__":
    sys.exit(main())
