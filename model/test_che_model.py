import cmath
import os
import random

import pytest

from che_model import (Config, average, coef_gen, count_reciprocal, energy_reciprocal, equalize,
                       estimate_sample, make_descriptor, parse_descriptor, process_minislot, recip,
                       round_shift, sat, slice, slice_axis, unpack_beats, unpack_pair)


# NUMBER FORMATS
@pytest.mark.parametrize("value, shift, expected", [
    (3, 1, 2), (-3, 1, -1), (-1, 1, 0), (5, 2, 1), (6, 2, 2), (-6, 2, -1), (-7, 2, -2),
    (3, 0, 3), (3, -2, 12), (-5, -1, -10)])
def test_round_shift(value, shift, expected):
    assert round_shift(value, shift) == expected


def test_sat():
    assert sat(2048, 12) == 2047
    assert sat(-2049, 12) == -2048
    assert sat(-2048, 12) == -2048
    assert sat(5, 12) == 5
    assert sat(1 << 40, 20) == 524287


def test_sat_rejects_zero_width():
    with pytest.raises(ValueError):
        sat(1, 0)


# EQUALIZER
@pytest.mark.parametrize("c, y, expected", [
    ((4096, 0), (16384, -8192), (1024, -512)),
    ((0, 4096), (16384, -8192), (512, 1024)),
    ((2, 0), (16384, 0), (1, 0)),
    ((1, 0), (-32768, 0), (0, 0)),
    ((32767, 0), (32767, 0), (2047, 0)),
    ((-32768, 0), (-32768, 0), (2047, 0)),
    ((32767, 0), (-32768, 0), (-2048, 0)),
    ((-32768, -32768), (-32768, 32767), (2047, 1))])
def test_equalize(c, y, expected):
    assert equalize(c, y) == expected


# SLICER
@pytest.mark.parametrize("v, m, expected", [
    (-2048, 1, (0, 15, -1)), (-65, 1, (0, 1, -1)), (-64, 1, (0, 0, -1)), (-1, 1, (0, 0, -1)),
    (0, 1, (1, 0, 1)), (63, 1, (1, 0, 1)), (64, 1, (1, 1, 1)), (2047, 1, (1, 15, 1)),
    (-2048, 2, (0, 15, -3)), (-1057, 2, (0, 1, -3)), (-1056, 2, (0, 0, -3)), (-1025, 2, (0, 0, -3)), (-1024, 2, (1, 0, -1)), (-1, 2, (1, 0, -1)),
    (0, 2, (2, 0, 1)), (479, 2, (2, 14, 1)), (480, 2, (2, 15, 1)), (511, 2, (2, 15, 1)),
    (512, 2, (2, 15, 1)), (543, 2, (2, 15, 1)), (544, 2, (2, 14, 1)), (1023, 2, (2, 0, 1)),
    (1024, 2, (3, 0, 3)), (2047, 2, (3, 15, 3)),
    (-2048, 6, (0, 15, -63)), (-1985, 6, (0, 0, -63)), (-1984, 6, (1, 0, -61)),
    (0, 6, (32, 0, 1)), (29, 6, (32, 14, 1)), (30, 6, (32, 15, 1)), (31, 6, (32, 15, 1)),
    (32, 6, (32, 15, 1)), (34, 6, (32, 14, 1)), (63, 6, (32, 0, 1)),
    (1984, 6, (63, 0, 63)), (2047, 6, (63, 15, 63)),
    (-1, 4, (7, 0, -1)), (-64, 4, (7, 7, -1)), (-128, 4, (7, 15, -1)), (-2048, 4, (0, 15, -15))])
def test_slice_axis(v, m, expected):
    assert slice_axis(v, m) == expected


def test_slice_label_and_reliability():
    assert slice((-2048, 2047), 2) == (12, 15, (-3, 3))
    assert slice((0, -1), 6) == (31 * 64 + 32, 0, (1, -1))
    assert slice((2047, -2048), 1) == (1, 15, (1, -1))
    assert slice((512, 479), 2) == (2 * 4 + 2, 14, (1, 1))


