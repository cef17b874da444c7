"""Known answers for each rule, worked by hand."""

import numpy as np
import pytest

from model import chain, frame
from model.tables import LOG_TABLE


def knot_table(values):
    knots = np.zeros((1, chain.CHANNELS, chain.KNOTS), dtype=np.int64)
    for (channel, knot), value in values.items():
        knots[0, channel, knot] = value
    return knots


# Number formats
def test_round_half_up_and_saturate():
    assert chain.rnd(np.array([65535, 65536, 196608, -65536, -65537, -196609]), 17).tolist() == [0, 1, 2, 0, -1, -2]
    assert chain.sat(np.array([131071, 131072, -131072, -131073]), 18).tolist() == [131071, 131071, -131072, -131072]


# Delay interpolation
def test_interpolation_between_knots():
    # 10 samples at knot 0, 18 samples at knot 1, so one sample per output step
    knots = knot_table({(0, 0): 640, (0, 1): 1152})
    offset, clamp = chain.delay_offsets(knots, 1023, 16)
    assert offset[0, 0, :8].tolist() == [10, 11, 12, 13, 14, 15, 16, 17]
    assert not clamp.any()


def test_interpolation_rounds_half_up():
    knots = knot_table({(0, 0): 32, (0, 1): 32, (1, 0): 31, (1, 1): 31})
    offset, _ = chain.delay_offsets(knots, 1023, 8)
    assert offset[0, 0].tolist() == [1] * 8
    assert offset[0, 1].tolist() == [0] * 8


def test_interpolation_with_falling_delay():
    # 8 samples to 4 samples: 8*512 + m*(256 - 512) + 256, then >> 9
    knots = knot_table({(0, 0): 512, (0, 1): 256})
    offset, _ = chain.delay_offsets(knots, 1023, 8)
    assert offset[0, 0].tolist() == [8, 8, 7, 7, 6, 6, 5, 5]


def test_knot_511_held_for_last_eight_samples():
    # channel 0 runs from 0 to 5 samples over knots 510 and 511, channel 1 knot 0 is far away
    knots = knot_table({(0, 511): 320, (1, 0): 6400})
    offset, _ = chain.delay_offsets(knots, 1023, 4096)
    assert offset[0, 0, 4080:4088].tolist() == [0, 1, 1, 2, 3, 3, 4, 4]
    assert offset[0, 0, 4088:4096].tolist() == [5] * 8


def test_clamp_at_lag():
    knots = knot_table({(0, 0): 640, (0, 1): 640, (1, 0): 448, (1, 1): 448})
    offset, clamp = chain.delay_offsets(knots, 7, 8)
    assert offset[0, 0].tolist() == [7] * 8 and clamp[0, 0].all()
    assert offset[0, 1].tolist() == [7] * 8 and not clamp[0, 1].any()


def test_largest_knot_reads_4096_before_clamp():
    knots = knot_table({(0, 0): (1 << 18) - 1, (0, 1): (1 << 18) - 1})
    offset, clamp = chain.delay_offsets(knots, 1023, 8)
    assert (8 * ((1 << 18) - 1) + 256) >> 9 == 4096
    assert offset[0, 0].tolist() == [1023] * 8 and clamp[0, 0].all()


# Beam sum
def test_beam_sum_single_channel_and_bound():
    samples = np.zeros((chain.CHANNELS, 16), dtype=np.int64)
    samples[3, 5] = 2047
    offsets = np.zeros((1, chain.CHANNELS, 8), dtype=np.int64)
    offsets[0, 3, :] = 2
    weights = np.zeros((1, chain.ZONES, chain.CHANNELS), dtype=np.int64)
    weights[0, 0, 3] = 65535
    beam = chain.beam_sum(samples, offsets, weights)
    # (65535 * 2047 + 65536) >> 17 = 1023
    assert beam[0].tolist() == [0, 0, 0, 1023, 0, 0, 0, 0]

    full = chain.beam_sum(np.full((chain.CHANNELS, 8), -2048), np.zeros((1, chain.CHANNELS, 8), dtype=np.int64),
                          np.full((1, chain.ZONES, chain.CHANNELS), 65535))
    assert full[0].tolist() == [-32767] * 8


