# Bit-exact reference model of the sounding beam selector

ROWS = 6
COLUMNS = 10
BEAMS = 60
TOP_BEAMS = 8
UE_COUNT = 64
MAX_BAND_SNAPSHOTS = 3276
SAMPLE_MIN = -2048
SAMPLE_MAX = 2047

# Good-Thomas maps, indexed by position 5 n1 + n2 (column) or 3 n1 + n2 (row)
COLUMN_INPUT_MAP = (0, 2, 4, 6, 8, 5, 7, 9, 1, 3)
COLUMN_OUTPUT_MAP = (0, 6, 2, 8, 4, 5, 1, 7, 3, 9)
ROW_INPUT_MAP = (0, 2, 4, 3, 5, 1)
ROW_OUTPUT_MAP = (0, 4, 2, 3, 1, 5)

# Winograd constants, scaled by 2^14
RADIX5_C1 = -20480
RADIX5_C2 = 9159
RADIX5_C3 = 15582
RADIX5_C4 = 25212
RADIX5_C5 = 5952
RADIX3_C1 = -24576
RADIX3_C2 = 14189

COLUMN_SHIFT = 18
ROW_SHIFT = 14

AVERAGE_BITS = 25
MANTISSA_BITS = 20
FRACTION_BITS = 10

# Cycle estimate. FRONT_LATENCY runs from the cycle in which a snapshot's
# last beat is accepted to its first lane step, BACK_LATENCY from the last
# lane step of a band to the first beat of its report.
FRONT_LATENCY = 24
BACK_LATENCY = 96
PIPELINE_LATENCY = FRONT_LATENCY + BACK_LATENCY
AVERAGER_CYCLES = 40


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_range(value, bits, what):
    limit = 1 << (bits - 1)
    if not -limit <= value < limit:
        raise ValueError(f"{what} {value} outside {bits}-bit signed range")


# complex pairs

def complex_add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def complex_sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def complex_scale(constant, a):
    return (constant * a[0], constant * a[1])


def times_minus_j(constant, a):
    return (constant * a[1], -constant * a[0])


def times_plus_j(constant, a):
    return (-constant * a[1], constant * a[0])


# Winograd modules, unrounded outputs scaled by 2^14

def winograd5(z):
    t1 = complex_add(z[1], z[4])
    t2 = complex_add(z[2], z[3])
    t3 = complex_sub(z[1], z[4])
    t4 = complex_sub(z[3], z[2])
    t5 = complex_add(t1, t2)

    m0 = complex_scale(1 << 14, complex_add(z[0], t5))
    m1 = complex_scale(RADIX5_C1, t5)
    m2 = complex_scale(RADIX5_C2, complex_sub(t1, t2))
    m3 = times_minus_j(RADIX5_C3, complex_add(t3, t4))
    m4 = times_minus_j(RADIX5_C4, t4)
    m5 = times_plus_j(RADIX5_C5, t3)

    s1 = complex_add(m0, m1)
    s2 = complex_add(s1, m2)
    s4 = complex_sub(s1, m2)
    s3 = complex_sub(m3, m4)
    s5 = complex_add(m3, m5)
    return [m0, complex_add(s2, s3), complex_add(s4, s5), complex_sub(s4, s5), complex_sub(s2, s3)]


def winograd3(z):
    t1 = complex_add(z[1], z[2])
    m0 = complex_scale(1 << 14, complex_add(z[0], t1))
    m1 = complex_scale(RADIX3_C1, t1)
    m2 = times_minus_j(RADIX3_C2, complex_sub(z[1], z[2]))
    s1 = complex_add(m0, m1)
    return [m0, complex_add(s1, m2), complex_sub(s1, m2)]


def column_stage(row):
    """Unrounded column outputs in natural bin order, scaled by 2^18 / 16."""
    for sample in row:
        check_range(sample[0], 12, "sample")
        check_range(sample[1], 12, "sample")
    mapped = [row[column] for column in COLUMN_INPUT_MAP]
    bins = [None] * COLUMNS
    for k1 in range(2):
        if k1 == 0:
            z = [complex_add(mapped[n2], mapped[5 + n2]) for n2 in range(5)]
        else:
            z = [complex_sub(mapped[n2], mapped[5 + n2]) for n2 in range(5)]
        for k2, value in enumerate(winograd5(z)):
            bins[COLUMN_OUTPUT_MAP[5 * k1 + k2]] = value
    return bins


def column_dft10(row):
    bins = []
    for value in column_stage(row):
        result = (round_shift(value[0], COLUMN_SHIFT), round_shift(value[1], COLUMN_SHIFT))
        check_range(result[0], 12, "column output")
        check_range(result[1], 12, "column output")
        bins.append(result)
    return bins


