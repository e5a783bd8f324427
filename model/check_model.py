#!/usr/bin/env python3
# Self-check of the reference model against floating-point references
import math
import sys
import time

import numpy as np

import beam_model as model

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL", message)


# ideal constants, quantized here rather than read from the model
def quantization_error(ideal):
    return abs(round(ideal * 2**14) - ideal * 2**14)


angle = 2 * math.pi / 5
error_c2 = quantization_error((math.cos(angle) - math.cos(2 * angle)) / 2)
error_c3 = quantization_error(math.sin(angle))
error_c4 = quantization_error(math.sin(angle) + math.sin(2 * angle))
error_c5 = quantization_error(math.sin(angle) - math.sin(2 * angle))
error_r2 = quantization_error(math.sin(math.pi / 3))
expect((math.cos(angle) + math.cos(2 * angle)) / 2 - 1 == -1.25, "radix-5 m1 constant is not -1.25")


def largest(pair):
    return max(abs(pair[0]), abs(pair[1]))


def column_bound(row):
    """Largest unrounded error of any output component, in output LSB."""
    mapped = [row[column] for column in model.COLUMN_INPUT_MAP]
    bound = 0.0
    for sign in (1, -1):
        z = [(mapped[n][0] + sign * mapped[5 + n][0], mapped[n][1] + sign * mapped[5 + n][1]) for n in range(5)]
        t1 = model.complex_add(z[1], z[4])
        t2 = model.complex_add(z[2], z[3])
        t3 = model.complex_sub(z[1], z[4])
        t4 = model.complex_sub(z[3], z[2])
        total = (error_c2 * largest(model.complex_sub(t1, t2)) + error_c3 * largest(model.complex_add(t3, t4))
                 + error_c4 * largest(t4) + error_c5 * largest(t3))
        bound = max(bound, total / 2**model.COLUMN_SHIFT)
    return bound


def row_bound(col):
    mapped = [col[row] for row in model.ROW_INPUT_MAP]
    bound = 0.0
    for sign in (1, -1):
        z = [(mapped[n][0] + sign * mapped[3 + n][0], mapped[n][1] + sign * mapped[3 + n][1]) for n in range(3)]
        bound = max(bound, error_r2 * largest(model.complex_sub(z[1], z[2])) / 2**model.ROW_SHIFT)
    return bound


def component_error(values, reference):
    return max(max(abs(value[0] - ref.real), abs(value[1] - ref.imag)) for value, ref in zip(values, reference))


rng = np.random.default_rng(20240611)
start = time.time()

# test rows: uniform, full-scale corners and plane waves
rows = [rng.integers(-2048, 2048, size=(10, 2)) for _ in range(3000)]
rows += [np.full((10, 2), value) for value in (-2048, 2047)]
rows += [np.where(rng.integers(0, 2, size=(10, 2)) > 0, 2047, -2048) for _ in range(500)]
for _ in range(500):
    phase = rng.uniform(0, 2 * math.pi) + rng.uniform(0, 2 * math.pi) * np.arange(10)
    wave = 2040 * np.exp(1j * phase)
    rows.append(np.stack([np.rint(wave.real), np.rint(wave.imag)], axis=1).astype(int))

worst_column = 0.0
worst_column_margin = -1.0
limit_column = 0.0
for samples in rows:
    row = [(int(i), int(q)) for i, q in samples]
    reference = np.fft.fft(samples[:, 0] + 1j * samples[:, 1]) / 16
    bound = column_bound(row)
    limit_column = max(limit_column, bound)
    unrounded = [(i / 2**model.COLUMN_SHIFT, q / 2**model.COLUMN_SHIFT) for i, q in model.column_stage(row)]
    error = component_error(unrounded, reference)
    worst_column_margin = max(worst_column_margin, error - bound)
    rounded_error = component_error(model.column_dft10(row), reference)
    worst_column = max(worst_column, rounded_error)
    if error > bound + 1e-9 or rounded_error > bound + 0.5 + 1e-9:
        expect(False, f"column_dft10 error {rounded_error:.4f} (unrounded {error:.4f}) over bound {bound:.4f} on {row}")
        break
print(f"column_dft10: {len(rows)} rows, worst error {worst_column:.4f} LSB, "
      f"bound 0.5 + {limit_column:.4f} LSB")

