# Reference model checks

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import npu_model as model
from npu_model import Config, Record, Weights

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
IDENTITY = Record(bias=0, mult=1, shift=0, act_max=127)


def constant_layer(config, expanded_value, taps, projection_value, output_record=IDENTITY):
    # Zero expansion weights, so every expanded value is the bias of its record
    return Weights(
        expansion=[[0] * config.cin for _ in range(config.cexp)],
        taps=[list(taps) for _ in range(config.cexp)],
        expansion_records=[Record(expanded_value, 1, 0, 127) for _ in range(config.cexp)],
        depthwise_records=[IDENTITY] * config.cexp,
        projection=[[projection_value] * config.cout for _ in range(config.cexp)],
        output_records=[output_record] * config.cout,
    )


def ramp_image(config):
    return [[[((y * 16 + x) * 3 + c * 7) % 256 - 128 for c in range(config.cin)]
             for x in range(config.width)] for y in range(config.height)]


def round_trip(config, weights, image):
    # Send the layer through packets with junk in every ignored field and run it from the stream
    source = gen_cases.Source(7)
    tables = (model.expansion_table(config, weights, source.bits),
              model.depthwise_table(config, weights, source.bits),
              model.projection_table(config, weights, source.bits))
    beats = model.table_packets(config, *tables, source.bits) + model.tile_packets(config, image, source.bits)
    return model.run_stream([config], beats)


# Requantization

@pytest.mark.parametrize("acc, record, expected", [
    (5, Record(0, 1, 1), 3),
    (-5, Record(0, 1, 1), -2),
    (-6, Record(0, 1, 2), -1),
    (-7, Record(0, 1, 2), -2),
    (7, Record(0, 1, 2), 2),
    (6, Record(0, 1, 2), 2),
    (10, Record(-4, 3, 2), 5),
    (-3, Record(0, 5, 0), -15),
    (100, Record(-100, 0xFFFF, 31), 0),
    (3 << 15, Record(0, 1 << 15, 31), 2),
    (-3 << 15, Record(0, 1 << 15, 31), -1),
    ((1 << 21) - 1, Record((1 << 23) - 1, 0xFFFF, 31), 320),
    (-(1 << 21), Record(-(1 << 23), 0xFFFF, 31), -320),
])
def test_requantize_rounds_half_up(acc, record, expected):
    assert model.requantize(acc, record) == expected


def test_activation_clamps_to_act_max():
    record = Record(0, 1, 0, act_max=6)
    assert [model.activate(value, record) for value in (-9, 0, 3, 6, 7, 500)] == [0, 0, 3, 6, 6, 6]


def test_record_fields_and_ignored_bits():
    record = Record(bias=-2, mult=0x1234, shift=17, act_max=0x55)
    word = record.pack()
    assert word == (0x55 << 56) | (17 << 48) | (0x1234 << 32) | 0xFFFFFE
    assert Record.unpack(word | model.RECORD_IGNORED_BITS) == record
    assert Record.unpack(record.pack(ignored=(1 << 64) - 1)) == record


# Zero padding

def test_padding_counts_taps_inside_image():
    config = Config(cin=8, cexp=1, cout=8, width=3, height=3, residual=False)
    weights = constant_layer(config, expanded_value=1, taps=[1] * 9, projection_value=1)
    output = model.run_layer(config, weights, ramp_image(config)).output
    assert [[pixel[0] for pixel in row] for row in output] == [[4, 6, 4], [6, 9, 6], [4, 6, 4]]
    assert all(len(set(pixel)) == 1 for row in output for pixel in row)


def test_padding_applies_after_expansion():
    # Padding the input instead would give the expansion bias at all nine taps
    config = Config(cin=8, cexp=1, cout=8, width=2, height=1, residual=False)
    weights = constant_layer(config, expanded_value=5, taps=[1] * 9, projection_value=1,
                             output_record=Record(3, 1, 0))
    output = model.run_layer(config, weights, ramp_image(config)).output
    assert output == [[[13] * 8, [13] * 8]]


