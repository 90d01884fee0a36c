"""Tests of the slice reference model."""

import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import jep_model as model  # noqa: E402
import make_vectors  # noqa: E402

VECTOR_FILE = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "model_vectors.hex"


def blank():
    return [[0] * model.ETAS for _ in range(model.LANES)]


def config(**changes):
    base = dict(eta_mask=0xFF,
                thresholds=tuple(model.Threshold(0x3FFF, False) for _ in range(8)),
                coefficients=tuple(model.Coefficient(0, 0) for _ in range(8)))
    base.update(changes)
    return model.Config(**base)


def towers_of(elements):
    return [make_vectors.element_tower(elements[phi][eta])
            for phi in range(model.LANES) for eta in range(model.ETAS)]


# CRC and frames

def polynomial_crc(message_bits):
    value = 0
    for bit in message_bits:
        value = (value << 1) | bit
    value <<= 7
    for shift in range(len(message_bits) + 6, 6, -1):
        if value >> shift & 1:
            value ^= (0x89 << (shift - 7))
    return value


def test_crc_hand_cases():
    assert model.crc7([0] * 137) == 0
    assert model.crc7([1]) == 0x09
    assert model.crc7([1, 0]) == 0x12
    assert model.crc7([1, 0, 0, 0, 0]) == 0x09 << 4 & 0x7F ^ 0x09
    assert model.frame_crc(0, 1) == 0x09


def test_crc_matches_polynomial_division():
    rng = random.Random(7)
    for _ in range(200):
        message = [rng.randrange(2) for _ in range(137)]
        assert model.crc7(message) == polynomial_crc(message)


def test_frame_message_order():
    word_a = 1 << 71
    message = model.frame_message(word_a, 1 << 71)
    assert len(message) == 137
    assert message[0] == 1 and message[72] == 1 and sum(message) == 2

    message = model.frame_message(0, (1 << 64) | 1)
    assert message[-1] == 1 and sum(message) == 1


def test_built_frame_is_good():
    towers = [model.tower(eta, 10 * eta) for eta in range(8)]
    word_a, word_b = model.build_frame(towers, 37)
    status = model.check_frame(word_a, word_b)
    assert status.crc_ok and status.frame_ok
    assert model.bits(word_a, 68, 64) == 37 % 32
    assert model.bits(word_a, 70, 70) == 0
    assert model.frame_towers(word_a, word_b) == towers


def test_every_single_bit_flip_fails_crc():
    rng = random.Random(3)
    towers = [rng.randrange(1 << 16) for _ in range(8)]
    word_a, word_b = model.build_frame(towers, 0)
    for index in range(72):
        assert not model.check_frame(word_a ^ (1 << index), word_b).crc_ok, index
    for index in range(72):
        assert not model.check_frame(word_a, word_b ^ (1 << index)).crc_ok, index


def test_frame_marker_bits():
    word_a, word_b = model.build_frame([0] * 8, 0)
    assert model.bits(word_a, 70, 70) == 1
    assert not model.check_frame(word_a & ~(1 << 71), word_b).frame_ok


def test_stored_status_and_read_checks():
    word_a, word_b = model.build_frame([5] * 8, 0)
    stored = model.stored_word_b(word_a, word_b)
    assert model.bits(stored, 70, 64) == 0b0000011
    assert model.read_checks_pass(word_a, stored, 0)
    assert not model.read_checks_pass(word_a, stored, 32)

    word_a, word_b = model.build_frame([5] * 8, 33)
    stored = model.stored_word_b(word_a, word_b ^ 1)
    assert model.bits(stored, 70, 64) == 0b0000010
    assert not model.read_checks_pass(word_a, stored, 33)
    assert model.read_checks_pass(word_a, model.stored_word_b(word_a, word_b), 33)
    assert not model.read_checks_pass(word_a, model.stored_word_b(word_a, word_b), 34)


# Elements and window sums

@pytest.mark.parametrize("em, hadronic, expected", [
    (0, 0, 0), (12, 30, 42), (254, 254, 508), (255, 0, 1023), (0, 255, 1023), (255, 255, 1023),
])
def test_element(em, hadronic, expected):
    assert model.element(model.tower(em, hadronic)) == expected