def row_stage(col):
    """Unrounded row outputs in kr order, scaled by 2^14."""
    for value in col:
        check_range(value[0], 12, "row input")
        check_range(value[1], 12, "row input")
    mapped = [col[row] for row in ROW_INPUT_MAP]
    beams = [None] * ROWS
    for k1 in range(2):
        if k1 == 0:
            z = [complex_add(mapped[n2], mapped[3 + n2]) for n2 in range(3)]
        else:
            z = [complex_sub(mapped[n2], mapped[3 + n2]) for n2 in range(3)]
        for k2, value in enumerate(winograd3(z)):
            beams[ROW_OUTPUT_MAP[3 * k1 + k2]] = value
    return beams


def row_dft6(col):
    beams = []
    for value in row_stage(col):
        result = (round_shift(value[0], ROW_SHIFT), round_shift(value[1], ROW_SHIFT))
        check_range(result[0], 16, "row output")
        check_range(result[1], 16, "row output")
        beams.append(result)
    return beams


def beam_amplitudes(snapshot):
    """Row outputs of a snapshot, indexed by beam b = 10 kr + kc."""
    bins = [column_dft10(row) for row in snapshot]
    amplitudes = [None] * BEAMS
    for kc in range(COLUMNS):
        for kr, value in enumerate(row_dft6([bins[r][kc] for r in range(ROWS)])):
            amplitudes[10 * kr + kc] = value
    return amplitudes


def beam_powers(snapshot):
    return [i * i + q * q for i, q in beam_amplitudes(snapshot)]


# averages

def float_to_fixed(word):
    exponent = word >> MANTISSA_BITS
    mantissa = word & ((1 << MANTISSA_BITS) - 1)
    if exponent == 0:
        return mantissa
    return ((1 << MANTISSA_BITS) + mantissa) << (exponent - 1)


def fixed_to_float(value):
    if value < 0:
        raise ValueError("negative average")
    if value < 1 << MANTISSA_BITS:
        return value
    lead = value.bit_length() - 1
    shift = lead - MANTISSA_BITS
    rounded = round_shift(value, shift) if shift else value
    if rounded == 1 << (MANTISSA_BITS + 1):
        rounded >>= 1
        lead += 1
    exponent = lead - (MANTISSA_BITS - 1)
    if exponent > 31:
        raise ValueError("average exponent overflow")
    return (exponent << MANTISSA_BITS) | (rounded - (1 << MANTISSA_BITS))


def average_update(avg25, band_sum, weight, valid):
    target = band_sum << FRACTION_BITS
    if not valid:
        return fixed_to_float(target)
    stored = float_to_fixed(avg25)
    half = (1 << (weight - 1)) if weight else 0
    return fixed_to_float(stored + ((target - stored + half) >> weight))


def topk(averages60):
    keys = sorted(((average << 6) | (63 - beam) for beam, average in enumerate(averages60)), reverse=True)
    return [63 - (key & 63) for key in keys[:TOP_BEAMS]]


def report_beats(ue, depth_m1, ranked_beams, ranked_averages, seq):
    beats = []
    depth = depth_m1 + 1
    for rank in range(depth):
        word = ranked_averages[rank] & ((1 << AVERAGE_BITS) - 1)
        word |= ranked_beams[rank] << 32
        word |= rank << 40
        word |= ue << 48
        word |= (seq & 0xFF) << 56
        beats.append((int(rank == depth - 1), word))
    return beats


# word layouts

def make_tag(ue, eob, weight, depth_m1):
    return (depth_m1 << 11) | (weight << 7) | (eob << 6) | ue


def pack_samples(row):
    word = 0
    for column, (i, q) in enumerate(row):
        word |= ((i & 0xFFF) | ((q & 0xFFF) << 12)) << (24 * column)
    return word


def unpack_samples(tdata):
    return [(to_signed(tdata >> (24 * column), 12), to_signed(tdata >> (24 * column + 12), 12))
            for column in range(COLUMNS)]


def pack_bins(bins, tag=0):
    return pack_samples(bins) | (tag << 240)


def pack_column_input(row):
    return pack_samples([row[column] for column in COLUMN_INPUT_MAP])


def pack_lane(col):
    return pack_samples([col[row] for row in ROW_INPUT_MAP])


def pack_beams(beams):
    word = 0
    for kr, (i, q) in enumerate(beams):
        word |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * kr)
    return word


def pack_powers(powers):
    word = 0
    for kr, power in enumerate(powers):
        word |= power << (30 * kr)
    return word


def config_fields(config):
    return config & 0xF, (config >> 8) & 0x7


