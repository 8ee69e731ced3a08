#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

TAPS_BY_LENGTH = {0: 128, 1: 256, 2: 384}
LAGS = 64
POINTS = 256
CALIBRATION_WORDS = 512
INTERP_BASE = 480
# channels 0 to 78 keep their calibration words, but descriptors on the seven reserved ones are illegal
MAX_CHANNEL = 78
RESERVED_CHANNELS = frozenset({0, 1, 23, 24, 25, 77, 78})
SUM_MAX = (1 << 32) - 1
THRESHOLD_MAX = (1 << 24) - 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat12(value):
    return max(-2048, min(2047, value))


# descriptors and beats

def decode_descriptor(word):
    return {
        "channel": word & 0x7F,
        "length": (word >> 8) & 0x3,
        "first": (word >> 12) & 1,
        "last": (word >> 13) & 1,
        "tag": (word >> 24) & 0xFF,
    }


def channel_legal(channel):
    return channel <= MAX_CHANNEL and channel not in RESERVED_CHANNELS


def descriptor_legal(fields):
    return channel_legal(fields["channel"]) and fields["length"] != 3


def beats_of(fields):
    if fields["length"] == 3:
        return 0, 0
    taps = TAPS_BY_LENGTH[fields["length"]]
    return taps + LAGS - 1, taps // 2


def unpack_sample(beat):
    return to_signed(beat >> 8, 8), to_signed(beat, 8)


def unpack_reference(beats):
    coefficients = []
    for beat in beats:
        coefficients.append(unpack_sample(beat & 0xFFFF))
        coefficients.append(unpack_sample(beat >> 16))
    return coefficients


# calibration table

