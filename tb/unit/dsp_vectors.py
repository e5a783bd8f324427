#!/usr/bin/env python3
# Writes the unit-test vectors of column_dft10, row_dft6 and beam_power from the reference model
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import beam_model as model  # noqa: E402

SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
AMPLITUDE_BITS = 16
POWER_BITS = 30


def write_hex(path, words, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        for word in words:
            assert 0 <= word < 1 << bits
            handle.write(f"{word:0{digits}x}\n")


def random_samples(rng, count):
    return [(rng.randint(SAMPLE_MIN, SAMPLE_MAX), rng.randint(SAMPLE_MIN, SAMPLE_MAX)) for _ in range(count)]


def extreme_inputs(stage, count):
    """For every output component, the full-scale inputs that drive it to its largest and smallest value."""
    basis = []
    for index in range(2 * count):
        samples = [(0, 0)] * count
        samples[index // 2] = (1, 0) if index % 2 == 0 else (0, 1)
        basis.append(stage(samples))
    patterns = []
    for output in range(len(basis[0])):
        for part in range(2):
            weights = [basis[index][output][part] for index in range(2 * count)]
            for sign in (1, -1):
                values = [SAMPLE_MAX if sign * weight > 0 else SAMPLE_MIN for weight in weights]
                patterns.append([(values[2 * n], values[2 * n + 1]) for n in range(count)])
    return patterns


def corner_inputs(count, stage):
    """Full-scale patterns, impulses, all-equal rows and the extremes of every output."""
    levels = (SAMPLE_MIN, SAMPLE_MAX, -1, 1, 0)
    rows = []
    for i in levels:
        for q in levels:
            rows.append([(i, q)] * count)
    for n in range(count):
        for value in ((SAMPLE_MIN, 0), (SAMPLE_MAX, 0), (0, SAMPLE_MIN), (0, SAMPLE_MAX),
                      (SAMPLE_MIN, SAMPLE_MIN), (SAMPLE_MAX, SAMPLE_MAX), (SAMPLE_MIN, SAMPLE_MAX)):
            row = [(0, 0)] * count
            row[n] = value
            rows.append(row)
    rows.append([(SAMPLE_MIN if n % 2 else SAMPLE_MAX, SAMPLE_MAX if n % 2 else SAMPLE_MIN) for n in range(count)])
    rows.append([(SAMPLE_MAX if n % 2 else SAMPLE_MIN, SAMPLE_MIN if n % 2 else SAMPLE_MAX) for n in range(count)])
    rows.extend(extreme_inputs(stage, count))
    return rows


def power_pairs(rng, count, row_outputs):
    """Amplitude pairs: the row module's own extremes, corners of the 30-bit range and random pairs."""
    limit = 1 << (AMPLITUDE_BITS - 1)
    pairs = list(row_outputs)
    for i in (0, 1, -1, 17378, -17378, 23170, -23170, 32767, -32767):
        for q in (0, 1, -1, 17378, -17378, 23170, -23170):
            if i * i + q * q < 1 << POWER_BITS:
                pairs.append((i, q))
    while len(pairs) < count:
        i = rng.randint(-limit, limit - 1)
        q = rng.randint(-limit, limit - 1)
        if i * i + q * q < 1 << POWER_BITS:
            pairs.append((i, q))
    return pairs


def main():
    parser = argparse.ArgumentParser(description="unit-test vectors of the column, row and power units")
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=25000, help="random vectors per unit")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.directory, exist_ok=True)

    # column module: natural column order in the model, input-map order at the port
    rows = corner_inputs(model.COLUMNS, model.column_stage)
    rows += [random_samples(rng, model.COLUMNS) for _ in range(arguments.random)]
    column_in = [model.pack_column_input(row) for row in rows]
    column_out = [model.pack_samples(model.column_dft10(row)) for row in rows]

    # row module: natural row order in the model, 6-point input order at the port
    columns = corner_inputs(model.ROWS, model.row_stage)
    columns += [random_samples(rng, model.ROWS) for _ in range(arguments.random)]
    row_in = [model.pack_lane(column) for column in columns]
    row_results = [model.row_dft6(column) for column in columns]
    row_out = [model.pack_beams(beams) for beams in row_results]

    # beam power on six amplitude pairs a word
    extremes = [pair for beams in row_results[:len(columns) - arguments.random] for pair in beams]
    pairs = power_pairs(rng, model.ROWS * arguments.random + len(extremes), extremes)
    pairs += [(0, 0)] * (-len(pairs) % model.ROWS)
    beams = [pairs[start:start + model.ROWS] for start in range(0, len(pairs), model.ROWS)]
    power_in = [model.pack_beams(group) for group in beams]
    power_out = [model.pack_powers([i * i + q * q for i, q in group]) for group in beams]

    write_hex(os.path.join(arguments.directory, "column_in.hex"), column_in, 240)
    write_hex(os.path.join(arguments.directory, "column_out.hex"), column_out, 240)
    write_hex(os.path.join(arguments.directory, "row_in.hex"), row_in, 144)
    write_hex(os.path.join(arguments.directory, "row_out.hex"), row_out, 192)
    write_hex(os.path.join(arguments.directory, "power_in.hex"), power_in, 192)
    write_hex(os.path.join(arguments.directory, "power_out.hex"), power_out, 180)
    write_hex(os.path.join(arguments.directory, "counts.hex"), [len(column_in), len(row_in), len(power_in)], 32)
    print(f"{len(column_in)} column rows, {len(row_in)} row-module columns, {len(power_in)} power words "
          f"in {arguments.directory}")


if __name__ == "__main__":
    main()