def test_padding_ignores_window_content_outside_image():
    config = Config(cin=8, cexp=1, cout=8, width=3, height=3, residual=False)
    weights = constant_layer(config, expanded_value=1, taps=[1] * 9, projection_value=1)
    weights.expansion = [[1] * 8]
    image = [[[0] * 8 for _ in range(3)] for _ in range(3)]
    beats = round_trip(config, weights, image)
    assert [data & 0xFF for _, data in beats] == [4, 6, 4, 6, 9, 6, 4, 6, 4]


def test_depthwise_tap_order():
    # Tap k = 3 dy + dx, with only the centre pixel nonzero
    config = Config(cin=8, cexp=1, cout=8, width=3, height=3, residual=False)
    image = [[[0] * 8 for _ in range(3)] for _ in range(3)]
    image[1][1][0] = 1
    weights = constant_layer(config, expanded_value=0, taps=range(1, 10), projection_value=1)
    weights.expansion = [[1] + [0] * 7]
    output = model.run_layer(config, weights, image).output
    assert [[pixel[0] for pixel in row] for row in output] == [[9, 8, 7], [6, 5, 4], [3, 2, 1]]


# Residual

def test_residual_with_fewer_inputs_than_outputs():
    config = Config(cin=8, cexp=1, cout=16, width=1, height=1, residual=True)
    weights = constant_layer(config, expanded_value=0, taps=[0] * 9, projection_value=0,
                             output_record=Record(5, 1, 0))
    image = [[[10, -20, 30, -40, 120, -128, 127, 0]]]
    beats = round_trip(config, weights, image)
    assert beats == [(0, model.pack_bytes([15, -15, 35, -35, 125, -123, 127, 5])),
                     (1, model.pack_bytes([5] * 8))]


def test_residual_with_more_inputs_than_outputs():
    config = Config(cin=24, cexp=2, cout=8, width=1, height=1, residual=True)
    weights = constant_layer(config, expanded_value=0, taps=[0] * 9, projection_value=0,
                             output_record=Record(100, 1, 0))
    image = [[[30, -30, 27, 28, -128, 0, 1, -1] + [99] * 16]]
    beats = round_trip(config, weights, image)
    assert beats == [(1, model.pack_bytes([127, 70, 127, 127, -28, 100, 101, 99]))]


def test_residual_off_and_unclamped_sum():
    # The requantized sum is not clamped before the residual is added
    config = Config(cin=8, cexp=1, cout=8, width=1, height=1, residual=True)
    weights = constant_layer(config, expanded_value=0, taps=[0] * 9, projection_value=0,
                             output_record=Record(200, 1, 0))
    image = [[[-100, -128, -73, 0, 0, 0, 0, 0]]]
    assert model.run_layer(config, weights, image).output == [[[100, 72, 127, 127, 127, 127, 127, 127]]]
    config = Config(cin=8, cexp=1, cout=8, width=1, height=1, residual=False)
    assert model.run_layer(config, weights, image).output == [[[127] * 8]]


# Saturating partial sums

CENTRE_TAP = [0, 0, 0, 0, 1, 0, 0, 0, 0]


def slice_layer(slice_sums):
    # One pixel whose depthwise results are all 1, so that slice k adds
    # slice_sums[k] to every lane of both halves
    config = Config(cin=8, cexp=model.SLICE_WIDTH * len(slice_sums), cout=16, width=1, height=1, residual=False)
    weights = constant_layer(config, expanded_value=1, taps=CENTRE_TAP, projection_value=0)
    weights.projection = [[slice_sum if channel == 0 else 0] * 16 for slice_sum in slice_sums
                          for channel in range(model.SLICE_WIDTH)]
    return config, weights


def final_sums(config, weights, presets):
    image = [[[0] * config.cin]]
    depthwise = model.apply_records(model.depthwise_sums(config, weights, model.apply_records(
        model.expansion_sums(config, weights, image), weights.expansion_records)), weights.depthwise_records)
    return model.projection_sums(config, weights, depthwise, presets)[0][0]


def lane_preset(value, slice_index=0, lanes=(0,), half=0):
    return model.Preset(tile=0, pixel=0, half=half, lanes=lanes, slice=slice_index, value=value)