# RE-ESTIMATOR
@pytest.mark.parametrize("e, expected", [
    (2, (11, 8192)), (10, (9, 6553)), (18, (8, 7281)), (4096, (0, 8192)), (7938, (0, 4227))])
def test_energy_reciprocal(e, expected):
    assert energy_reciprocal(e) == expected


def test_estimate_sample():
    assert estimate_sample((8192, -8192), (1, -1), 2) == (65536, 0)
    assert estimate_sample((16384, 16384), (1, 1), 1) == (65536, 0)
    assert estimate_sample((32256, 32256), (63, 63), 6) == (65535, 0)
    assert estimate_sample((32767, 32767), (1, 1), 6) == (524287, 0)
    assert estimate_sample((-32768, 0), (1, 1), 6) == (-524288, 524287)


def test_count_reciprocal_table():
    table = [65536, 32768, 21845, 16384, 13107, 10923, 9362, 8192, 7282, 6554, 5958, 5461, 5041,
             4681, 4369, 4096]
    assert [count_reciprocal(n) for n in range(1, 17)] == table


def test_average():
    assert average((65536, -65536), 1) == (4096, -4096)
    assert average((3 * 65536, 0), 3) == (4096, 0)
    assert average((524287, -524288), 1) == (32767, -32768)
    with pytest.raises(ValueError):
        average((0, 0), 0)


# RECIPROCAL
@pytest.mark.parametrize("z, expected", [
    ((4096, 0), (4096, 0)), ((0, 0), (32767, 0)), ((0, 4096), (0, -4096)),
    ((2048, 2048), (4096, -4096)), ((1, 0), (32767, 0)), ((0, 1), (0, -32768)),
    ((-1, 0), (-32768, 0)), ((-32768, -32768), (-256, 256)), ((3000, 0), (5593, 0)),
    ((4864, 0), (3449, 0)), ((5632, 0), (2978, 0)), ((32767, 0), (512, 0))])
def test_recip(z, expected):
    assert recip(z) == expected


# COEFFICIENT GENERATOR
def test_coef_gen_single_subcarrier():
    assert coef_gen([(4096, 0)], [(4096, 0)], Config(), 0) == [(4096, 0)]


def test_coef_gen_edges_and_pilot_kept():
    c1 = [(4096, 0)] * 3
    averages = [(4096, 0), (8192, 0), None]
    assert coef_gen(c1, averages, Config(), 5) == [(3449, 0), (2978, 0), (4096, 0)]


def test_coef_gen_disabled_channel_and_blend_limit():
    c1 = [(4096, 0), (1000, -2000)]
    averages = [(8192, 0), (8192, 0)]
    assert coef_gen(c1, averages, Config(chan_en=0xDF), 5) == c1
    full = coef_gen(c1, averages, Config(blend=256), 5)
    assert coef_gen(c1, averages, Config(blend=300), 5) == full
    assert coef_gen(c1, averages, Config(blend=511), 5) == full
    assert full == [recip((8192, 0))] * 2


# DESCRIPTOR
def test_parse_descriptor():
    assert parse_descriptor(0x00000000) == (0, 1, 1, 1)
    assert parse_descriptor(0xFFFFFFFF) == (7, 6, 16, 16)
    assert parse_descriptor(0x0000F3A5) == (5, 2, 4, 16)
    assert parse_descriptor(0xABCD00F8) == (0, 6, 1, 1)
    assert parse_descriptor(make_descriptor(3, 4, 16, 5, reserved=0xFFFFFFFF)) == (3, 4, 16, 5)


# MINISLOT
def test_minislot_one_sample():
    result = process_minislot(make_descriptor(1, 2, 1, 1), [(8192, -8192)], [(4096, 0)], Config())
    assert result.dec_beats == [0xF006E00200]
    assert result.rc_beats == [0x00001000]
    assert (result.excluded, result.pilot_kept) == (0, 0)


def test_minislot_zero_coefficient_keeps_pilot():
    desc = make_descriptor(0, 3, 2, 3)
    samples = [(1000, 2000)] * 3 + [(4096, -4096)] * 3
    result = process_minislot(desc, samples, [(0, 0), (4096, 0)], Config())
    assert result.excluded == 3
    assert result.pilot_kept == 1
    assert result.c2[0] == (512, 0)