def test_element_map_order():
    towers = list(range(model.TOWERS))
    elements = model.element_map(towers)
    assert elements[0][7] == 7
    assert elements[10][3] == 83


def test_cluster_and_window_saturation():
    elements = blank()
    elements[4][3] = 1023
    assert model.cluster_sum(elements, 3, 4) == 4095
    assert model.cluster_sum(elements, 2, 3) == 4095
    assert model.cluster_sum(elements, 4, 4) == 0
    assert model.window_sum(elements, 4, 5) == 16383
    assert model.window_sum(elements, 5, 5) == 0
    assert model.window_sum(elements, 4, 6) == 0

    elements = [[508] * model.ETAS for _ in range(model.LANES)]
    assert model.cluster_sum(elements, 3, 4) == 2032
    assert model.window_sum(elements, 3, 4) == 8128


def test_window_is_sum_of_four_clusters():
    rng = random.Random(11)
    elements = [[rng.randrange(509) for _ in range(model.ETAS)] for _ in range(model.LANES)]
    for eta, phi in model.core_positions():
        quads = sum(model.cluster_sum(elements, eta + deta, phi + dphi)
                    for deta in (-1, 1) for dphi in (-1, 1))
        assert model.window_sum(elements, eta, phi) == quads


# Local maxima

def test_flat_pair_gives_one_maximum():
    elements = blank()
    elements[4][3] = 50
    elements[4][4] = 50
    clusters = model.cluster_map(elements)
    assert clusters[3][3] == clusters[4][3] == 100
    assert model.local_maxima(elements) == [(3, 4)]

    elements = blank()
    elements[4][3] = 50
    elements[5][3] = 50
    assert model.local_maxima(elements) == [(3, 4)]


def test_single_element_maximum_is_last_of_its_clusters():
    elements = blank()
    elements[5][4] = 77
    assert model.local_maxima(elements) == [(4, 5)]


def test_no_maximum_on_zero_or_uniform_map():
    assert model.local_maxima(blank()) == []
    assert model.local_maxima([[1023] * model.ETAS for _ in range(model.LANES)]) == []
    assert model.local_maxima([[9] * model.ETAS for _ in range(model.LANES)]) == []


def test_saturated_pair_gives_one_maximum():
    elements = blank()
    elements[4][3] = 1023
    elements[4][4] = 1023
    assert model.local_maxima(elements) == [(4, 4)]


def test_larger_cluster_outside_core_suppresses():
    elements = blank()
    elements[5][6] = 400
    elements[5][4] = 100
    assert model.local_maxima(elements) == []


def test_equal_peaks_apart_are_both_maxima():
    elements = blank()
    elements[2][2] = 300
    elements[6][5] = 300
    assert model.local_maxima(elements) == [(2, 2), (5, 6)]


# Thresholds, multiplicities and RoI

def test_position_index():
    assert model.position_index(2, 1) == 0
    assert model.position_index(5, 1) == 3
    assert model.position_index(2, 2) == 4
    assert model.position_index(5, 8) == 31
    assert [model.position_index(*position) for position in model.core_positions()] == list(range(32))


def test_threshold_is_strict():
    threshold = model.Threshold(100, False)
    assert not threshold.passes(100, 5000)
    assert threshold.passes(101, 0)
    threshold = model.Threshold(100, True)
    assert not threshold.passes(5000, 100)
    assert threshold.passes(0, 101)


def test_threshold_register_round_trip():
    threshold = model.Threshold(0x2345, True)
    assert threshold.register() == 0x12345
    assert model.Threshold.from_register(0xFFFF_FFFF) == model.Threshold(0x3FFF, True)


def test_multiplicity_and_roi_select_window():
    elements = blank()
    elements[4][3] = elements[4][4] = elements[5][3] = elements[5][4] = 25
    elements[3][2] = 40
    thresholds = (model.Threshold(99, False), model.Threshold(100, False),
                  model.Threshold(139, True), model.Threshold(140, True)) + (model.Threshold(0x3FFF, False),) * 4
    mult, roi = model.multiplicities_and_roi(elements, config(thresholds=thresholds))
    assert model.local_maxima(elements) == [(3, 4)]
    assert model.window_sum(elements, 3, 4) == 140
    assert mult == 1 << 0 | 1 << 6
    assert roi == 1 << 13


