#!/usr/bin/env python3
# Writes the unit-test vectors of the accumulator, averager, top-k and report units
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import beam_model as model  # noqa: E402

POWER_BITS = 30
SUM_BITS = 41
AVERAGE_BITS = 25
POWER_LIMIT = 604_000_000
SATURATED = (1 << AVERAGE_BITS) - 1


def pack(fields):
    """Packs (value, width) pairs, the first pair in the least significant bits."""
    word = 0
    offset = 0
    for value, width in fields:
        assert 0 <= value < 1 << width, (value, width)
        word |= value << offset
        offset += width
    return word, offset


def write_hex(directory, name, words):
    digits = None
    with open(os.path.join(directory, name + ".hex"), "w") as handle:
        for word, width in words:
            digits = (width + 3) // 4
            handle.write(f"{word:0{digits}x}\n")
    with open(os.path.join(directory, name + "_count.hex"), "w") as handle:
        handle.write(f"{len(words):08x}\n")


def update(stored, band_sum, weight, valid):
    """The model's update, or saturation where the model cannot encode the result."""
    try:
        return model.average_update(stored, band_sum, weight, valid)
    except ValueError:
        return SATURATED


# Accumulator

class AccumulatorRules:
    """Load, add and discard rules of the accumulator, snapshot by snapshot."""

    def __init__(self):
        self.open_ue = None
        self.count = 0
        self.sums = [0] * model.BEAMS

    def snapshot(self, ue, eob, powers):
        discard = False
        if self.open_ue is None:
            self.sums = list(powers)
            self.count = 1
        elif self.open_ue == ue and self.count < model.MAX_BAND_SNAPSHOTS:
            self.sums = [total + power for total, power in zip(self.sums, powers)]
            self.count += 1
        else:
            discard = True
            self.sums = list(powers)
            self.count = 1
        self.open_ue = ue
        closed = None
        if eob:
            closed = list(self.sums)
            self.open_ue = None
        return discard, closed


def random_row(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(model.COLUMNS)]


def model_snapshots(rng, bands):
    """Snapshots with real samples, their powers from the model, checked against the block model."""
    beats = []
    plan = []
    for band in range(bands):
        ue = rng.randrange(4)
        length = rng.choice([1, 1, 2, 3, 5, 8, 13])
        # a changed UE without end of band drops the open band
        for index in range(length):
            if band % 7 == 3 and index == length - 1:
                eob = 0
            else:
                eob = int(index == length - 1)
            amplitude = rng.choice([3, 40, 700, 2047])
            rows = [random_row(rng, amplitude) for _ in range(model.ROWS)]
            plan.append((ue, eob, rows))
            for row_index, row in enumerate(rows):
                tuser = (eob << 6) | ue
                beats.append((model.pack_samples(row), tuser, int(row_index == model.ROWS - 1)))
    return beats, plan


def accumulator_vectors(rng, directory):
    snapshots = []
    handovers = []
    rules = AccumulatorRules()
    discards = 0

    def add(ue, eob, weight, depth_m1, powers):
        nonlocal discards
        discard, closed = rules.snapshot(ue, eob, powers)
        discards += discard
        tag = model.make_tag(ue, eob, weight, depth_m1)
        fields = [(power, POWER_BITS) for power in powers] + [(tag, 14), (int(discard), 1)]
        snapshots.append(pack(fields))
        if closed is not None:
            sum_fields = [(total, SUM_BITS) for total in closed] + [(depth_m1, 3), (weight, 4), (ue, 6)]
            handovers.append(pack(sum_fields))

    # Powers of real snapshots. The configuration only travels in the tag here, so every
    # snapshot of a band carries the band's value as the block would.
    beats, plan = model_snapshots(rng, 40)
    block = model.Block(configs=0x704).run(beats)
    first_closed = len(handovers)
    for ue, eob, rows in plan:
        powers = model.beam_powers(rows)
        add(ue, eob, 4, 7, powers)
    model_sums = [result["sums"] for result in block.band_results]
    rule_sums = []
    for word, width in handovers[first_closed:]:
        rule_sums.append([(word >> (SUM_BITS * beam)) & ((1 << SUM_BITS) - 1) for beam in range(model.BEAMS)])
    assert model_sums == rule_sums, "accumulator rules disagree with the block model"
    assert block.framing_errors == discards, "discard count disagrees with the block model"

    # Random powers, full 30-bit range, short bands
    for band in range(60):
        ue = rng.randrange(64)
        length = rng.randint(1, 6)
        weight = rng.randrange(16)
        depth_m1 = rng.randrange(8)
        for index in range(length):
            eob = int(index == length - 1 and band % 9 != 4)
            powers = [rng.randrange(1 << POWER_BITS) for _ in range(model.BEAMS)]
            add(ue, eob, weight, depth_m1, powers)

    # One-snapshot bands back to back
    for band in range(12):
        powers = [rng.randrange(1 << POWER_BITS) for _ in range(model.BEAMS)]
        add(band % 3, 1, band % 16, band % 8, powers)

    # A band of the specification's limit at the largest power, which ends in end of band
    top = [POWER_LIMIT - rng.randrange(4) for _ in range(model.BEAMS)]
    for index in range(model.MAX_BAND_SNAPSHOTS):
        add(17, int(index == model.MAX_BAND_SNAPSHOTS - 1), 5, 3, top)

    # One snapshot more than the limit without end of band: the 3,277th starts a new band
    for index in range(model.MAX_BAND_SNAPSHOTS + 4):
        powers = [rng.randrange(1 << 12) for _ in range(model.BEAMS)]
        add(33, int(index == model.MAX_BAND_SNAPSHOTS + 3), 2, 1, powers)

    # The 3,277th snapshot carries end of band: a one-snapshot band
    for index in range(model.MAX_BAND_SNAPSHOTS + 1):
        powers = [rng.randrange(1 << 12) for _ in range(model.BEAMS)]
        add(40, int(index == model.MAX_BAND_SNAPSHOTS), 9, 6, powers)

    # UE change at a limit band
    for index in range(model.MAX_BAND_SNAPSHOTS):
        add(2, 0, 1, 0, [1] * model.BEAMS)
    add(3, 1, 1, 0, [rng.randrange(1 << POWER_BITS) for _ in range(model.BEAMS)])

    write_hex(directory, "acc_snapshots", snapshots)
    write_hex(directory, "acc_handovers", handovers)
    write_hex(directory, "acc_discards", [(discards, 32)])