@pytest.mark.parametrize("stored, added, expected", [
    (model.SUM_MAX - 5, 6, model.SUM_MAX),
    (model.SUM_MAX, 6, model.SUM_MAX),
    (model.SUM_MAX - 6, 6, model.SUM_MAX),
    (model.SUM_MAX - 8, 6, model.SUM_MAX - 2),
    (model.SUM_MIN + 5, -6, model.SUM_MIN),
    (model.SUM_MIN, -6, model.SUM_MIN),
    (model.SUM_MIN + 6, -6, model.SUM_MIN),
    (model.SUM_MIN + 8, -6, model.SUM_MIN + 2),
    (model.SUM_MAX, -6, model.SUM_MAX - 6),
    (model.SUM_MIN, 6, model.SUM_MIN + 6),
])
def test_partial_sum_saturates_at_both_limits(stored, added, expected):
    config, weights = slice_layer([4, added])
    sums = final_sums(config, weights, [lane_preset(stored, lanes=(3,), half=1)])
    assert sums[8 + 3] == expected
    assert sums[:8 + 3] + sums[8 + 4:] == [4 + added] * 15


def test_saturation_follows_slice_order():
    # Saturating after each slice keeps the loss of the +6, which a single
    # saturation at the end, or the slices in reverse order, would not
    config, weights = slice_layer([2, 6, -6])
    assert final_sums(config, weights, [lane_preset(model.SUM_MAX - 2)])[0] == model.SUM_MAX - 6
    config, weights = slice_layer([-2, -6, 6])
    assert final_sums(config, weights, [lane_preset(model.SUM_MIN + 2)])[0] == model.SUM_MIN + 6


def test_preset_replaces_the_word_of_its_slice():
    config, weights = slice_layer([2, 4, 8])
    assert final_sums(config, weights, [lane_preset(100, slice_index=0)])[0] == 112
    assert final_sums(config, weights, [lane_preset(100, slice_index=1)])[0] == 108
    assert final_sums(config, weights, [])[0] == 14


@pytest.mark.parametrize("preset", [
    lane_preset(0, slice_index=1),
    lane_preset(model.SUM_MAX + 1),
    lane_preset(model.SUM_MIN - 1),
    lane_preset(0, half=2),
    lane_preset(0, lanes=(8,)),
    model.Preset(tile=1, pixel=0, half=0, lanes=(0,), slice=0, value=0),
    model.Preset(tile=0, pixel=8, half=0, lanes=(0,), slice=0, value=0),
])
def test_preset_outside_the_store_is_an_error(preset):
    config, weights = slice_layer([1, 1])
    with pytest.raises(ValueError):
        final_sums(config, weights, [preset])


def test_preset_in_a_later_tile():
    config = Config(cin=8, cexp=4, cout=8, width=10, height=9, residual=False)
    weights = constant_layer(config, expanded_value=1, taps=CENTRE_TAP, projection_value=1)
    image = [[[0] * 8 for _ in range(10)] for _ in range(9)]
    # Tile 3 is the 2 x 1 corner tile at x = 8, y = 8; pixel 1 is its second column
    preset = model.Preset(tile=3, pixel=1, half=0, lanes=(2, 5), slice=0, value=-1000)
    sums = model.run_layer(config, weights, image, [preset]).projection_sums
    assert sums[8][9] == [4, 4, -998, 4, 4, -998, 4, 4]
    assert all(pixel == [4] * 8 for y, row in enumerate(sums) for x, pixel in enumerate(row) if (y, x) != (8, 9))


# Output stage range limit