def test_beam_sum_uses_zone_of_output_sample():
    samples = np.ones((chain.CHANNELS, 300), dtype=np.int64) * 1000
    offsets = np.zeros((1, chain.CHANNELS, 256), dtype=np.int64)
    weights = np.zeros((1, chain.ZONES, chain.CHANNELS), dtype=np.int64)
    weights[0, 0, 0] = 1 << 15
    weights[0, 1, 1] = 1 << 14
    beam = chain.beam_sum(samples, offsets, weights)
    # 1000 * 2^15 / 2^17 = 250, then 125 from sample 128 on
    assert beam[0, :128].tolist() == [250] * 128 and beam[0, 128:].tolist() == [125] * 128


# Bandpass filter
def test_bandpass_pairs_taps():
    beam = np.zeros(40, dtype=np.int64)
    beam[0] = 1000
    coefficients = np.zeros(12, dtype=np.int64)
    coefficients[0] = 1 << 16
    coefficients[11] = 1 << 15
    out = chain.bandpass(beam, coefficients)
    expected = np.zeros(40, dtype=np.int64)
    expected[[0, 23]] = 500
    expected[[11, 12]] = 250
    assert out.tolist() == expected.tolist()


def test_bandpass_saturates():
    beam = np.full(30, 32767, dtype=np.int64)
    coefficients = np.full(12, 131071, dtype=np.int64)
    assert chain.bandpass(beam, coefficients)[23:].tolist() == [131071] * 7


# Quadrature demodulation
def test_demodulation_rounding_and_saturation():
    cosine = np.full(512, 131071, dtype=np.int64)
    sine = np.full(512, -131072, dtype=np.int64)
    mi, mq = chain.demodulate(np.array([100, -131072, 131071]), cosine, sine)
    # 100 * 131071 = 13107100, (13107100 + 65536) >> 17 = 100
    assert mi.tolist() == [100, -131071, 131070]
    assert mq.tolist() == [-100, 131071, -131071]


def test_demodulation_index_wraps_at_512():
    cosine = np.zeros(512, dtype=np.int64)
    cosine[0] = 1 << 16
    cosine[1] = 1 << 15
    mi, _ = chain.demodulate(np.full(1026, 1000), cosine, cosine)
    assert mi[[0, 1, 2, 256, 257, 512, 513, 1024, 1025]].tolist() == [500, 250, 0, 0, 0, 500, 250, 500, 250]


# Low-pass filter and decimation
@pytest.mark.parametrize("phase,expected", [(0, [0, 0, 0, 0]), (1, [0, 0, 0, 0]), (2, [0, 0, 0, 0]),
                                            (3, [0, 500, 0, 0])])
def test_decimation_phase(phase, expected):
    mixed = np.zeros(16, dtype=np.int64)
    mixed[5] = 1000
    coefficients = np.zeros(24, dtype=np.int64)
    coefficients[2] = 1 << 16
    # output m ends at input 4m + phase and sees mixed[5] through g[2] only when 4m + phase = 7
    assert chain.lowpass_decimate(mixed, coefficients, phase).tolist() == expected


def test_lowpass_sums_all_taps():
    mixed = np.full(32, 1000, dtype=np.int64)
    coefficients = np.full(24, 1 << 12, dtype=np.int64)
    out = chain.lowpass_decimate(mixed, coefficients, 0)
    # 24 taps of 1/32 after warm-up: 750, and output 0 sees one tap: 1000/32 = 31.25
    assert out[0] == 31 and out[6:].tolist() == [750, 750]


# Envelope
def test_cordic_on_axes():
    # worked through the twelve iterations by hand
    assert chain.envelope([1000], [0]).tolist() == [1649]
    assert chain.envelope([0], [1000]).tolist() == [1647]
    assert chain.envelope([-1000], [0]).tolist() == [1649]
    assert chain.envelope([0], [0]).tolist() == [0]


def test_cordic_largest_input_fits():
    env = chain.envelope([-131072, 131071, -131072], [-131072, 131071, 0])
    assert env.max() < 1 << 19