def test_reset_thresholds_give_nothing():
    elements = blank()
    elements[4][3] = 1023
    mult, roi = model.multiplicities_and_roi(elements, model.Config())
    assert (mult, roi) == (0, 0)


def test_maximum_below_all_thresholds_sets_no_roi():
    elements = blank()
    elements[4][3] = 5
    thresholds = (model.Threshold(5, False),) * 8
    assert model.multiplicities_and_roi(elements, config(thresholds=thresholds)) == (0, 0)


def test_multiplicity_saturates_at_seven():
    elements = blank()
    peaks = [(2, 1), (4, 1), (2, 3), (4, 3), (2, 5), (4, 5), (2, 7), (4, 7), (5, 8)]
    for index, (eta, phi) in enumerate(peaks[:8]):
        elements[phi][eta] = 480 - 30 * index
    assert len(model.local_maxima(elements)) == 8
    thresholds = (model.Threshold(0, False), model.Threshold(300, False)) + (model.Threshold(0x3FFF, False),) * 6
    mult, roi = model.multiplicities_and_roi(elements, config(thresholds=thresholds))
    assert mult & 0x7 == 7
    assert mult >> 3 & 0x7 == 6
    assert roi == sum(1 << model.position_index(eta, phi) for eta, phi in peaks[:8])


# Energy sums

def single_row(phi, value):
    elements = blank()
    elements[phi][3] = value
    return elements


def test_ex_single_row_cos_minus_1024():
    coefficients = [model.Coefficient(0, 0)] * 8
    coefficients[3] = model.Coefficient(-1024, 512)
    cfg = config(coefficients=tuple(coefficients))
    assert model.energy_sums(single_row(4, 300), cfg) == (300, -300, 150, False)


def test_ex_floor_rounds_down():
    coefficients = [model.Coefficient(0, 0)] * 8
    coefficients[0] = model.Coefficient(-512, 512)
    cfg = config(coefficients=tuple(coefficients))
    assert model.energy_sums(single_row(1, 5), cfg) == (5, -3, 2, False)


def test_energy_rows_and_mask():
    elements = [[1] * model.ETAS for _ in range(model.LANES)]
    elements[0] = [100] * model.ETAS
    elements[9] = [100] * model.ETAS
    elements[10] = [100] * model.ETAS
    assert model.row_sums(elements, 0x3C) == [4] * 8
    assert model.energy_sums(elements, config(eta_mask=0x81))[0] == 16
    assert model.energy_sums([[1023] * 8 for _ in range(11)], config(eta_mask=0xFF))[0] == 65472


def test_clipping_and_its_limits():
    cos_full = tuple(model.Coefficient(2047, -2048) for _ in range(8))
    elements = [[1023] * model.ETAS for _ in range(model.LANES)]
    assert model.energy_sums(elements, config(coefficients=cos_full))[1:] == (32767, -32768, True)

    coefficients = [model.Coefficient(0, 0)] * 8
    coefficients[0] = model.Coefficient(1024, -1024)
    cfg = config(coefficients=tuple(coefficients))
    elements = blank()
    elements[1] = [1023] * 8
    elements[1][0] = 508 + 262
    assert model.row_sums(elements, 0xFF)[0] == 7 * 1023 + 770
    assert model.energy_sums(elements, cfg)[1:] == (7931, -7931, False)

    assert model.clip16(32767) == (32767, False)
    assert model.clip16(32768) == (32767, True)
    assert model.clip16(-32768) == (-32768, False)
    assert model.clip16(-32769) == (-32768, True)


def test_coefficient_register_round_trip():
    coefficient = model.Coefficient(-1024, 2047)
    assert coefficient.register() == 0x07FF_0C00
    assert model.Coefficient.from_register(0x0800_0FFF) == model.Coefficient(-1, -2048)