# Averager

def edge_sums(rng):
    big = (1 << SUM_BITS) - (1 << 19) - 1
    choices = [0, 1, (1 << 10) - 1, 1 << 20, big, big - rng.randrange(1 << 20),
               rng.randrange(1 << SUM_BITS), POWER_LIMIT * model.MAX_BAND_SNAPSHOTS]
    return rng.choice(choices)


def average_vectors(rng, directory):
    bands = []
    results = []
    averages = [[0] * model.BEAMS for _ in range(model.UE_COUNT)]
    valid = [False] * model.UE_COUNT

    def band(ue, weight, depth_m1, sums, clear=False):
        nonlocal valid
        if clear:
            valid = [False] * model.UE_COUNT
        new = [update(averages[ue][beam], sums[beam], weight, valid[ue]) for beam in range(model.BEAMS)]
        averages[ue] = new
        valid[ue] = True
        fields = [(total, SUM_BITS) for total in sums] + [(depth_m1, 3), (weight, 4), (ue, 6), (int(clear), 1)]
        bands.append(pack(fields))
        results.append(pack([(value, AVERAGE_BITS) for value in new]))

    # Random bands over few UEs, so most are updates
    for index in range(300):
        ue = rng.randrange(6) if index % 5 else rng.randrange(64)
        scale = rng.choice([8, 20, 30, 38, 41])
        sums = [rng.randrange(1 << scale) for _ in range(model.BEAMS)]
        band(ue, rng.randrange(16), rng.randrange(8), sums)

    # Edges: weights 0 and 15, sums 0 and near 2^41, the same UE back to back
    for weight in (0, 15, 0, 15, 1, 14):
        for repeat in range(4):
            band(7, weight, 7, [edge_sums(rng) for _ in range(model.BEAMS)])
    band(8, 15, 2, [0] * model.BEAMS)
    band(8, 15, 2, [0] * model.BEAMS)
    band(8, 15, 2, [(1 << SUM_BITS) - (1 << 19) - 1] * model.BEAMS)
    band(8, 0, 2, [(1 << SUM_BITS) - (1 << 19) - 1] * model.BEAMS)
    band(8, 0, 2, [0] * model.BEAMS)

    # Valid mask cleared as after BIST: every UE loads again
    band(7, 5, 7, [rng.randrange(1 << 30) for _ in range(model.BEAMS)], clear=True)
    band(7, 5, 7, [rng.randrange(1 << 30) for _ in range(model.BEAMS)])
    band(9, 5, 7, [rng.randrange(1 << 30) for _ in range(model.BEAMS)])

    # Beyond the specification's sum limit the encoding saturates
    band(10, 3, 0, [(1 << SUM_BITS) - 1] * model.BEAMS)
    for index in range(40):
        ue = rng.randrange(4)
        band(ue, rng.choice([0, 15, rng.randrange(16)]), rng.randrange(8),
             [edge_sums(rng) for _ in range(model.BEAMS)])

    write_hex(directory, "avg_bands", bands)
    write_hex(directory, "avg_results", results)


def update_vectors(rng, directory):
    vectors = []
    for index in range(200_000):
        exponent = rng.randrange(32)
        stored = (exponent << 20) | rng.randrange(1 << 20)
        if index % 1000 == 0:
            # beyond the specification's sum limit, where the encoding saturates
            band_sum = (1 << SUM_BITS) - rng.randrange(1, 1 << 19)
        elif index % 3 == 0:
            band_sum = edge_sums(rng)
        else:
            band_sum = rng.randrange(1 << rng.randrange(1, SUM_BITS + 1))
        weight = rng.randrange(16)
        valid = int(rng.random() < 0.85)
        result = update(stored, band_sum, weight, valid)
        vectors.append(pack([(stored, AVERAGE_BITS), (band_sum, SUM_BITS), (weight, 4), (valid, 1), (result, AVERAGE_BITS)]))
    write_hex(directory, "upd_vectors", vectors)


