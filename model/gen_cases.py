#!/usr/bin/env python3
# Writes the testbench vectors in tests/cases/ from the reference model
import math
import os
import pathlib
import sys
import time

import numpy as np

import beam_model as model

# CASES_DIR elsewhere lets a check regenerate the cases beside the committed ones
CASES_DIR = pathlib.Path(os.environ.get("CASES_DIR") or pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
ROW_INDEX = np.arange(model.ROWS)[:, None]
COLUMN_INDEX = np.arange(model.COLUMNS)[None, :]


class Path:
    """Plane wave at fractional beam coordinates, with a delay in turns per subcarrier."""

    def __init__(self, amplitude, kr, kc, delay=0.0):
        self.amplitude = amplitude
        self.kr = kr
        self.kc = kc
        self.delay = delay

    def field(self):
        return np.exp(1j * 2 * np.pi * (self.kr * ROW_INDEX / model.ROWS + self.kc * COLUMN_INDEX / model.COLUMNS))


def snapshots(rng, count, paths, noise):
    """Quantized snapshots, shape (count, 6, 10, 2), I then Q."""
    carrier = np.arange(count)
    field = np.zeros((count, model.ROWS, model.COLUMNS), dtype=complex)
    for path in paths:
        phase = rng.uniform(0, 2 * np.pi) + 2 * np.pi * path.delay * carrier
        field += path.amplitude * path.field()[None] * np.exp(1j * phase)[:, None, None]
    shape = field.shape
    field += noise * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))
    samples = np.stack([np.rint(field.real), np.rint(field.imag)], axis=-1)
    return np.clip(samples, model.SAMPLE_MIN, model.SAMPLE_MAX).astype(np.int64)


def beat_words(rows):
    """TDATA of each row of an array (..., 10, 2)."""
    pairs = (rows[..., 0] & 0xFFF) | ((rows[..., 1] & 0xFFF) << 12)
    words = []
    for row in pairs.reshape(-1, model.COLUMNS):
        word = 0
        for column, pair in enumerate(row.tolist()):
            word |= pair << (24 * column)
        words.append(word)
    return words


class Stream:
    def __init__(self):
        self.beats = []

    def band(self, ue, samples, eob=True):
        count = len(samples)
        words = beat_words(samples)
        for snapshot in range(count):
            user = ue | (int(eob and snapshot == count - 1) << 6)
            for row in range(model.ROWS):
                self.beats.append((words[model.ROWS * snapshot + row], user, int(row == model.ROWS - 1)))

    def group(self, rows, users, tlast_beat):
        """Raw beats, TLAST on beat tlast_beat (1-based) only."""
        for beat, (word, user) in enumerate(zip(beat_words(rows), users)):
            self.beats.append((word, user, int(beat + 1 == tlast_beat)))


def random_direction(rng, aligned):
    beam = int(rng.integers(0, model.BEAMS))
    kr, kc = beam // 10, beam % 10
    if aligned:
        return float(kr), float(kc)
    return kr + float(rng.uniform(0.25, 0.5)), kc + float(rng.uniform(0.25, 0.5))


def ue_paths(rng, strong, ratio, aligned):
    kr, kc = random_direction(rng, aligned)
    while True:
        weak_kr, weak_kc = random_direction(rng, bool(rng.integers(0, 2)))
        if abs(weak_kr - kr) >= 1.5 or abs(weak_kc - kc) >= 1.5:
            break
    return [Path(strong, kr, kc, float(rng.uniform(0, 0.03))),
            Path(strong * ratio, weak_kr, weak_kc, float(rng.uniform(0, 0.03)))]


# cases

def case_workload():
    rng = np.random.default_rng(101)
    stream = Stream()
    for ue in range(64):
        count = 52 if ue < 12 else 51
        paths = ue_paths(rng, float(rng.uniform(1150, 1350)), float(rng.uniform(0.25, 0.45)), ue % 2 == 0)
        stream.band(ue, snapshots(rng, count, paths, 20.0))
    return stream, 0x704, ()