@pytest.mark.parametrize("acc, bias, expected", [
    (model.OUTPUT_SUM_MAX, -(1 << 23), -1),
    (model.OUTPUT_SUM_MAX + 1, -(1 << 23), -1),
    (model.SUM_MAX, -(1 << 23), -1),
    (model.OUTPUT_SUM_MAX - 1, -(1 << 23), -2),
    (model.OUTPUT_SUM_MIN, (1 << 23) - 1, -1),
    (model.OUTPUT_SUM_MIN - 1, (1 << 23) - 1, -1),
    (model.SUM_MIN, (1 << 23) - 1, -1),
    (model.OUTPUT_SUM_MIN + 1, (1 << 23) - 1, 0),
    (1 << 21, -(1 << 21) - 3, -3),
])
def test_output_stage_limits_its_sum(acc, bias, expected):
    config = Config(cin=8, cexp=1, cout=8, width=1, height=1, residual=True)
    weights = constant_layer(config, expanded_value=0, taps=[0] * 9, projection_value=0,
                             output_record=Record(bias, 1, 0))
    image = [[[5, 0, 0, 0, 0, 0, 0, 0]]]
    output = model.output_stage(config, weights, [[[acc] * 8]], image)
    assert output == [[[expected + 5] + [expected] * 7]]


def test_saturated_sum_reaches_the_outputs():
    # Lane 0 saturates high and lane 1 low. Each output is then the end of the
    # output stage's range, shown exactly by a bias at the other end.
    config, weights = slice_layer([2, 6])
    for row in weights.projection:
        row[1] = -row[1]
    weights.output_records = [Record(-(1 << 23), 1, 0), Record((1 << 23) - 1, 1, 0)] + [IDENTITY] * 14
    presets = [lane_preset(model.SUM_MAX - 3, lanes=(0,)), lane_preset(model.SUM_MIN + 3, lanes=(1,))]
    result = model.run_layer(config, weights, [[[0] * 8]], presets)
    assert result.projection_sums[0][0][:3] == [model.SUM_MAX, model.SUM_MIN, 8]
    assert result.output == [[[-1, -1] + [8] * 14]]


# Packets

def test_header_layout():
    assert model.header(model.DEST_PROJECTION, 144) == 0x5049534C_00000000_00000000_00030090
    assert model.header(model.DEST_TILE, 256, ignored=(1 << 128) - 1) == 0x5049534C_FFFFFFFF_FFFFFFFF_FFFC0100
    beats = model.packet(model.DEST_EXPANSION, [7, 8, 9])
    assert [tlast for tlast, _ in beats] == [0, 0, 0, 1]
    with pytest.raises(ValueError):
        model.header(model.DEST_TILE, 257)


def test_table_layouts():
    config = Config(cin=24, cexp=2, cout=8, width=1, height=1, residual=False)
    weights = Weights(
        expansion=[[e * 32 + c for c in range(32)] for e in range(2)],
        taps=[[e * 10 + k for k in range(9)] for e in range(2)],
        expansion_records=[Record(1, 2, 3, 4), Record(5, 6, 7, 8)],
        depthwise_records=[Record(-1, 9, 10, 11), Record(-5, 12, 13, 14)],
        projection=[[-e - o for o in range(16)] for e in range(2)],
        output_records=[Record(o, o + 1, o % 32) for o in range(16)],
    )
    expansion = model.expansion_table(config, weights)
    assert expansion[3] == int.from_bytes(bytes(range(48, 64)), "little")
    depthwise = model.depthwise_table(config, weights)
    assert depthwise[2] == int.from_bytes(bytes(range(10, 19)), "little")
    assert depthwise[3] == Record(5, 6, 7, 8).pack() | (Record(-5, 12, 13, 14).pack() << 64)
    projection = model.projection_table(config, weights)
    assert projection[1] == model.pack_bytes([-1 - o for o in range(16)])
    assert projection[128 + 15] == Record(15, 16, 15).pack()
    assert model.decode_tables(config, expansion, depthwise, projection).expansion[1] == list(range(32, 56))

    assert model.expansion_length(config) == 4
    assert model.expansion_length(Config(16, 96, 16, 24, 16, True)) == 191
    assert model.depthwise_length(Config(16, 96, 16, 24, 16, True)) == 192
    assert model.projection_length(Config(16, 1, 8, 1, 1, True)) == 144


def test_unsent_word_is_an_error():
    config = Config(cin=16, cexp=2, cout=8, width=1, height=1, residual=False)
    table = [0] * 2
    with pytest.raises(ValueError):
        model.decode_tables(config, table, [0] * 4, [0] * 144)