columns = [rng.integers(-2048, 2048, size=(6, 2)) for _ in range(3000)]
columns += [np.where(rng.integers(0, 2, size=(6, 2)) > 0, 2047, -2048) for _ in range(500)]
worst_row = 0.0
limit_row = 0.0
for samples in columns:
    col = [(int(i), int(q)) for i, q in samples]
    reference = np.fft.fft(samples[:, 0] + 1j * samples[:, 1])
    bound = row_bound(col)
    limit_row = max(limit_row, bound)
    unrounded = [(i / 2**model.ROW_SHIFT, q / 2**model.ROW_SHIFT) for i, q in model.row_stage(col)]
    error = component_error(unrounded, reference)
    rounded_error = component_error(model.row_dft6(col), reference)
    worst_row = max(worst_row, rounded_error)
    if error > bound + 1e-9 or rounded_error > bound + 0.5 + 1e-9:
        expect(False, f"row_dft6 error {rounded_error:.4f} (unrounded {error:.4f}) over bound {bound:.4f} on {col}")
        break
print(f"row_dft6: {len(columns)} columns, worst error {worst_row:.4f} LSB, bound 0.5 + {limit_row:.4f} LSB")

# Each beam sums six column outputs through unit twiddles, so a column error
# of e per component can reach 6 sqrt(2) e per component at the row output.
beam_limit = 6 * math.sqrt(2) * (0.5 + limit_column) + 0.5 + limit_row
worst_beam = 0.0
for _ in range(200):
    samples = rng.integers(-2048, 2048, size=(6, 10, 2))
    snapshot = [[(int(i), int(q)) for i, q in row] for row in samples]
    reference = np.fft.fft2(samples[:, :, 0] + 1j * samples[:, :, 1]) / 16
    amplitudes = model.beam_amplitudes(snapshot)
    flat = [reference[beam // 10, beam % 10] for beam in range(model.BEAMS)]
    worst_beam = max(worst_beam, component_error(amplitudes, flat))
    powers = model.beam_powers(snapshot)
    expect(powers == [i * i + q * q for i, q in amplitudes], "beam_powers differs from the row outputs")
expect(worst_beam <= beam_limit, f"beam output error {worst_beam:.3f} over {beam_limit:.3f}")
print(f"beam_amplitudes: 200 snapshots against the 2-D FFT / 16, worst {worst_beam:.3f} LSB, limit {beam_limit:.3f}")

# average encoding
words = np.arange(1 << model.AVERAGE_BITS, dtype=np.int64)
exponents = words >> model.MANTISSA_BITS
mantissas = words & ((1 << model.MANTISSA_BITS) - 1)
values = np.where(exponents == 0, mantissas,
                  ((1 << model.MANTISSA_BITS) + mantissas) << np.maximum(exponents - 1, 0))
expect(bool(np.all(np.diff(values) > 0)), "decoded averages are not strictly increasing in the word")
for word in rng.integers(0, 1 << model.AVERAGE_BITS, size=2000):
    expect(model.float_to_fixed(int(word)) == int(values[word]), f"float_to_fixed({word}) disagrees")
    expect(model.fixed_to_float(model.float_to_fixed(int(word))) == int(word), f"word {word} does not round-trip")

exact_limit = 1 << (model.MANTISSA_BITS + 1)
exact = all(model.float_to_fixed(model.fixed_to_float(value)) == value for value in range(exact_limit))
expect(exact, "encoding is not exact below 2^21")

samples = sorted(set([int(v) for v in rng.integers(0, 1 << 51, size=20000, dtype=np.int64)]
                     + [(1 << n) + offset for n in range(19, 51) for offset in (-2, -1, 0, 1)]
                     + [(1 << n) - (1 << (n - 21)) + offset for n in range(22, 51) for offset in (-1, 0, 1)]))
samples = [value for value in samples if 0 <= value < 1 << 51]
encoded = [model.fixed_to_float(value) for value in samples]
expect(all(a <= b for a, b in zip(encoded, encoded[1:])), "fixed_to_float is not monotonic")
for value, word in zip(samples, encoded):
    if value >= exact_limit:
        step = 1 << (value.bit_length() - 1 - model.MANTISSA_BITS)
        if abs(model.float_to_fixed(word) - value) > step // 2:
            expect(False, f"fixed_to_float({value}) is off by more than half a step")
            break
print(f"average encoding: all 2^25 words increasing, exact below 2^21, {len(samples)} rounded values monotonic")

# average update
weight_five = model.fixed_to_float(40 << 10)
expect(model.float_to_fixed(model.average_update(weight_five, 70, 5, True)) == (40 << 10) + 960,
       "w = 5, stored 40, sum 70 does not move by 30/32")
expect(model.float_to_fixed(model.average_update(weight_five, 41, 5, True)) == (40 << 10) + 32,
       "w = 5, stored 40, sum 41 does not move by 1/32")
for _ in range(3000):
    stored = model.fixed_to_float(int(rng.integers(0, 1 << 50, dtype=np.int64)) >> int(rng.integers(0, 40)))
    band_sum = int(rng.integers(0, 1 << 41, dtype=np.int64)) >> int(rng.integers(0, 40))
    weight = int(rng.integers(0, 16))
    updated = model.float_to_fixed(model.average_update(stored, band_sum, weight, True))
    low, high = sorted((model.float_to_fixed(stored), band_sum << 10))
    step = max(1, 1 << max(0, high.bit_length() - 1 - model.MANTISSA_BITS))
    if not low - step <= updated <= high + step:
        expect(False, f"update of {stored} by {band_sum} at w = {weight} leaves [{low}, {high}]")
        break
    if weight == 0:
        expect(model.average_update(stored, band_sum, 0, True) == model.fixed_to_float(band_sum << 10),
               "w = 0 does not load the band sum")
    expect(model.average_update(stored, band_sum, weight, False) == model.fixed_to_float(band_sum << 10),
           "invalid average does not load the band sum")
largest_sum = model.MAX_BAND_SNAPSHOTS * 6 * 10**8
expect(model.fixed_to_float(largest_sum << 10) >> model.MANTISSA_BITS <= 31, "largest band sum overflows the exponent")
print("average_update: specification examples, range and load rules")

# top-k ranking
expect(model.topk([7] * 60) == list(range(8)), "equal averages are not ranked by beam index")
tied = [0] * 60
for beam in (3, 17, 40, 59):
    tied[beam] = 5
tied[50] = 6
tied[12] = 5
expect(model.topk(tied) == [50, 3, 12, 17, 40, 59, 0, 1], f"tie order wrong: {model.topk(tied)}")
for _ in range(2000):
    averages = [int(v) for v in rng.integers(0, 12, size=60)]
    expected = sorted(range(60), key=lambda beam: (-averages[beam], beam))[:8]
    if model.topk(averages) != expected:
        expect(False, f"topk disagrees on {averages}")
        break
print("topk: ties go to the lower beam index")

# report beat layout
beats = model.report_beats(45, 2, [59, 0, 31], [0x1FFFFFF, 0, 0x0ABCDE], 257)
expect([tlast for tlast, _ in beats] == [0, 0, 1], "report TLAST placement")
expect(beats[0][1] == (0x01 << 56) | (45 << 48) | (0 << 40) | (59 << 32) | 0x1FFFFFF, "report beat 0 layout")
expect(beats[2][1] == (0x01 << 56) | (45 << 48) | (2 << 40) | (31 << 32) | 0x0ABCDE, "report beat 2 layout")

# framing rules on a small stream
def snapshot_beats(ue, eob, count=6, tlast_at=6, user_change=None, level=1):
    beats = []
    for beat in range(count):
        user = ue | (eob << 6)
        if user_change is not None and beat >= user_change:
            user ^= 1
        samples = [(level * (beat + 1), -level * beat)] * 10
        beats.append((model.pack_samples(samples), user, int(beat + 1 == tlast_at)))
    return beats


def snapshot_powers(level):
    rows = [model.unpack_samples(tdata) for tdata, _, _ in snapshot_beats(0, 0, level=level)]
    return model.beam_powers(rows)


stream = []
stream += snapshot_beats(3, 0)
stream += snapshot_beats(3, 0, count=3, tlast_at=3)
stream += snapshot_beats(3, 0, count=8, tlast_at=8)
stream += snapshot_beats(3, 1, user_change=1)
stream += snapshot_beats(3, 1)
stream += snapshot_beats(4, 0)
stream += snapshot_beats(5, 1)
block = model.Block(configs=[0x704, 0x000, 0x102]).run(stream)
expect(block.framing_errors == 4, f"framing errors {block.framing_errors}, expected 4")
expect(block.good_snapshots == 4, f"good snapshots {block.good_snapshots}, expected 4")
expect(block.band_index == 3, f"bands started {block.band_index}, expected 3")
expect([result["ue"] for result in block.band_results] == [3, 5], "reported UEs")
expect([result["depth_m1"] for result in block.band_results] == [7, 1], "report depths")
expect(len(block.reports) == 10, f"report beats {len(block.reports)}, expected 10")
expect(block.framed_snapshots == 7, f"framed snapshots {block.framed_snapshots}, expected 7")
print("Block: framing rules on a short stream")


def expect_band(block, band, ue, config, what):
    weight, depth_m1 = model.config_fields(config)
    result = block.band_results[band] if band < len(block.band_results) else {}
    found = (result.get("ue"), result.get("weight"), result.get("depth_m1"))
    expect(found == (ue, weight, depth_m1),
           f"{what}: band {band} reports (UE, weight, depth - 1) {found}, expected {(ue, weight, depth_m1)}")


# UE 4 in the middle of a UE 3 band opens a band of its own
stream = snapshot_beats(4, 1)
stream += snapshot_beats(3, 0)
stream += snapshot_beats(4, 0, count=3, tlast_at=3)
stream += snapshot_beats(4, 1, level=40)
block = model.Block(configs=[0x704, 0x102, 0x607]).run(stream)
expect(block.band_index == 3, f"UE change: bands started {block.band_index}, expected 3")
expect(block.framing_errors == 2, f"UE change: framing errors {block.framing_errors}, expected 2")
expect_band(block, 0, 4, 0x704, "UE change")
expect_band(block, 1, 4, 0x607, "UE change")
expect(len(block.reports) == 15, f"UE change: report beats {len(block.reports)}, expected 15")

first = block.band_results[0]["sums"]
loaded = [model.average_update(0, total, 4, False) for total in first]
powers = snapshot_powers(40)
expected = [model.average_update(stored, power, 7, True) for stored, power in zip(loaded, powers)]
expect(expected != [model.average_update(stored, power, 2, True) for stored, power in zip(loaded, powers)],
       "UE change: weights 7 and 2 give the same average")
expect(block.averages[4] == expected, "UE change: UE 4 average not updated at weight 7")

# A bad snapshot of another UE starts no band
stream = snapshot_beats(3, 0)
stream += snapshot_beats(4, 0, count=3, tlast_at=3)
stream += snapshot_beats(4, 1, user_change=2)
stream += snapshot_beats(3, 1)
block = model.Block(configs=[0x102, 0x607]).run(stream)
expect(block.band_index == 1, f"bad snapshot: bands started {block.band_index}, expected 1")
expect(block.framing_errors == 2, f"bad snapshot: framing errors {block.framing_errors}, expected 2")
expect_band(block, 0, 3, 0x102, "bad snapshot")
expect(block.band_results[0]["sums"] == [2 * power for power in snapshot_powers(1)], "bad snapshot: band sums")

# The 3,277th snapshot opens a band with the next configuration
stream = snapshot_beats(3, 0) * model.MAX_BAND_SNAPSHOTS + snapshot_beats(3, 1, level=40)
block = model.Block(configs=[0x102, 0x607]).run(stream)
expect(block.band_index == 2, f"3,277th snapshot: bands started {block.band_index}, expected 2")
expect(block.framing_errors == 1, f"3,277th snapshot: framing errors {block.framing_errors}, expected 1")
expect_band(block, 0, 3, 0x607, "3,277th snapshot")
expect(block.band_results[0]["sums"] == snapshot_powers(40), "3,277th snapshot: band sums")
expect(len(block.reports) == 7, f"3,277th snapshot: report beats {len(block.reports)}, expected 7")
print("Block: bands opened by a UE change or a 3,277th snapshot take the next configuration")

# word packing
for _ in range(200):
    row = [(int(i), int(q)) for i, q in rng.integers(-2048, 2048, size=(10, 2))]
    expect(model.unpack_samples(model.pack_samples(row)) == row, "sample packing does not round-trip")
    expect(model.unpack_samples(model.pack_column_input(row))[8] == row[1], "column input map packing")

# cycle estimate, recurrence against closed form on a symbol of zero samples
zero = model.pack_samples([(0, 0)] * 10)
symbol = []
for ue in range(64):
    for snapshot in range(52 if ue < 12 else 51):
        eob = int(snapshot == (51 if ue < 12 else 50))
        symbol += [(zero, ue | (eob << 6), int(row == 5)) for row in range(6)]
block = model.Block().run(symbol)
for lanes in (1, 2):
    estimate = block.cycle_estimate(lanes)
    closed = model.symbol_cycles(len(symbol), block.good_snapshots, 8, lanes)
    expect(estimate == closed, f"LANES = {lanes}: cycle estimate {estimate}, closed form {closed}")
    print(f"cycle estimate, 273-PRB symbol, LANES = {lanes}: {estimate} cycles")

print(f"{len(failures)} failures, {time.time() - start:.1f} s")
sys.exit(1 if failures else 0)