# Result and flags

def test_process_crossing_flags_and_masking():
    elements = blank()
    elements[4][3] = 1023
    towers = towers_of(elements)
    result = model.process_crossing(towers, config(), bcn=5)
    assert result.flags == 0b0100

    result = model.process_crossing(towers, config(), masked=1 << 4, failed=1 << 4)
    assert result.flags == 0b0011
    assert result.et == 0

    result = model.process_crossing(towers, config(), enabled=0x7FF & ~(1 << 4), masked=1 << 4)
    assert result.flags == 0
    assert result.et == 0


def test_flag_for_element_outside_every_sum():
    elements = blank()
    elements[10][0] = 1023
    result = model.process_crossing(towers_of(elements), config(eta_mask=0x3C))
    assert (result.et, result.mult, result.roi, result.flags) == (0, 0, 0, 0b0100)


def test_record_layout():
    result = model.Result(bcn=0xABC, mult=0x123456, roi=0x89ABCDEF, et=0xFEDC,
                       ex=-2, ey=0x1234, flags=0b1010)
    record = result.record()
    assert model.bits(record, 11, 0) == 0xABC
    assert model.bits(record, 35, 12) == 0x123456
    assert model.bits(record, 67, 36) == 0x89ABCDEF
    assert model.bits(record, 83, 68) == 0xFEDC
    assert model.bits(record, 99, 84) == 0xFFFE
    assert model.bits(record, 115, 100) == 0x1234
    assert model.bits(record, 119, 116) == 0b1010
    assert record >> 120 == 0
    assert model.Result.from_record(record) == result
    rows = model.record_rows(record)
    assert sum(row << (32 * index) for index, row in enumerate(rows)) == record


def test_vector_words():
    result = model.Result(mult=0xFFFFFF, roi=0x1, et=3, ex=-1, ey=-32768, flags=0b1101)
    selection, sums = result.vector_words()
    assert selection == 0x03FF_FFFF_0000_0001
    assert sums == 0x0000_0003_FFFF_8000


def test_readout_words():
    header = model.event_header(4, 0x1234567, 70000)
    assert header == 0xE4_234567_FFFF_0000
    records = [model.Result(bcn=index).record() | (index + 1) << 64 for index in range(2)]
    words = model.event_words(header, records)
    assert words == [header, 0, 1, 1, 2]
    assert model.readback_record(0x21, 0xBEEF, 0x4A455031) == 0xB0_21_BEEF_4A455031
    assert model.config_command(2, 0x21, 7) == 0x20_21_0007_00000000
    assert model.link_words(0x1111_2222_3333_4444) == [0x1111, 0x2222, 0x3333, 0x4444]


# Element masks

def mask_config(masks, **changes):
    return config(element_masks=tuple(masks), **changes)


def single_mask(eta, phi):
    masks = [0] * model.LANES
    masks[phi] = 1 << eta
    return masks


def test_element_mask_registers_reset_and_read_back():
    registers = model.Registers()
    for phi in range(model.LANES):
        assert registers.read(0x28 + phi) == 0
    for phi in range(model.LANES):
        registers.write(0x28 + phi, 0xA5A5_5A00 | (0x11 * phi + 3))
    for phi in range(model.LANES):
        assert registers.read(0x28 + phi) == (0x11 * phi + 3) & 0xFF
    assert registers.config().element_masks == tuple((0x11 * phi + 3) & 0xFF for phi in range(model.LANES))

    # neighbours of the block and the other registers stay as they were
    registers.write(0x27, 0xFF)
    registers.write(0x33, 0xFF)
    assert registers.read(0x27) == 0 and registers.read(0x33) == 0
    assert registers.read(0x04) == 0x3C and registers.read(0x01) == 0x7FF

    registers.reset()
    assert [registers.read(0x28 + phi) for phi in range(model.LANES)] == [0] * model.LANES


