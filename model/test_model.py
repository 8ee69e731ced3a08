import filecmp
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases
import rtt_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
UNIT_CHANNEL = 2


def unit_calibration():
    table = gen_cases.calibration_table()
    table[6 * UNIT_CHANNEL:6 * UNIT_CHANNEL + 6] = [16384 << 16, 0, 0, 0, 0, 0]
    return table


def impulse_step(delay, amplitude=127):
    taps = model.TAPS_BY_LENGTH[0]
    samples = [0] * (taps + model.LAGS - 1)
    samples[delay] = gen_cases.word16(amplitude, 0)
    references = [0] * (taps // 2)
    references[0] = gen_cases.word16(amplitude, 0)
    return samples, references


# noiseless impulse

def test_impulse_edge():
    delay = 10
    thr_scale = 128
    samples, references = impulse_step(delay)
    engine = model.RttEngine(unit_calibration(), thr_scale, 1)
    record = engine.step(0x00001000 | UNIT_CHANNEL, samples, references)

    height = (127 * 127) >> 3
    phases = gen_cases.interp_phases()
    expected = [0] * model.POINTS
    expected[4 * delay] = height * height << 8
    for n in range(delay - 4, delay + 4):
        for ph in range(1, 4):
            level = model.sat12((phases[ph - 1][delay - n + 3] * height + 8192) >> 14)
            expected[4 * n + ph] = level * level << 8
    assert record["s"] == 3
    assert record["m"] == expected

    nf = sum(expected[:64]) >> 6
    level = min((1 << 24) - 1, ((nf >> 8) * thr_scale) >> 4)
    upper = [value >> 8 for value in expected]
    j = 4 * delay - 1
    while upper[j] >= level:
        j -= 1
    fraction = min(15, 16 * (level - upper[j]) // (upper[j + 1] - upper[j]))
    fields = model.unpack_result(record["result"])
    assert record["peak_index"] == 4 * delay
    assert fields["edge"] == 16 * j + fraction
    assert 16 * (4 * delay - 3) <= fields["edge"] < 16 * (4 * delay)
    assert not fields["nopath"] and not fields["start"]


# normalization limits

@pytest.mark.parametrize("value, shift", [
    (0, 0), (2047, 0), (-2048, 0), (2048, 1), (-2049, 1), (384 * 32768, 13),
    (1 << 24, 14), (-(1 << 25), 14),
])
def test_normalization_shift(value, shift):
    profile = [(0, 0)] * model.LAGS
    profile[17] = (0, value)
    assert model.normalization_shift(profile) == shift
    low, high = model.normalize(profile, shift)[17]
    assert -2048 <= high <= 2047


# saturation

def test_deconvolution_saturates():
    taps = [(24576, 0)] + [(0, 0)] * 11
    profile = [(2047, -2048), (1000, -1000)] * (model.LAGS // 2)
    output = model.deconvolve(profile, taps)
    assert output[0] == (2047, -2048)
    assert output[1] == (1500, -1500)


# search rules

def test_search_rules():
    values = [v << 8 for v in [5, 9, 40, 100, 100, 60]]
    assert model.search(values, 50 << 8, 3, 16) == {
        "threshold": 50, "walk": [(2, 40)], "fraction": 2, "nopath": 0, "start": 0, "edge": 34}
    assert model.search(values, 100 << 8, 3, 16)["edge"] == 47
    assert model.search(values, 101 << 8, 3, 16)["nopath"] == 1
    assert model.search(values, 101 << 8, 3, 16)["edge"] == 48
    assert model.search(values, 5 << 8, 3, 16)["start"] == 1
    assert model.search(values, 1 << 8, 0, 16)["start"] == 1
    assert model.threshold(0xFFFFFFFF, 255) == 0xFFFFFF
    assert model.threshold(0x12345678, 24) == 0x123456 * 24 >> 4


# result packing

def test_result_round_trip():
    rnd = random.Random("packing")
    for _ in range(200):
        fields = {"tag": rnd.randrange(256), "err": 0, "acc": rnd.randrange(2),
                  "nopath": rnd.randrange(2), "start": rnd.randrange(2),
                  "shift": rnd.randrange(14), "edge": rnd.randrange(4096),
                  "peak_index": rnd.randrange(256), "peak": rnd.randrange(1 << 32),
                  "noise": rnd.randrange(1 << 32)}
        word = model.pack_result(**fields)
        unpacked = model.unpack_result(word)
        assert unpacked == dict(fields, peak=fields["peak"] >> 18, noise=fields["noise"] >> 18)
    assert model.pack_result(0xA5, acc=1, shift=9, edge=0x123, peak_index=0x45,
                             peak=0xFFFFFFFF, noise=1 << 18) == 0xA5491234_5FFFC001
    assert model.error_result(0x3C) == 0x3C80000000000000


# sum state

def test_sum_state():
    samples, references = impulse_step(12)
    engine = model.RttEngine(unit_calibration(), 0xC040, 1)
    first = engine.step(0x00001000 | UNIT_CHANNEL, samples, references)
    second = engine.step(0x01000000 | UNIT_CHANNEL, samples, references)
    assert second["a"] == [2 * m for m in first["m"]]
    assert not second["overwrite"]

    illegal = engine.step(0x0200104F, *impulse_step(12))
    assert illegal["result"] == model.error_result(2)
    third = engine.step(0x03002000 | UNIT_CHANNEL, samples, references)
    assert third["overwrite"] and third["a"] == third["m"]
    assert model.unpack_result(third["result"])["acc"] == 1
    fourth = engine.step(0x04000000 | UNIT_CHANNEL, samples, references)
    assert fourth["overwrite"]


# channel rule

def test_channel_rule():
    for channel in range(128):
        legal = 2 <= channel <= 22 or 26 <= channel <= 76
        for length in range(4):
            fields = model.decode_descriptor(0xA5003000 | length << 8 | channel)
            assert model.descriptor_legal(fields) == (legal and length != 3), (channel, length)
    assert sum(model.channel_legal(channel) for channel in range(128)) == 72


def test_every_channel_result():
    samples, references = impulse_step(12)
    engine = model.RttEngine(gen_cases.calibration_table(), 0xC040, 1)
    for channel in range(128):
        record = engine.step(0x5A000000 | channel, samples, references)
        fields = model.unpack_result(record["result"])
        assert fields["tag"] == 0x5A
        assert fields["err"] == (not model.channel_legal(channel)), channel
        if fields["err"]:
            assert record["result"] == model.error_result(0x5A)


# a reserved descriptor leaves the sum alone without flags and closes it with either flag

@pytest.mark.parametrize("channel", sorted(model.RESERVED_CHANNELS))
@pytest.mark.parametrize("flags", [0, 1, 2, 3])
@pytest.mark.parametrize("length", [0, 3])
def test_reserved_descriptor(channel, flags, length):
    samples, references = impulse_step(12)
    engine = model.RttEngine(unit_calibration(), 0xC040, 1)
    opened = engine.step(0x01001000 | UNIT_CHANNEL, samples, references)

    beats = ([], []) if length == 3 else (samples, references)
    illegal = engine.step(0x02000000 | flags << 12 | length << 8 | channel, *beats)
    assert illegal["result"] == model.error_result(0x02)
    assert engine.accumulated == opened["a"]
    assert engine.sum_open == (flags == 0)

    closing = engine.step(0x03002000 | UNIT_CHANNEL, samples, references)
    assert closing["overwrite"] == (flags != 0)
    assert closing["a"] == (opened["m"] if flags else [2 * m for m in opened["m"]])
    assert model.unpack_result(closing["result"])["acc"] == 1
    with pytest.raises(ValueError):
        engine.step(0x04000000 | length << 8 | channel, samples[:-1], references)


def test_reserved_sequence():
    case = model.load_case(CASES / "reserved")
    keep = set(range(len(case["descriptors"])))
    results, records = model.run_case(case, keep)
    assert results == case["results"]
    channels = set()
    with_beats = set()
    sum_open = False
    for number, descriptor in enumerate(case["descriptors"]):
        fields = model.decode_descriptor(descriptor)
        record = records[number]
        reserved = fields["channel"] in model.RESERVED_CHANNELS
        legal = not reserved and fields["length"] != 3
        channels.add(fields["channel"])
        if fields["length"] != 3:
            with_beats.add(fields["channel"])
        assert model.unpack_result(results[number])["err"] == (not legal)
        assert model.unpack_result(results[number])["tag"] == fields["tag"]
        if legal:
            assert record["overwrite"] == (bool(fields["first"]) or not sum_open)
            sum_open = not fields["last"]
        elif fields["first"] or fields["last"]:
            sum_open = False
    assert not sum_open
    assert channels == model.RESERVED_CHANNELS | {2, 22, 26, 76}

    # each channel has a descriptor with a legal LENGTH, on which the channel alone decides
    assert with_beats == channels


# generated cases

# files kept from version 1, which the generator no longer writes
VERSION_1 = {"README.rst"} | {f"{name}.{kind}.hex" for name in gen_cases.FILE_STEMS
                              for kind in ("cfg", "desc", "ref", "res", "smp")}


def test_cases_match_model():
    for prefix in sorted(CASES.glob("*.desc.hex")):
        if prefix.name in VERSION_1:
            continue
        case = model.load_case(CASES / prefix.name[:-len(".desc.hex")])
        results, _ = model.run_case(case)
        assert results == case["results"], prefix.name


def test_cases_regenerate(tmp_path):
    gen_cases.generate(tmp_path)
    generated = sorted(path.name for path in tmp_path.iterdir())
    committed = sorted(path.name for path in CASES.iterdir() if path.name not in VERSION_1)
    assert generated == committed
    assert VERSION_1 <= {path.name for path in CASES.iterdir()}
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, CASES, generated, shallow=False)
    assert mismatch == [] and errors == []