# Top-k

def topk_vectors(rng, directory):
    bands = []
    results = []
    cases = []
    for index in range(400):
        kind = index % 8
        if kind == 0:
            values = [rng.randrange(1 << AVERAGE_BITS) for _ in range(model.BEAMS)]
        elif kind == 1:
            values = [rng.randrange(3) for _ in range(model.BEAMS)]
        elif kind == 2:
            values = [rng.choice([0, SATURATED, SATURATED - 1]) for _ in range(model.BEAMS)]
        elif kind == 3:
            level = rng.randrange(1 << AVERAGE_BITS)
            values = [level] * model.BEAMS
        elif kind == 4:
            values = [rng.randrange(1 << AVERAGE_BITS) for _ in range(model.BEAMS)]
            top = rng.randrange(1 << AVERAGE_BITS)
            for beam in rng.sample(range(model.BEAMS), 12):
                values[beam] = top
        elif kind == 5:
            # all eight from one word position, in rising beam order
            position = rng.randrange(5)
            values = [rng.randrange(1 << 10) for _ in range(model.BEAMS)]
            for word in range(12):
                values[5 * word + position] = (1 << 24) - 1 - word
        elif kind == 6:
            values = [(beam * 7919) % (1 << AVERAGE_BITS) for beam in range(model.BEAMS)]
            values.sort(reverse=bool(index % 16 < 8))
        else:
            values = [rng.randrange(16) << 20 for _ in range(model.BEAMS)]
        cases.append(values)
    for values in cases:
        ue = rng.randrange(64)
        depth_m1 = rng.randrange(8)
        ranked = model.topk(values)
        bands.append(pack([(value, AVERAGE_BITS) for value in values] + [(depth_m1, 3), (ue, 6)]))
        results.append(pack([(beam, 6) for beam in ranked] + [(values[beam], AVERAGE_BITS) for beam in ranked]
                            + [(depth_m1, 3), (ue, 6)]))
    write_hex(directory, "tk_bands", bands)
    write_hex(directory, "tk_results", results)


# Report

def report_vectors(rng, directory):
    results = []
    beats = []
    phase_counts = []
    for phase, count in enumerate((300, 40)):
        for sequence in range(count):
            ue = rng.randrange(64)
            depth_m1 = rng.randrange(8) if sequence % 4 else rng.choice([0, 7])
            values = [rng.randrange(1 << AVERAGE_BITS) for _ in range(model.BEAMS)]
            ranked = model.topk(values)
            ranked_values = [values[beam] for beam in ranked]
            results.append(pack([(beam, 6) for beam in ranked] + [(value, AVERAGE_BITS) for value in ranked_values]
                                + [(depth_m1, 3), (ue, 6)]))
            for last, word in model.report_beats(ue, depth_m1, ranked, ranked_values, sequence):
                beats.append(pack([(word, 64), (last, 1)]))
        phase_counts.append((count, 32))
    write_hex(directory, "rp_results", results)
    write_hex(directory, "rp_beats", beats)
    write_hex(directory, "rp_phases", phase_counts)


# Back half

def chain_vectors(rng, directory):
    """Snapshots with real samples through the block model, with its reports."""
    beats = []
    configs = []
    plan = []
    for band in range(70):
        ue = rng.randrange(5)
        length = rng.choice([1, 2, 3, 6, 12, 20])
        config = rng.choice([0x704, 0x000, 0x20F, 0x702, 0x105, 0x308])
        configs.append(config)
        weight, depth_m1 = model.config_fields(config)
        amplitude = rng.choice([2, 30, 500, 2047])
        for index in range(length):
            eob = int(index == length - 1)
            rows = [random_row(rng, amplitude) for _ in range(model.ROWS)]
            plan.append((ue, eob, weight, depth_m1, rows))
            for row_index, row in enumerate(rows):
                beats.append((model.pack_samples(row), (eob << 6) | ue, int(row_index == model.ROWS - 1)))
    block = model.Block(configs=configs).run(beats)
    snapshots = []
    for ue, eob, weight, depth_m1, rows in plan:
        tag = model.make_tag(ue, eob, weight, depth_m1)
        powers = model.beam_powers(rows)
        snapshots.append(pack([(power, POWER_BITS) for power in powers] + [(tag, 14), (0, 1)]))
    report = [pack([(word, 64), (last, 1)]) for last, word in block.reports]
    write_hex(directory, "chain_snapshots", snapshots)
    write_hex(directory, "chain_beats", report)


def main():
    parser = argparse.ArgumentParser(description="unit-test vectors of the back half")
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.directory, exist_ok=True)
    rng = random.Random(arguments.seed)
    accumulator_vectors(rng, arguments.directory)
    average_vectors(rng, arguments.directory)
    update_vectors(rng, arguments.directory)
    topk_vectors(rng, arguments.directory)
    report_vectors(rng, arguments.directory)
    chain_vectors(rng, arguments.directory)


if __name__ == "__main__":
    main()