def test_register_reset_values_and_write_rules():
    registers = model.Registers()
    assert [registers.read(address) for address in (0x00, 0x01, 0x02, 0x03, 0x04, 0x08, 0x10, 0x20, 0x21)] == \
        [16, 0x7FF, 100, 1, 0x3C, 0x3FFF, 0, 0, 0x4A455031]
    registers.write(0x02, 481)
    registers.write(0x03, 5)
    registers.write(0x21, 0)
    assert (registers.read(0x02), registers.read(0x03), registers.read(0x21)) == (100, 1, 0x4A455031)
    registers.write(0x0A, 0xFFFF_FFFF)
    assert registers.read(0x0A) == 0x1_3FFF


@pytest.mark.parametrize("eta, phi", [(0, 0), (7, 0), (0, 10), (7, 10), (4, 0), (0, 5), (7, 3), (6, 10),
                                      (2, 1), (5, 8), (3, 4), (1, 9), (6, 2)])
def test_masked_element_reads_zero_everywhere(eta, phi):
    rng = random.Random(eta * 11 + phi)
    elements = [[rng.randrange(1, 509) for _ in range(model.ETAS)] for _ in range(model.LANES)]
    cleared = [row[:] for row in elements]
    cleared[phi][eta] = 0
    masks = single_mask(eta, phi)
    thresholds = tuple(model.Threshold(value, bool(index % 2)) for index, value in
                       enumerate((600, 2000, 900, 3000, 1200, 4000, 1500, 5000)))
    coefficients = tuple(model.Coefficient(300 * index - 1000, 1500 - 350 * index) for index in range(8))
    towers = towers_of(elements)

    masked = model.process_crossing(towers, mask_config(masks, thresholds=thresholds, coefficients=coefficients))
    expected = model.process_crossing(towers_of(cleared), config(thresholds=thresholds, coefficients=coefficients))
    assert masked == expected
    assert model.mask_elements(elements, masks) == cleared


def test_masked_element_in_each_sum():
    elements = blank()
    elements[4][3] = 100
    elements[4][4] = 60
    masks = single_mask(3, 4)
    masked = model.mask_elements(elements, masks)
    assert model.cluster_sum(elements, 3, 4) == 160 and model.cluster_sum(masked, 3, 4) == 60
    assert model.window_sum(elements, 3, 4) == 160 and model.window_sum(masked, 3, 4) == 60
    assert model.row_sums(elements, 0xFF)[3] == 160 and model.row_sums(masked, 0xFF)[3] == 60


def test_masked_maximum_lets_neighbour_be_one():
    elements = blank()
    elements[4][3] = 100
    elements[4][4] = 60
    thresholds = (model.Threshold(59, False),) + (model.Threshold(0x3FFF, False),) * 7
    assert model.local_maxima(elements) == [(3, 4)]
    assert model.local_maxima(model.mask_elements(elements, single_mask(3, 4))) == [(4, 4)]

    plain = model.process_crossing(towers_of(elements), config(thresholds=thresholds))
    masked = model.process_crossing(towers_of(elements), mask_config(single_mask(3, 4), thresholds=thresholds))
    assert (plain.mult, plain.roi, plain.et) == (1, 1 << 13, 160)
    assert (masked.mult, masked.roi, masked.et) == (1, 1 << 14, 60)


def test_masked_threshold_and_multiplicity():
    elements = blank()
    elements[2][2] = 300
    elements[6][5] = 300
    thresholds = (model.Threshold(299, False), model.Threshold(299, True)) + (model.Threshold(0x3FFF, False),) * 6
    plain = model.process_crossing(towers_of(elements), config(thresholds=thresholds))
    masked = model.process_crossing(towers_of(elements), mask_config(single_mask(5, 6), thresholds=thresholds))
    assert plain.mult == 2 | 2 << 3 and masked.mult == 1 | 1 << 3
    assert masked.roi == 1 << model.position_index(2, 2)


def test_masked_energy_sums():
    coefficients = [model.Coefficient(0, 0)] * 8
    coefficients[2] = model.Coefficient(-1024, 2047)
    elements = blank()
    elements[3] = [1023] * model.ETAS
    cfg = dict(coefficients=tuple(coefficients), eta_mask=0xFF)
    plain = model.process_crossing(towers_of(elements), config(**cfg))
    masked = model.process_crossing(towers_of(elements), mask_config([0, 0, 0, 0x81] + [0] * 7, **cfg))
    assert (plain.et, plain.ex, plain.ey) == (8184, -8184, (8184 * 2047) >> 10)
    assert (masked.et, masked.ex, masked.ey) == (6138, -6138, (6138 * 2047) >> 10)