def channel_taps(calibration, channel):
    taps = []
    for k in range(12):
        word = calibration[6 * channel + k // 2]
        half = (word >> (32 * (k % 2))) & 0xFFFFFFFF
        taps.append((to_signed(half >> 16, 16), to_signed(half, 16)))
    return taps


def interp_coefficients(calibration):
    phases = [None]
    for ph in range(1, 4):
        row = []
        for k in range(8):
            j = 8 * (ph - 1) + k
            word = calibration[INTERP_BASE + j // 4]
            row.append(to_signed(word >> (16 * (j % 4)), 16))
        phases.append(row)
    return phases


# correlation

def correlate(samples, reference):
    taps = len(reference)
    profile = []
    for lag in range(LAGS):
        sum_i = 0
        sum_q = 0
        for t in range(taps):
            x_i, x_q = samples[t + lag]
            r_i, r_q = reference[t]
            sum_i += x_i * r_i + x_q * r_q
            sum_q += x_q * r_i - x_i * r_q
        assert -(1 << 25) <= sum_i < (1 << 25) and -(1 << 25) <= sum_q < (1 << 25)
        profile.append((sum_i, sum_q))
    return profile


# normalization

def magnitude_bits(value):
    return value if value >= 0 else -value - 1


def normalization_shift(profile):
    combined = 0
    for sum_i, sum_q in profile:
        combined |= magnitude_bits(sum_i) | magnitude_bits(sum_q)
    return max(0, combined.bit_length() - 11)


def normalize(profile, shift):
    return [(sum_i >> shift, sum_q >> shift) for sum_i, sum_q in profile]


# deconvolution

def deconvolve(normalized, taps):
    output = [None] * LAGS
    for lag in range(LAGS - 1, -1, -1):
        acc_i = 0
        acc_q = 0
        for k in range(min(11, lag) + 1):
            h_i, h_q = taps[k]
            p_i, p_q = normalized[lag - k]
            acc_i += h_i * p_i - h_q * p_q
            acc_q += h_i * p_q + h_q * p_i
        output[lag] = (sat12((acc_i + (1 << 13)) >> 14), sat12((acc_q + (1 << 13)) >> 14))
    return output


# interpolation

def interpolate(deconvolved, coefficients):
    def at(index):
        if 0 <= index < LAGS:
            return deconvolved[index]
        return (0, 0)

    points = [None] * POINTS
    for n in range(LAGS):
        points[4 * n] = deconvolved[n]
        for ph in range(1, 4):
            acc_i = 0
            acc_q = 0
            for k in range(8):
                y_i, y_q = at(n + k - 3)
                acc_i += coefficients[ph][k] * y_i
                acc_q += coefficients[ph][k] * y_q
            points[4 * n + ph] = (sat12((acc_i + (1 << 13)) >> 14), sat12((acc_q + (1 << 13)) >> 14))
    return points


# power, noise floor and peak

def power(points):
    return [(z_i * z_i + z_q * z_q) << 8 for z_i, z_q in points]


def noise_floor(values, nf_start):
    first = min(nf_start, POINTS - 64)
    return sum(values[first:first + 64]) >> 6


def find_peak(values):
    best = 0
    index = 0
    for i, value in enumerate(values):
        if value > best:
            best = value
            index = i
    return best, index


# non-coherent sum

def accumulate(previous, powers, overwrite):
    if overwrite:
        return list(powers)
    return [min(SUM_MAX, a + m) for a, m in zip(previous, powers)]


# leading-edge search

def threshold(nf, thr_scale):
    return min(THRESHOLD_MAX, (((nf >> 8) & 0xFFFFFF) * thr_scale) >> 4)


def search(values, nf, peak_index, thr_scale):
    upper = [value >> 8 for value in values]
    level = threshold(nf, thr_scale)
    found = {"threshold": level, "walk": [], "fraction": None,
             "nopath": 0, "start": 0, "edge": 0}

    if upper[peak_index] < level:
        found["nopath"] = 1
        found["edge"] = 16 * peak_index
        return found

    for j in range(peak_index - 1, -1, -1):
        found["walk"].append((j, upper[j]))
        if upper[j] < level:
            below = upper[j]
            above = upper[j + 1]
            fraction = min(15, (16 * (level - below)) // (above - below))
            found["fraction"] = fraction
            found["edge"] = 16 * j + fraction
            return found

    found["start"] = 1
    return found


# results

def pack_result(tag, err=0, acc=0, nopath=0, start=0, shift=0, edge=0,
                peak_index=0, peak=0, noise=0):
    return ((tag & 0xFF) << 56 | (err & 1) << 55 | (acc & 1) << 54 | (nopath & 1) << 53
            | (start & 1) << 52 | (shift & 0xF) << 48 | (edge & 0xFFF) << 36
            | (peak_index & 0xFF) << 28 | ((peak >> 18) & 0x3FFF) << 14
            | ((noise >> 18) & 0x3FFF))


def unpack_result(word):
    return {
        "tag": (word >> 56) & 0xFF,
        "err": (word >> 55) & 1,
        "acc": (word >> 54) & 1,
        "nopath": (word >> 53) & 1,
        "start": (word >> 52) & 1,
        "shift": (word >> 48) & 0xF,
        "edge": (word >> 36) & 0xFFF,
        "peak_index": (word >> 28) & 0xFF,
        "peak": (word >> 14) & 0x3FFF,
        "noise": word & 0x3FFF,
    }


def error_result(tag):
    return pack_result(tag, err=1)


# engine

class RttEngine:
    def __init__(self, calibration, search_word=0x0000C030, ctrl_word=1):
        if len(calibration) != CALIBRATION_WORDS:
            raise ValueError("calibration table must hold 512 words")
        self.calibration = list(calibration)
        self.ctrl = ctrl_word
        self.thr_scale = search_word & 0xFF
        self.nf_start = (search_word >> 8) & 0xFF
        self.accumulated = [0] * POINTS
        self.sum_open = False

    def reset(self):
        self.sum_open = False

    def step(self, descriptor, sample_beats, reference_beats):
        fields = decode_descriptor(descriptor)
        sample_count, reference_count = beats_of(fields)
        if len(sample_beats) != sample_count or len(reference_beats) != reference_count:
            raise ValueError("beat count does not match the descriptor")
        record = {"descriptor": descriptor, "fields": fields, "legal": descriptor_legal(fields)}

        if not record["legal"]:
            if fields["first"] or fields["last"]:
                self.sum_open = False
            record["result"] = error_result(fields["tag"])
            return record

        samples = [unpack_sample(beat) for beat in sample_beats]
        reference = unpack_reference(reference_beats)
        profile = correlate(samples, reference)
        shift = normalization_shift(profile)
        normalized = normalize(profile, shift)
        deconvolved = deconvolve(normalized, channel_taps(self.calibration, fields["channel"]))
        points = interpolate(deconvolved, interp_coefficients(self.calibration))
        powers = power(points)
        nf = noise_floor(powers, self.nf_start)
        peak, peak_index = find_peak(powers)

        overwrite = bool(fields["first"]) or not self.sum_open
        self.accumulated = accumulate(self.accumulated, powers, overwrite)
        self.sum_open = not fields["last"]
        acc_nf = noise_floor(self.accumulated, self.nf_start)
        acc_peak, acc_peak_index = find_peak(self.accumulated)

        record.update(c=profile, s=shift, p=normalized, y=deconvolved, z=points, m=powers,
                      nf=nf, peak=peak, peak_index=peak_index, overwrite=overwrite,
                      a=list(self.accumulated), acc_nf=acc_nf, acc_peak=acc_peak,
                      acc_peak_index=acc_peak_index)

        if fields["last"]:
            values, floor, top, top_index = self.accumulated, acc_nf, acc_peak, acc_peak_index
        else:
            values, floor, top, top_index = powers, nf, peak, peak_index
        found = search(values, floor, top_index, self.thr_scale)
        record["search"] = found
        record["result"] = pack_result(
            fields["tag"], acc=fields["last"], nopath=found["nopath"], start=found["start"],
            shift=shift, edge=found["edge"], peak_index=top_index, peak=top, noise=floor)
        return record

    def run(self, descriptors, sample_beats, reference_beats, keep=None):
        sample_position = 0
        reference_position = 0
        results = []
        records = {}
        for number, descriptor in enumerate(descriptors):
            sample_count, reference_count = beats_of(decode_descriptor(descriptor))
            samples = sample_beats[sample_position:sample_position + sample_count]
            references = reference_beats[reference_position:reference_position + reference_count]
            sample_position += sample_count
            reference_position += reference_count
            record = self.step(descriptor, samples, references)
            results.append(record["result"])
            if keep is not None and number in keep:
                records[number] = record
        if sample_position != len(sample_beats) or reference_position != len(reference_beats):
            raise ValueError("beats left over after the last descriptor")
        return results, records


# case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def load_case(prefix):
    prefix = Path(prefix)
    folder = prefix.parent
    name = prefix.name
    smp_path = folder / f"{name}.smp.hex"
    config = read_hex(folder / f"{name}.cfg.hex")
    return {
        "calibration": read_hex(folder / "cal.hex"),
        "ctrl": config[0],
        "search": config[1],
        "descriptors": read_hex(folder / f"{name}.desc.hex"),
        "samples": read_hex(smp_path) if smp_path.exists() else [],
        "references": read_hex(folder / f"{name}.ref.hex"),
        "results": read_hex(folder / f"{name}.res.hex"),
    }


def run_case(case, keep=None):
    engine = RttEngine(case["calibration"], case["search"], case["ctrl"])
    return engine.run(case["descriptors"], case["samples"], case["references"], keep)


# debug print

def print_pairs(label, pairs, out):
    out.write(f"{label}\n")
    for index, (value_i, value_q) in enumerate(pairs):
        out.write(f"  {index:3d} {value_i:9d} {value_q:9d}\n")


def print_values(label, values, out):
    out.write(f"{label}\n")
    for index, value in enumerate(values):
        out.write(f"  {index:3d} {value:10d} {value:08x}\n")


def print_step(record, out):
    fields = record["fields"]
    out.write(f"descriptor {record['descriptor']:08x} channel {fields['channel']} "
              f"length {fields['length']} first {fields['first']} last {fields['last']} "
              f"tag {fields['tag']:02x}\n")
    if not record["legal"]:
        out.write("illegal descriptor\n")
        out.write(f"result {record['result']:016x}\n")
        return

    print_pairs("c[L] (cI cQ)", record["c"], out)
    out.write(f"s {record['s']}\n")
    print_pairs("p[L]", record["p"], out)
    print_pairs("y[L]", record["y"], out)
    print_pairs("z[i]", record["z"], out)
    print_values("m[i]", record["m"], out)
    out.write(f"nf {record['nf']} {record['nf']:08x}\n")
    out.write(f"peak {record['peak']} {record['peak']:08x} index {record['peak_index']}\n")
    out.write(f"sum {'overwritten' if record['overwrite'] else 'added'}\n")
    if fields["last"]:
        print_values("a[i]", record["a"], out)
        out.write(f"sum nf {record['acc_nf']} {record['acc_nf']:08x}\n")
        out.write(f"sum peak {record['acc_peak']} {record['acc_peak']:08x} "
                  f"index {record['acc_peak_index']}\n")
        out.write("search of the sum\n")

    found = record["search"]
    out.write(f"T {found['threshold']} {found['threshold']:06x}\n")
    out.write("walk (j v[j])\n")
    for j, value in found["walk"]:
        out.write(f"  {j:3d} {value:8d} {value:06x}\n")
    out.write(f"fraction {found['fraction']}\n")
    out.write(f"nopath {found['nopath']} start {found['start']} edge {found['edge']}\n")
    fields_out = unpack_result(record["result"])
    fields_out["tag"] = f"{fields_out['tag']:02x}"
    out.write(f"result {record['result']:016x} "
              + " ".join(f"{key} {value}" for key, value in fields_out.items()) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="boxwood-rtt reference model")
    parser.add_argument("case", help="case prefix, for example tests/cases/full96")
    parser.add_argument("--step", type=int, help="print every intermediate of this step")
    arguments = parser.parse_args(argv)

    case = load_case(arguments.case)
    keep = {arguments.step} if arguments.step is not None else None
    results, records = run_case(case, keep)

    if arguments.step is not None:
        if arguments.step not in records:
            parser.error(f"the case has {len(results)} steps")
        print_step(records[arguments.step], sys.stdout)
        return 0

    mismatches = 0
    for number, (got, expected) in enumerate(zip(results, case["results"])):
        mark = "" if got == expected else f"  expected {expected:016x}"
        mismatches += got != expected
        print(f"{number:3d} {got:016x}{mark}")
    if len(results) != len(case["results"]):
        print(f"{len(results)} results against {len(case['results'])} expected")
        mismatches += 1
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