def case_backpressure():
    rng = np.random.default_rng(102)
    pool = [int(ue) for ue in rng.choice(16, size=8, replace=False)]
    channels = {ue: ue_paths(rng, 900.0, 0.4, ue % 2 == 0) for ue in pool}
    stream = Stream()
    for _ in range(24):
        ue = pool[int(rng.integers(0, len(pool)))]
        stream.band(ue, snapshots(rng, 16, channels[ue], 16.0))
    return stream, 0x704, ()


def case_short_bands():
    rng = np.random.default_rng(103)
    channels = [ue_paths(rng, 1000.0, 0.4, ue % 2 == 0) for ue in range(8)]
    stream = Stream()
    for band in range(40):
        stream.band(band % 8, snapshots(rng, 12, channels[band % 8], 16.0))
    return stream, 0x303, ()


def case_framing():
    rng = np.random.default_rng(104)
    stream = Stream()
    errors = 0

    def channel():
        return ue_paths(rng, 1000.0, 0.4, bool(rng.integers(0, 2)))

    def good_band(ue):
        stream.band(ue, snapshots(rng, 12, channel(), 16.0))

    def split_band(ue, rows, users, tlast_beat):
        paths = channel()
        stream.band(ue, snapshots(rng, 6, paths, 16.0), eob=False)
        stream.group(rows, users, tlast_beat)
        stream.band(ue, snapshots(rng, 6, paths, 16.0))

    good_band(1)

    # TLAST on beat 3
    split_band(2, snapshots(rng, 1, channel(), 16.0)[0, :3], [2] * 3, 3)
    errors += 1
    good_band(3)

    # eight beats, TLAST on the eighth
    extra = snapshots(rng, 2, channel(), 16.0).reshape(-1, 10, 2)[:8]
    split_band(4, extra, [4] * 8, 8)
    errors += 1
    good_band(5)

    # UE bits of beat 2 only
    split_band(6, snapshots(rng, 1, channel(), 16.0)[0], [6, 7, 6, 6, 6, 6], 6)
    errors += 1
    good_band(7)

    # end of band from beat 2 on
    split_band(8, snapshots(rng, 1, channel(), 16.0)[0], [8] + [8 | 0x40] * 5, 6)
    errors += 1
    good_band(9)

    # UE change inside a band
    stream.band(10, snapshots(rng, 6, channel(), 16.0), eob=False)
    good_band(11)
    errors += 1
    good_band(12)

    # A 3,277th snapshot without end of band restarts the band, so the next
    # band of the same UE is reported with that snapshot included.
    weak = [Path(40.0, 1.0, 6.0, 0.01), Path(16.0, 4.3, 2.4, 0.02)]
    stream.band(13, snapshots(rng, model.MAX_BAND_SNAPSHOTS + 1, weak, 4.0), eob=False)
    errors += 1
    stream.band(13, snapshots(rng, 12, weak, 4.0))
    good_band(14)
    return stream, 0x704, (), errors


def case_config():
    rng = np.random.default_rng(105)
    configs = [0x704, 0x000, 0x20F, 0x702, 0x105, 0x308]
    stream = Stream()
    for band in range(len(configs)):
        paths = [Path(1200.0, 1.0, 2.0 + 0.5 * band, 0.01), Path(500.0, 4.0, 8.0, 0.02)]
        stream.band(5, snapshots(rng, 80, paths, 20.0))
    return stream, configs, ()


AVERAGING_WEIGHTS = (1, 3, 5, 8)
AVERAGING_BANDS = 16
AVERAGING_BEAMS = (23, 47)
AVERAGING_STRONG = 3.0
AVERAGING_STEP_DB = 2.0

# Relative power of each segment. The average moves only 1 - (1 - 2^-w)^16 of
# the way in a segment (6 % at w = 8), so the level rises where the order
# flips to let the slow weights cross over within the segment.
AVERAGING_LEVELS = (1.0, 1.0, 2.5, 16.0)