def test_masked_saturated_tower_sets_no_flag():
    elements = blank()
    elements[10][0] = 1023
    towers = towers_of(elements)
    assert model.process_crossing(towers, config()).flags == 0b0100
    assert model.process_crossing(towers, mask_config(single_mask(0, 10))).flags == 0
    elements[4][3] = 1023
    assert model.process_crossing(towers_of(elements), mask_config(single_mask(0, 10))).flags == 0b0100


def test_clip_flag_follows_masked_map():
    cos_full = tuple(model.Coefficient(2047, 0) for _ in range(8))
    elements = [[0] * model.ETAS for _ in range(model.LANES)]
    for phi in range(1, 9):
        elements[phi] = [508] * model.ETAS
    towers = towers_of(elements)
    assert model.process_crossing(towers, config(coefficients=cos_full)).flags == 0b1000
    masks = [0] + [0xFE] * 8 + [0, 0]
    result = model.process_crossing(towers, mask_config(masks, coefficients=cos_full))
    assert result.flags == 0 and result.et == 8 * 508


def test_full_lane_mask_matches_disabled_lane():
    rng = random.Random(21)
    thresholds = tuple(model.Threshold(rng.randrange(20, 900), bool(rng.randrange(2))) for _ in range(8))
    coefficients = tuple(model.Coefficient(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(8))
    for trial in range(40):
        phi = trial % model.LANES
        elements = [[rng.choice([0, 3, 40, 200, 508, 1023]) for _ in range(model.ETAS)] for _ in range(model.LANES)]
        towers = towers_of(elements)
        masks = [0] * model.LANES
        masks[phi] = 0xFF
        disabled = 0x7FF & ~(1 << phi)
        faults = dict(masked=1 << phi, failed=1 << phi) if trial % 3 == 0 else {}
        full = model.process_crossing(towers, mask_config(masks, thresholds=thresholds, coefficients=coefficients),
                                      **faults)
        off = model.process_crossing(towers, config(thresholds=thresholds, coefficients=coefficients),
                                     enabled=disabled, **faults)
        assert (full.mult, full.roi, full.et, full.ex, full.ey, full.flags >> 2) == \
            (off.mult, off.roi, off.et, off.ex, off.ey, off.flags >> 2), trial
        assert off.flags & 0b11 == 0
        assert full.flags & 0b11 == (0b11 if faults else 0)


def test_element_masks_leave_lane_flags():
    elements = [[9] * model.ETAS for _ in range(model.LANES)]
    masks = [0xFF] * model.LANES
    result = model.process_crossing(towers_of(elements), mask_config(masks), masked=0b110, failed=0b100)
    assert result.flags == 0b0011
    assert (result.et, result.mult, result.roi) == (0, 0, 0)


@pytest.mark.parametrize("crossing", [3449, 3450, 3500, 3562])
def test_first_masked_crossing_rule(crossing):
    for read_count in (2 * crossing, 2 * crossing + 1):
        timeline = model.MaskTimeline()
        timeline.write(read_count, 5, 0x10)
        assert model.first_masked_crossing(read_count) == crossing
        assert timeline.masks(crossing - 1)[5] == 0
        assert timeline.masks(crossing)[5] == 0x10
        assert timeline.masks(crossing + 1)[5] == 0x10
    assert model.first_masked_crossing(2 * crossing + 2) == crossing + 1


@pytest.mark.parametrize("start, first_a, first_b", [(6900, 3450, 3450), (6901, 3450, 3451),
                                                     (7000, 3500, 3500), (7125, 3562, 3563), (7126, 3563, 3563)])
def test_mask_writes_in_both_cycles_of_a_payload(start, first_a, first_b):
    registers = model.Registers()
    timeline = model.MaskTimeline()
    payload = (model.config_command(1, 0x28 + 2, data=0x0F) << 64) | model.config_command(1, 0x28 + 7, data=0x80)
    assert model.apply_payload(registers, payload, start, timeline) == []
    assert registers.read(0x2A) == 0x0F and registers.read(0x2F) == 0x80
    assert timeline.masks(first_a - 1)[2] == 0 and timeline.masks(first_a)[2] == 0x0F
    assert timeline.masks(first_b - 1)[7] == 0 and timeline.masks(first_b)[7] == 0x80


def test_payload_rewriting_one_mask_in_both_cycles():
    registers = model.Registers()
    timeline = model.MaskTimeline()
    payload = (model.config_command(1, 0x2B, data=0x01) << 64) | model.config_command(1, 0x2B, data=0x02)
    model.apply_payload(registers, payload, 6901, timeline)
    assert [timeline.masks(n)[3] for n in (3449, 3450, 3451)] == [0, 0x01, 0x02]
    model.apply_payload(registers, payload, 6902 + 60, timeline)
    assert [timeline.masks(n)[3] for n in (3480, 3481, 3482)] == [0x02, 0x02, 0x02]


def test_payload_outside_the_gate_is_refused():
    payload = model.config_command(1, 0x28, data=1) << 64
    for start in (6899, 7127, 0, 3000):
        with pytest.raises(ValueError):
            model.apply_payload(model.Registers(), payload, start)


def test_gate_writes_first_mask_a_gap_crossing():
    for start in range(model.GATE_FIRST, model.GATE_LAST):
        for offset in (0, 1):
            assert 3450 <= model.first_masked_crossing(start + offset) <= 3563


def test_mask_read_back_order_in_one_payload():
    registers = model.Registers()
    payload = (model.config_command(1, 0x30, data=0x3C) << 64) | model.config_command(2, 0x30, tag=0x77)
    assert model.apply_payload(registers, payload, 6950) == [model.readback_record(0x30, 0x77, 0x3C)]
    payload = (model.config_command(2, 0x30, tag=0x78) << 64) | model.config_command(1, 0x30, data=0xC3)
    assert model.apply_payload(registers, payload, 6980) == [model.readback_record(0x30, 0x78, 0x3C)]
    assert registers.read(0x30) == 0xC3


def test_masks_across_orbits():
    timeline = model.MaskTimeline((0xFF,) + (0,) * 10)
    timeline.write(7000, 0, 0x00)
    timeline.write(model.READ_PHASES + 6950, 0, 0x55)
    assert timeline.masks(3499)[0] == 0xFF
    assert timeline.masks(3500)[0] == 0
    assert timeline.masks(model.ORBIT + 10)[0] == 0
    assert timeline.masks(model.ORBIT + 3475)[0] == 0x55


# Gray pointers

@pytest.mark.parametrize("depth", [7, 8, 6, 5])
def test_gray_changes_one_bit_per_step(depth):
    modulus = 2 * depth
    codes = [model.gray_pointer(pointer, depth) for pointer in range(modulus)]
    assert len(set(codes)) == modulus
    for pointer in range(modulus):
        step = codes[pointer] ^ codes[(pointer + 1) % modulus]
        assert bin(step).count("1") == 1, (pointer, codes)
        assert model.pointer_from_gray(codes[pointer], depth) == pointer


def test_gray_offsets():
    assert model.gray_offset(7) == 1 and model.gray_offset(8) == 0
    assert model.gray_pointer(0, 7) == 0b0001
    assert model.gray_pointer(13, 7) == 0b1001
    assert model.gray_pointer(15, 8) == 0b1000
    assert model.gray_pointer(14, 7) == model.gray_pointer(0, 7)


# Skew window

def test_window_width_against_section_five():
    widths = {depth: model.skew_window(depth).width for depth in (6, 7, 8)}
    assert widths[7] == pytest.approx(35.0, abs=0.5)
    assert widths[6] == pytest.approx(23.0, abs=0.5)
    assert widths[6] < 25.0 < widths[7]
    assert widths[8] == pytest.approx(widths[7] + model.PERIOD_NS)
    window = model.skew_window(7)
    assert window.latest == pytest.approx(-6 * model.PERIOD_NS - 1.0)
    assert window.earliest == pytest.approx(-9 * model.PERIOD_NS + 1.0)


@pytest.mark.parametrize("depth", [6, 7, 8])
def test_window_matches_pointer_view(depth):
    period, flight, hold = 12475, 1000, 1000
    window = model.skew_window(depth, period, flight, hold)
    for launch in range(window.earliest - 3 * period, window.latest + 3 * period, 25):
        inside = window.contains(launch)
        for lost in (0, 1):
            avail, intact = model.read_view(launch, depth, period, flight, hold, lost)
            if inside:
                assert intact and model.frame_present(avail, depth), (launch, lost, avail)
        if not inside:
            assert not model.frame_usable(launch, depth, period, flight, hold, 1), launch
    assert model.frame_usable(window.latest, depth, period, flight, hold)
    assert not model.frame_usable(window.latest + 1, depth, period, flight, hold)
    assert model.frame_usable(window.earliest + 1, depth, period, flight, hold)
    assert not model.frame_usable(window.earliest, depth, period, flight, hold)


# Vector file

def read_vectors():
    lines = VECTOR_FILE.read_text().splitlines()
    assert lines[0].startswith("//") and "make_vectors.py" in "".join(lines[:3])
    return [int(line, 16) for line in lines if not line.startswith("//")]


def test_vector_file_is_reproducible():
    lines = VECTOR_FILE.read_text().splitlines()
    seed = int(lines[1].split("--seed")[1])
    cases = make_vectors.build_cases(random.Random(seed))
    data, _ = make_vectors.vector_lines(cases)
    assert [line for line in lines if not line.startswith("//")] == data


def test_vector_file_contract():
    words = read_vectors()
    assert len(words) == 29 + 24 * 64
    assert words[0] == 64
    assert all(word < 1 << 64 for word in words)
    cfg = model.Config(eta_mask=words[1],
                    thresholds=tuple(model.Threshold.from_register(word) for word in words[2:10]),
                    coefficients=tuple(model.Coefficient.from_register(word) for word in words[10:18]),
                    element_masks=tuple(words[18:29]))
    assert any(cfg.element_masks) and all(mask <= 0xFF for mask in cfg.element_masks)
    seen_flags = set()
    for case in range(64):
        base = 29 + 24 * case
        towers = [words[base + t // 4] >> (16 * (t % 4)) & 0xFFFF for t in range(88)]
        result = model.process_crossing(towers, cfg)
        assert result.flags & 0b11 == 0
        assert (words[base + 22], words[base + 23]) == result.vector_words(), case
        seen_flags.add(result.flags)
    assert {0, 0b0100, 0b1100} <= seen_flags


def test_vector_mask_cases_differ_from_unmasked():
    cases = dict(make_vectors.build_cases(random.Random(1)))
    unmasked = model.Config(make_vectors.CONFIG.eta_mask, make_vectors.CONFIG.thresholds,
                            make_vectors.CONFIG.coefficients)
    for name in ("masked_maximum_neighbour", "masked_saturated_only", "masked_saturated_beside_live",
                 "masked_elements_loaded"):
        assert model.process_crossing(cases[name], make_vectors.CONFIG) != model.process_crossing(cases[name], unmasked)
    assert model.process_crossing(cases["masked_saturated_only"], make_vectors.CONFIG).flags == 0
    assert model.process_crossing(cases["masked_saturated_only"], unmasked).flags & 0b0100


def test_vector_cases_cover_the_contract():
    names = [name for name, _ in make_vectors.build_cases(random.Random(1))]
    for required in ("all_zero", "flat_pair_eta", "saturated_single", "ex_clip_positive",
                     "ex_clip_negative", "ey_clip_positive", "ey_clip_negative", "masked_maximum_neighbour",
                     "masked_saturated_only", "masked_elements_loaded"):
        assert required in names
    for index in range(8):
        assert sum(name.startswith(f"threshold_{index}_") for name in names) == 2
    assert sum(name.startswith("random_") for name in names) >= 16