# Log compression
def test_log_table_entries():
    assert LOG_TABLE[[0, 64, 128, 192, 255]].tolist() == [0, 82, 150, 207, 255]


def test_log_of_powers_of_two():
    values = chain.log_compress(np.array([1 << e for e in range(20)]))
    assert values.tolist() == [256 * e for e in range(20)]


def test_log_mantissa_and_ends():
    # 3 = 1.5 * 2: e = 1, f = 128; 2^20 - 1: e = 19, f = 255
    assert chain.log_compress(np.array([0, 3, 6, (1 << 20) - 1])).tolist() == [0, 406, 662, 5119]


def test_pixel_mapping_clamp_and_round():
    offset, scale = 1000, 409
    values = np.array([900, 1000, 1010, 1000 + 2551, 5119])
    # 10 * 409 + 2048 = 6138 >> 12 = 1; 2551 * 409 + 2048 >> 12 = 255
    assert chain.pixel_map(values, offset, scale).tolist() == [0, 0, 1, 255, 255]
    # half a level needs 2048 / 409 = 5.007 steps of L
    assert chain.pixel_map(np.array([1005, 1006]), offset, scale).tolist() == [0, 1]


# Frame averaging
def test_averaging_rules():
    previous = np.array([100, 0, 0, 255])
    pixels = np.array([200, 255, 1, 0])
    assert chain.average(previous, pixels, 8, first=True).tolist() == [200, 255, 1, 0]
    assert chain.average(previous, pixels, 8, first=False).tolist() == [150, 128, 1, 128]
    assert chain.average(previous, pixels, 1, first=False).tolist() == [106, 16, 0, 239]
    assert chain.average(previous, pixels, 16, first=False).tolist() == [200, 255, 1, 0]
    assert chain.average(previous, pixels, 0, first=False).tolist() == [200, 255, 1, 0]


# Data words
def test_word_packing():
    assert chain.pack_pixels(np.array([1, 2, 3, 4, 0xFF, 0, 0, 0x80])).tolist() == [0x04030201, 0x800000FF]
    assert chain.pack_iq(np.array([-1, 131071]), np.array([1, -131072])).tolist() == [0x7FFFF, 0x80001FFFF]
    assert chain.iq_bridge_words(np.array([-1]), np.array([5])).tolist() == [0xFFFFFFFF, 5]


# Samples
def test_blanking_zeroes_one_converter_from_a_sample():
    samples = np.ones((2, chain.CHANNELS, 10), dtype=np.int64)
    blanked, mask = frame.apply_blanking(samples, [(1, 1, 4), (5, 3, 0)])
    # transmit 5 never arrived, so converter 3 is not flagged
    assert mask == 0b10 and blanked[0].min() == 1
    assert blanked[1, 8:16, :4].min() == 1 and blanked[1, 8:16, 4:].max() == 0
    assert blanked[1, :8].min() == 1 and blanked[1, 16:].min() == 1
    # a blank from sample N + D on falls in the drain, so no converter is flagged
    _, mask = frame.apply_blanking(samples, [(0, 2, 10), (1, 0, 9)])
    assert mask == 0b1


def test_blanking_after_the_last_input_sample_flags_nothing():
    samples = np.ones((1, chain.CHANNELS, 10), dtype=np.int64)
    blanked, mask = frame.apply_blanking(samples, [(0, 2, 10), (0, 1, 42)])
    assert mask == 0 and blanked.min() == 1
    blanked, mask = frame.apply_blanking(samples, [(0, 2, 9)])
    assert mask == 0b100 and blanked[0, 16:24, 9].max() == 0


# Bridge packets
def test_header_layout():
    registers = frame.Registers(lag=128, samples_per_line=4096, transmits_per_frame=64, avg_weight=0)
    words = frame.header_words(7, 2, 0b0100, 0, registers, first=True)
    assert words == [7, 2, 4, 0, 0x81000, 16 | 1 << 8, 0]
    packet = frame.frame_packet(words, np.arange(65536))
    assert packet[0] == 0xA5 << 24 | 1 << 20 | 65543 and packet.size == 1 + 7 + 65536