def test_minislot_clean_channel_refines_toward_inverse():
    rng = random.Random(7)
    m = 4
    subcarriers, symbols = 6, 16
    channel = [0.4 * cmath.exp(1j * (0.3 + 0.2 * k)) for k in range(subcarriers)]
    samples = []
    for k in range(subcarriers):
        for _ in range(symbols):
            d = complex(2 * rng.randrange(-8, 8) + 1, 2 * rng.randrange(-8, 8) + 1) / 16
            y = channel[k] * d * 32768
            samples.append((round(y.real), round(y.imag)))
    pilot = [1 / (h * 1.05) for h in channel]
    c1 = [(round(c.real * 4096), round(c.imag * 4096)) for c in pilot]
    config = Config(blend=256, taps=0x00000100)
    result = process_minislot(make_descriptor(0, m, subcarriers, symbols), samples, c1, config)
    for c, h in zip(result.c2, channel):
        assert abs(complex(*c) / 4096 - 1 / h) < 0.003 * abs(1 / h)


def test_minislot_rejects_bad_input():
    desc = make_descriptor(0, 2, 2, 2)
    with pytest.raises(ValueError):
        process_minislot(desc, [(0, 0)] * 3, [(4096, 0)] * 2, Config())
    with pytest.raises(ValueError):
        process_minislot(desc, [(0, 0)] * 4, [(4096, 0)], Config())
    with pytest.raises(ValueError):
        process_minislot(desc, [(32768, 0)] * 4, [(4096, 0)] * 2, Config())


# COMMITTED VECTORS
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
CASE_NAMES = ("workload", "orders", "mixed", "rates", "threshold", "config", "reset", "corners", "short")


def read_hex(folder, name, digits):
    with open(os.path.join(folder, name)) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == "// generated by model/gen_cases.py, do not edit"
    for line in lines[1:]:
        assert len(line) == digits and int(line, 16) >= 0, f"{name}: bad line {line!r}"
    return [int(line, 16) for line in lines[1:]]


@pytest.mark.parametrize("case", CASE_NAMES)
def test_case_vectors_match_model(case):
    folder = os.path.join(CASES, case)
    ms = read_hex(folder, "ms.hex", 40)
    fc = read_hex(folder, "fc.hex", 32)
    table = read_hex(folder, "minislots.hex", 8)
    registers = read_hex(folder, "cfg.hex", 8)
    assert read_hex(folder, "info.hex", 8) == [len(table)]
    assert len(table) <= 64 and len(ms) <= 4096 and len(registers) == 8

    for index in range(2):
        config = Config(*registers[4 * index:4 * index + 4])
        dec = read_hex(folder, f"dec{index}.hex", 40)
        rc = read_hex(folder, f"rc{index}.hex", 32)
        counts = read_hex(folder, f"cnt{index}.hex", 8)
        assert len(dec) == len(ms) and len(rc) == len(fc) and len(counts) == len(table)
        ms_next = 0
        fc_next = 0
        for k, entry in enumerate(table):
            desc = ms[ms_next] >> 128
            channel, order, subcarriers, symbols = parse_descriptor(desc)
            beats = (subcarriers * symbols + 3) // 4
            groups = (subcarriers + 3) // 4
            assert entry == (beats | (groups << 8) | ((symbols - 1) << 16)
                             | ((subcarriers - 1) << 20) | (order << 24) | (channel << 28))
            data = [beat & ((1 << 128) - 1) for beat in ms[ms_next:ms_next + beats]]
            samples = [unpack_pair(w) for w in unpack_beats(data, 32, subcarriers * symbols)]
            c1 = [unpack_pair(w) for w in unpack_beats(fc[fc_next:fc_next + groups], 32, subcarriers)]
            result = process_minislot(desc, samples, c1, config)
            assert result.dec_beats == dec[ms_next:ms_next + beats], f"minislot {k}"
            assert result.rc_beats == rc[fc_next:fc_next + groups], f"minislot {k}"
            assert counts[k] == result.excluded | (result.pilot_kept << 16), f"minislot {k}"
            ms_next += beats
            fc_next += groups
        assert (ms_next, fc_next) == (len(ms), len(fc))