def test_tile_window_layout():
    # Take the 1x1 corner tile of a 9 x 9 image at Cin 24, so each pixel takes two beats
    config = Config(cin=24, cexp=1, cout=8, width=9, height=9, residual=False)
    image = [[[(y * 9 + x + c) % 100 for c in range(24)] for x in range(9)] for y in range(9)]
    words = model.tile_window(config, image, (1, 1, 1, 1), fill=lambda bits: (1 << bits) - 1)
    assert len(words) == 3 * 3 * 2
    centre = (1 * 3 + 1) * 2
    assert words[centre] == model.pack_bytes(image[8][8][:16])
    assert words[centre + 1] == ((1 << 128) - (1 << 64)) | model.pack_bytes(image[8][8][16:])
    assert words[0] == model.pack_bytes(image[7][7][:16])
    assert words[(2 * 3 + 2) * 2] == (1 << 128) - 1


def test_tile_order_and_sizes():
    config = Config(cin=8, cexp=8, cout=8, width=9, height=9, residual=True)
    assert config.tiles() == [(0, 0, 8, 8), (1, 0, 1, 8), (0, 1, 8, 1), (1, 1, 1, 1)]


def test_output_beat_order():
    config = Config(cin=16, cexp=1, cout=16, width=2, height=9, residual=False)
    output = [[[y * 64 + x * 32 + o for o in range(16)] for x in range(2)] for y in range(9)]
    output = [[[value % 256 - 128 for value in pixel] for pixel in row] for row in output]
    beats = model.output_beats(config, output)
    assert len(beats) == 2 * 8 * 2 + 2 * 1 * 2
    assert beats[0] == (0, model.pack_bytes(output[0][0][:8]))
    assert beats[1] == (0, model.pack_bytes(output[0][0][8:]))
    assert beats[2] == (0, model.pack_bytes(output[0][1][:8]))
    assert beats[31] == (1, model.pack_bytes(output[7][1][8:]))
    assert beats[32] == (0, model.pack_bytes(output[8][0][:8]))
    assert beats[35][0] == 1
    assert model.format_out_beat(beats[35]) == "1" + f"{beats[35][1]:016x}"


def test_config_registers():
    config = Config(cin=24, cexp=2, cout=8, width=10, height=3, residual=True)
    assert config.registers() == [2, 1, 0, 9, 2, 1]
    assert Config.from_registers(config.registers()) == config


# Committed cases

@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_generator_reproduces_committed_case(name, tmp_path):
    seed, configs = gen_cases.CASES[name]
    gen_cases.write_case(tmp_path / name, gen_cases.build_case(seed, configs, log=lambda text: None))
    for file in ("meta.hex", "cfg.hex", "in.hex", "out.hex"):
        assert (tmp_path / name / file).read_bytes() == (CASES_DIR / name / file).read_bytes(), file


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_stream_reproduces_committed_output(name):
    expected = model.read_hex_lines(CASES_DIR / name / "out.hex")
    assert [model.format_out_beat(beat) for beat in model.run_case(CASES_DIR / name)] == expected


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_meta_matches_stream(name):
    meta = [int(line, 16) for line in model.read_hex_lines(CASES_DIR / name / "meta.hex")]
    configs = model.read_configs(CASES_DIR / name / "cfg.hex")
    assert meta[0] == len(configs)
    in_beats = len(model.read_hex_lines(CASES_DIR / name / "in.hex"))
    out_beats = len(model.read_hex_lines(CASES_DIR / name / "out.hex"))
    layers = [meta[1 + 4 * index:5 + 4 * index] for index in range(meta[0])]
    assert sum(table + tile for table, tile, _, _ in layers) == in_beats
    assert sum(out for _, _, _, out in layers) == out_beats
    for config, (_, tile_beats, tiles, out) in zip(configs, layers):
        assert tiles == len(config.tiles())
        assert out == config.width * config.height * config.cout // 8
        assert tile_beats == sum(1 + (w + 2) * (h + 2) * config.beats_per_pixel for _, _, w, h in config.tiles())