class Block:
    """Beat-level model of the block from core reset.

    configs is the CONFIG value of each band in band order, dropped bands
    included, or one value for every band. bist_after holds the framed
    snapshot indices during which BIST is requested; every UE's average is
    invalid after that snapshot.
    """

    def __init__(self, configs=0x704, bist_after=()):
        self.configs = configs
        self.bist_after = set(bist_after)

        # ingest
        self.beat_count = 0
        self.rows = []
        self.group_user = 0
        self.user_mismatch = False
        self.dropping = False
        self.framed_snapshots = 0
        self.good_snapshots = 0
        self.band_index = 0
        self.band_config = None
        self.framing_errors = 0

        # accumulator
        self.open_ue = None
        self.open_count = 0
        self.sums = [0] * BEAMS

        # averager, top-k and report
        self.averages = [[0] * BEAMS for _ in range(UE_COUNT)]
        self.valid = [False] * UE_COUNT
        self.reports = []
        self.band_results = []
        self.report_count = 0

        # per good snapshot: cycle of its last beat and depth of the report it closes (0 if none)
        self.timing = []

    def next_config(self):
        if isinstance(self.configs, int):
            return self.configs
        return self.configs[self.band_index]

    def beat(self, tdata, tuser, tlast):
        cycle = self.beat_count
        self.beat_count += 1
        if self.dropping:
            if tlast:
                self.dropping = False
            return

        if not self.rows:
            self.group_user = tuser
            self.user_mismatch = False
        elif tuser != self.group_user:
            self.user_mismatch = True
        self.rows.append(tdata)
        if not tlast and len(self.rows) < ROWS:
            return

        index = self.framed_snapshots
        self.framed_snapshots += 1
        if not tlast:
            self.dropping = True
        if tlast and len(self.rows) == ROWS and not self.user_mismatch:
            self.snapshot(self.rows, self.group_user, cycle)
        else:
            self.framing_errors += 1
        self.rows = []

        if index in self.bist_after:
            self.valid = [False] * UE_COUNT

    def run(self, beats):
        for tdata, tuser, tlast in beats:
            self.beat(tdata, tuser, tlast)
        return self

    def snapshot(self, rows, tuser, cycle):
        ue = tuser & 0x3F
        eob = (tuser >> 6) & 1
        self.good_snapshots += 1
        powers = beam_powers([unpack_samples(tdata) for tdata in rows])

        # Another UE or a 3,277th snapshot drops the open band and starts a
        # new one, which takes the next configuration like any other band.
        if self.open_ue == ue and self.open_count < MAX_BAND_SNAPSHOTS:
            self.sums = [total + power for total, power in zip(self.sums, powers)]
            self.open_count += 1
        else:
            if self.open_ue is not None:
                self.framing_errors += 1
            self.band_config = self.next_config()
            self.band_index += 1
            self.sums = powers
            self.open_count = 1
        self.open_ue = ue

        depth = 0
        if eob:
            weight, depth_m1 = config_fields(self.band_config)
            self.close_band(ue, self.sums, weight, depth_m1)
            self.open_ue = None
            depth = depth_m1 + 1
        self.timing.append((cycle, depth))

    def close_band(self, ue, sums, weight, depth_m1):
        stored = self.averages[ue]
        updated = [average_update(stored[beam], sums[beam], weight, self.valid[ue]) for beam in range(BEAMS)]
        self.averages[ue] = updated
        self.valid[ue] = True

        ranked = topk(updated)
        values = [updated[beam] for beam in ranked]
        self.band_results.append({"ue": ue, "weight": weight, "depth_m1": depth_m1,
                                  "beams": ranked, "averages": values, "sums": list(sums)})
        self.reports.extend(report_beats(ue, depth_m1, ranked, values, self.report_count))
        self.report_count += 1

    @property
    def status_word(self):
        return (min(self.framing_errors, 0xFFFF) << 16) | (self.report_count & 0xFFFF)

    def cycle_estimate(self, lanes):
        """Cycles from the first accepted beat to the last report beat, both counted."""
        steps = COLUMNS // lanes
        lane_free = 0
        band_ready = None
        report_free = 0
        for last_beat, depth in self.timing:
            start = max(last_beat + FRONT_LATENCY, lane_free)
            lane_free = start + steps
            if not depth:
                continue
            ready = lane_free - 1 + BACK_LATENCY
            if band_ready is not None:
                ready = max(ready, band_ready + AVERAGER_CYCLES)
            band_ready = ready
            report_free = max(ready, report_free) + depth
        return report_free


def symbol_cycles(beats, good_snapshots, last_depth, lanes):
    """Closed form of Block.cycle_estimate for a stream whose lanes are either input-bound or never starved."""
    steps = COLUMNS // lanes
    return max(beats - 1, ROWS - 1 + steps * (good_snapshots - 1)) + steps + PIPELINE_LATENCY + last_depth - 1