def averaging_segments():
    for segment, (weight, level) in enumerate(zip(AVERAGING_WEIGHTS, AVERAGING_LEVELS)):
        strong, weak = AVERAGING_BEAMS if segment % 2 == 0 else AVERAGING_BEAMS[::-1]
        yield segment, weight, level, strong, weak


def case_averaging():
    rng = np.random.default_rng(106)
    stream = Stream()
    configs = []
    for segment, weight, level, strong, weak in averaging_segments():
        amplitude = AVERAGING_STRONG * math.sqrt(level)
        paths = [Path(amplitude, strong // 10, strong % 10, 0.01),
                 Path(amplitude * 10 ** (-AVERAGING_STEP_DB / 20), weak // 10, weak % 10, 0.02)]
        for _ in range(AVERAGING_BANDS):
            stream.band(9, snapshots(rng, 12, paths, 0.6))
            configs.append(0x700 | weight)
    return stream, configs, ()


def check_averaging(block):
    converged = True
    for segment, weight, level, strong, weak in averaging_segments():
        results = block.band_results[AVERAGING_BANDS * segment:AVERAGING_BANDS * (segment + 1)]
        settled = None
        for band, result in enumerate(results):
            if result["beams"][:2] == [strong, weak]:
                if settled is None:
                    settled = band
            else:
                settled = None
        last = results[-1]
        averages = 10 * math.log10(model.float_to_fixed(last["averages"][0]) / model.float_to_fixed(last["averages"][1]))
        sums = 10 * math.log10(last["sums"][strong] / last["sums"][weak])
        order = " ".join(str(beam) for beam in last["beams"][:2])
        if settled is None or settled > AVERAGING_BANDS - 4:
            converged = False
            state = "NOT CONVERGED"
        else:
            state = f"converged at band {settled}"
        print(f"  averaging w = {weight}: true order {strong} {weak}, model order {order}, "
              f"last band sums {sums:.2f} dB apart, averages {averages:.2f} dB, {state}")
    return converged


def case_reset():
    rng = np.random.default_rng(107)
    channels = [ue_paths(rng, 1100.0, 0.4, ue % 2 == 0) for ue in range(5)]
    stream = Stream()
    for band in range(10):
        stream.band(band % 5, snapshots(rng, 20, channels[band % 5], 16.0))
    return stream, 0x704, ()


# Two UEs alternate, so each UE's second band after a BIST carries its average over
BIST_BANDS = (1, 4, 7, 10, 13, 16)


def case_bist():
    rng = np.random.default_rng(108)
    channels = [ue_paths(rng, 1000.0, 0.4, ue % 2 == 0) for ue in range(2)]
    stream = Stream()
    for band in range(18):
        stream.band(band % 2, snapshots(rng, 20, channels[band % 2], 16.0))
    return stream, 0x704, [20 * band + 10 for band in BIST_BANDS]


# arithmetic: rounding points, rounding carry of the average, ties and lists

def linear_map(stage, count):
    """Integer coefficients of a stage's unrounded outputs, output part by input part."""
    columns = []
    for index in range(2 * count):
        unit = [(0, 0)] * count
        unit[index // 2] = (1, 0) if index % 2 == 0 else (0, 1)
        columns.append([part for value in stage(unit) for part in value])
    return np.array(columns, dtype=np.int64).T


COLUMN_MAP = linear_map(model.column_stage, model.COLUMNS)
ROW_MAP = linear_map(model.row_stage, model.ROWS)
ARITHMETIC_CONFIG = 0x704

# Carry bands sum to just below 2^CARRY_BITS, so the average rounds up to it
CARRY_BITS = 30
CARRY_SNAPSHOTS = 24

LIST_AMPLITUDES = (190.0, 175.0, 160.0, 145.0, 130.0, 115.0, 100.0, 85.0)


def pairs(values):
    return [(int(i), int(q)) for i, q in values]


def plane_row(amplitude, kc, phase):
    wave = amplitude * np.exp(1j * (2 * np.pi * kc * np.arange(model.COLUMNS) / model.COLUMNS + phase))
    return np.stack([np.rint(wave.real), np.rint(wave.imag)], axis=-1).astype(np.int64)


def boundary_residues(coefficients, shift):
    """Unrounded values just below and exactly at the rounding point, modulo 2^shift."""
    modulus = 1 << shift
    step = int(np.gcd.reduce(np.append(coefficients, modulus)))
    if step == modulus:
        return None
    return {"below": (modulus // 2 - step) % modulus, "at": modulus // 2}


def steer(rng, coefficients, start, residue, shift, reach, low, high):
    """Moves three entries of start by up to reach so that coefficients . vector = residue mod 2^shift."""
    modulus = 1 << shift
    offsets = np.arange(-reach, reach + 1)
    grid = np.stack(np.meshgrid(offsets, offsets, offsets, indexing="ij"), axis=-1).reshape(-1, 3)
    for _ in range(1000):
        entries = rng.choice(len(start), size=3, replace=False)
        moved = (int(coefficients @ start) + grid @ coefficients[entries]) % modulus
        hits = grid[moved == residue]
        if not len(hits):
            continue
        change = hits[np.argmin(np.abs(hits).sum(axis=1))]
        vector = start.copy()
        vector[entries] += change
        if vector.min() >= low and vector.max() <= high:
            return vector
    raise ValueError(f"no vector reaches residue {residue} modulo 2^{shift}")


def solve_entry(rng, coefficients, draw, residue, shift, low, high):
    """Sets one entry with an odd coefficient so that coefficients . vector = residue mod 2^shift."""
    modulus = 1 << shift
    odd = np.flatnonzero(coefficients % 2)
    for _ in range(1000):
        vector = draw()
        entry = int(rng.choice(odd))
        rest = int(coefficients @ vector) - int(coefficients[entry]) * int(vector[entry])
        value = (residue - rest) * pow(int(coefficients[entry]), -1, modulus) % modulus
        value -= modulus if value >= modulus // 2 else 0
        if low <= value <= high:
            vector[entry] = value
            return vector
    raise ValueError(f"no vector reaches residue {residue} modulo 2^{shift}")


def column_boundary_snapshots(rng, kc):
    """Identical rows whose bin kc sits just below or at the column rounding point, per part."""
    result = []
    for part in range(2):
        output = 2 * kc + part
        residues = boundary_residues(COLUMN_MAP[output], model.COLUMN_SHIFT)
        for kind in ("below",) * 4 + ("at",) * 2:
            start = plane_row(float(rng.uniform(900, 1300)), kc, float(rng.uniform(0, 2 * np.pi))).reshape(-1)
            row = steer(rng, COLUMN_MAP[output], start, residues[kind], model.COLUMN_SHIFT, 40,
                        model.SAMPLE_MIN, model.SAMPLE_MAX).reshape(model.COLUMNS, 2)
            unrounded = model.column_stage(pairs(row))[kc][part]
            if unrounded % (1 << model.COLUMN_SHIFT) != residues[kind]:
                raise ValueError(f"column bin {kc} part {part} missed its rounding point")
            result.append(np.repeat(row[None], model.ROWS, axis=0))
    return result


def flat_input(outputs, kc):
    """Rows whose only nonzero column bin is kc (0 or 5) and equals outputs, since Y = (10 a + 8) >> 4."""
    levels = -((8 - 16 * outputs) // 10)
    sign = (-1) ** np.arange(model.COLUMNS) if kc == 5 else np.ones(model.COLUMNS, dtype=np.int64)
    return levels[:, None, :] * sign[None, :, None]


def random_outputs(rng):
    magnitude = rng.uniform(500, 1000, size=model.ROWS)
    phase = rng.uniform(0, 2 * np.pi, size=model.ROWS)
    outputs = np.stack([magnitude * np.cos(phase), magnitude * np.sin(phase)], axis=-1)
    return np.rint(outputs).astype(np.int64).reshape(-1)


def row_boundary_snapshots(rng, kc):
    """Snapshots whose row outputs of bin kc sit just below or at the row rounding point."""
    result = []
    limit = (10 * model.SAMPLE_MAX + 8) // 16 - 1
    for output in range(2 * model.ROWS):
        residues = boundary_residues(ROW_MAP[output], model.ROW_SHIFT)
        if residues is None:
            continue
        for kind in ("below", "at"):
            outputs = solve_entry(rng, ROW_MAP[output], lambda: random_outputs(rng), residues[kind],
                                  model.ROW_SHIFT, -limit, limit).reshape(model.ROWS, 2)
            snapshot = flat_input(outputs, kc)
            bins = [model.column_dft10(pairs(row))[kc] for row in snapshot]
            unrounded = model.row_stage(bins)[output // 2][output % 2]
            if bins != pairs(outputs) or unrounded % (1 << model.ROW_SHIFT) != residues[kind]:
                raise ValueError(f"row output {output} of bin {kc} missed its rounding point")
            result.append(snapshot)
    return result


def carry_snapshots(rng, kc):
    """Identical rows on bin kc whose band sum of beam kc rounds up to 2^CARRY_BITS as an average."""
    output = slice(2 * kc, 2 * kc + 2)
    library = {}
    for amplitude, phase in zip(rng.uniform(1700.0, 1860.0, size=20000), rng.uniform(0, 2 * np.pi, size=20000)):
        row = plane_row(amplitude, kc, phase)
        bins = (COLUMN_MAP[output] @ row.reshape(-1) + (1 << (model.COLUMN_SHIFT - 1))) >> model.COLUMN_SHIFT
        library.setdefault(int(bins @ bins), row)
    # P = 36 |Y|^2 for identical rows, and the sum must lie in [2^L - 2^(L-22), 2^L)
    low = -(-((1 << CARRY_BITS) - (1 << (CARRY_BITS - 22))) // 36)
    high = ((1 << CARRY_BITS) - 1) // 36
    values = sorted(library)
    base = values[len(values) // 2]
    for target in range(low, high + 1):
        rest = target - (CARRY_SNAPSHOTS - 2) * base
        for value in values:
            if rest - value in library:
                rows = [library[base]] * (CARRY_SNAPSHOTS - 2) + [library[value], library[rest - value]]
                return [np.repeat(row[None], model.ROWS, axis=0) for row in rows]
    raise ValueError(f"no band sum of beam {kc} rounds up to 2^{CARRY_BITS}")


def list_paths(rng, position, scale):
    """Eight beams of one word position (b mod 5), in falling amplitude."""
    beams = [int(beam) for beam in rng.choice(np.arange(position, model.BEAMS, 5), size=8, replace=False)]
    return beams, [Path(scale * amplitude, beam // 10, beam % 10, float(rng.uniform(0, 0.03)))
                   for beam, amplitude in zip(beams, LIST_AMPLITUDES)]


def case_arithmetic():
    rng = np.random.default_rng(109)
    stream = Stream()
    expected = []
    ue = 16

    def band(samples, what, count=1):
        nonlocal ue
        for _ in range(count):
            stream.band(ue, np.stack(samples))
            expected.append(what)
        ue += 1

    for kc in range(model.COLUMNS):
        band(column_boundary_snapshots(rng, kc), ("strongest", kc))
    for kc in (0, 5):
        band(row_boundary_snapshots(rng, kc), ("reported", [10 * kr + kc for kr in range(model.ROWS)]))

    # The first band loads the sum and the second carries the average
    for kc in range(5):
        band(carry_snapshots(rng, kc), ("carry", kc), count=2)

    # Each word position gets a strong band, one whose beams all lie below the
    # eighth beam of the strong band, and then an all-zero band
    zero = np.zeros((12, model.ROWS, model.COLUMNS, 2), dtype=np.int64)
    for position in range(5):
        for scale in (1.0, 0.25):
            beams, paths = list_paths(rng, position, scale)
            band(snapshots(rng, 12, paths, 0.0), ("ranks", beams))
        band(zero, ("zero", None))
    band(zero, ("zero", None), count=2)
    return stream, ARITHMETIC_CONFIG, (), expected


def check_arithmetic(block, expected):
    ok = len(block.band_results) == len(expected)
    for band, (result, (kind, beams)) in enumerate(zip(block.band_results, expected)):
        ranked = result["beams"]
        averages = dict(zip(ranked, result["averages"]))
        if kind == "strongest":
            good = ranked[0] == beams
        elif kind == "reported":
            good = set(beams) <= set(ranked)
        elif kind == "carry":
            carried = model.float_to_fixed(averages[beams])
            good = ranked[0] == beams and carried == 1 << (CARRY_BITS + model.FRACTION_BITS)
        elif kind == "ranks":
            good = ranked == beams
        else:
            good = ranked == list(range(model.TOP_BEAMS)) and not any(result["averages"])
        if not good:
            print(f"  arithmetic: band {band} ({kind}) ranks {ranked}, averages {result['averages']}")
            ok = False
    return ok


CASES = {
    "workload": case_workload,
    "backpressure": case_backpressure,
    "short_bands": case_short_bands,
    "framing": case_framing,
    "config": case_config,
    "averaging": case_averaging,
    "reset": case_reset,
    "bist": case_bist,
    "arithmetic": case_arithmetic,
}


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))
    return path.stat().st_size


def generate(name):
    start = time.time()
    built = CASES[name]()
    stream, configs, events = built[:3]
    block = model.Block(configs=configs, bist_after=events).run(stream.beats)

    ok = True
    if name == "framing" and block.framing_errors != built[3]:
        print(f"  framing: model counts {block.framing_errors} errors, stimulus holds {built[3]}")
        ok = False
    if name == "averaging":
        ok = check_averaging(block)
    if name == "arithmetic":
        ok = check_arithmetic(block, built[3])
    if block.rows or block.dropping:
        print(f"  {name}: stimulus ends inside a snapshot")
        ok = False

    folder = CASES_DIR / name
    folder.mkdir(parents=True, exist_ok=True)
    size = write_lines(folder / "stimulus.hex",
                       [f"{(tlast << 263) | (tuser << 256) | tdata:066x}" for tdata, tuser, tlast in stream.beats])
    size += write_lines(folder / "reports.hex", [f"{(tlast << 64) | word:017x}" for tlast, word in block.reports])
    if isinstance(configs, int):
        band_configs = [configs] * block.band_index
    else:
        band_configs = configs[:block.band_index]
        if len(band_configs) != len(configs):
            print(f"  {name}: {len(configs)} configurations for {block.band_index} bands")
            ok = False
    size += write_lines(folder / "config.hex", [f"{config:03x}" for config in band_configs])
    if events:
        size += write_lines(folder / "events.hex", [f"{event:04x}" for event in events])
    counts = [len(stream.beats), len(block.reports), block.framing_errors, block.report_count,
              block.band_index, block.good_snapshots, block.cycle_estimate(2), block.cycle_estimate(1)]
    size += write_lines(folder / "counts.hex", [f"{count:08x}" for count in counts])

    print(f"{name:13s} beats {counts[0]:6d}  report beats {counts[1]:4d}  framing {counts[2]}  "
          f"reports {counts[3]:3d}  bands {counts[4]:3d}  snapshots {counts[5]:5d}  "
          f"cycles {counts[6]} / {counts[7]} (LANES 2 / 1)  {size / 1e6:.3f} MB  {time.time() - start:.1f} s")
    return ok


def main(names):
    for name in names:
        if name not in CASES:
            sys.exit(f"unknown case {name}")
    CASES_DIR.mkdir(parents=True, exist_ok=True)
    results = [generate(name) for name in names]
    if not all(results):
        sys.exit(1)


if __name__ == "__main__":
    main(sys.argv[1:] or list(CASES))
