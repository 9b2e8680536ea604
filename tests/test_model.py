import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import rbin_model as model  # noqa: E402

RICE = [0] * 7 + [1] * 7 + [2] * 14 + [3] * 4
NEXT_STATE = [[0, 2], [2, 0], [1, 3], [3, 1]]
GROUP_START = [0, 1, 2, 3, 4, 6, 8, 12, 16, 24]


def up_right_diagonal(width, height):
    cells = [(x, y) for y in range(height) for x in range(width)]
    return sorted(cells, key=lambda cell: (cell[0] + cell[1], cell[0]))


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# word stream back to records

def split_words(ac):
    tus = []
    slots = []
    for tu_last, data in ac:
        slots.extend(field(data, 32 * s + 31, 32 * s) for s in range(8))
        if tu_last:
            tus.append(slots)
            slots = []
    assert not slots, "words after the last TU-last word"

    out = []
    for slots in tus:
        assert field(slots[-1], 31, 28) == model.TRAIL, "TRAIL is not in slot 7 of the last word"
        body = slots[:-1]
        while body and body[-1] == model.NULL:
            body.pop()
        assert len(slots) == 8 * (len(body) // 8 + 1), "TU takes more words than its records need"
        assert all(field(r, 31, 28) not in (model.NULL, model.TRAIL) for r in body), "NULL or TRAIL inside a TU"
        out.append((body, slots[-1]))
    return out


class RecordReader:
    def __init__(self, records):
        self.records = records
        self.index = 0
        self.bins = []
        self.context_bins = 0
        self.bypass_bins = 0
        self.loaded = []

    def take(self, *kinds):
        assert self.index < len(self.records), "records end early"
        record = self.records[self.index]
        assert field(record, 31, 28) in kinds, f"record {self.index} has type {field(record, 31, 28)}, expected {kinds}"
        self.index += 1
        return record

    def bypass_bit(self):
        if not self.bins:
            record = self.take(model.BYP)
            count = field(record, 27, 23)
            assert 1 <= count <= 23
            self.bins = [field(record, 22 - i, 22 - i) for i in range(count)]
            assert field(record, 22 - count, 0) == 0
            self.loaded.append(count)
        self.bypass_bins += 1
        return self.bins.pop(0)

    def bypass_value(self, length):
        value = 0
        for _ in range(length):
            value = value << 1 | self.bypass_bit()
        return value

    def codeword(self, rice):
        assert not self.bins, "codeword does not start a BYP record"
        start = self.bypass_bins
        self.loaded = []
        ones = 0
        while ones < 17 and self.bypass_bit():
            ones += 1
        if ones < 5:
            value = (ones << rice) + self.bypass_value(rice)
        elif ones < 17:
            value = (((1 << (ones - 5)) + 4) << rice) + self.bypass_value(ones - 5 + rice)
        else:
            value = (4100 << rice) + self.bypass_value(15)
        length = self.bypass_bins - start
        assert not self.bins, "codeword does not end its BYP record"
        assert self.loaded in ([length], [23, length - 23]), "codeword split at the wrong bin"
        assert length <= 32
        return value, length


def parse_tu(records, log2w, log2h, log2zw, log2zh, chroma, dq):
    reader = RecordReader(records)
    width = 1 << log2zw
    height = 1 << log2zh

    last = reader.take(model.LAST)
    assert (field(last, 11, 9), field(last, 8, 6), field(last, 5, 5)) == (log2w, log2h, chroma)
    position = []
    for prefix, zero, suffix, log2_size in ((field(last, 27, 24), field(last, 19, 19), field(last, 17, 15), log2zw),
                                            (field(last, 23, 20), field(last, 18, 18), field(last, 14, 12), log2zh)):
        c_max = 2 * log2_size - 1
        assert prefix <= c_max and zero == int(prefix < c_max)
        reader.context_bins += prefix + zero
        if prefix > 3:
            length = (prefix >> 1) - 1
            assert suffix < 1 << length
            reader.bypass_bins += length
            position.append(GROUP_START[prefix] + suffix)
        else:
            assert suffix == 0
            position.append(prefix)
    last_x, last_y = position
    assert last_x < width and last_y < height

    groups = up_right_diagonal(width // 4, height // 4)
    inner = up_right_diagonal(4, 4)
    coordinates = [(4 * gx + px, 4 * gy + py) for gx, gy in groups for px, py in inner]
    last_index = coordinates.index((last_x, last_y))
    last_group = last_index // 16

    levels = {}
    pass1 = {}
    group_coded = {}
    state = 0

    def neighbours(x, y):
        for dx, dy in ((1, 0), (2, 0), (0, 1), (0, 2), (1, 1)):
            if x + dx < (1 << log2w) and y + dy < (1 << log2h):
                yield x + dx, y + dy

    def template_sum(x, y):
        return sum(abs(levels.get(cell, 0)) for cell in neighbours(x, y))

    def sig_context(x, y):
        near = min((sum(pass1.get(cell, 0) for cell in neighbours(x, y)) + 1) >> 1, 3)
        if chroma:
            return 36 + 8 * max(0, state - 1) + near + (4 if x + y < 2 else 0)
        return 12 * max(0, state - 1) + near + (8 if x + y < 2 else 4 if x + y < 5 else 0)

    def gtx_context(x, y):
        if (x, y) == (last_x, last_y):
            return 21 if chroma else 0
        near = [pass1.get(cell, 0) for cell in neighbours(x, y)]
        offset = min(sum(near) - sum(1 for value in near if value), 4)
        if chroma:
            return 22 + offset + (5 if x + y == 0 else 0)
        return 1 + offset + (15 if x + y == 0 else 10 if x + y < 3 else 5 if x + y < 10 else 0)

    budget = (7 << (log2zw + log2zh)) >> 2
    for group in range(last_group, -1, -1):
        gx, gy = groups[group]
        coded = 1
        infer_dc = False
        if 0 < group < last_group:
            record = reader.take(model.SBF)
            coded = field(record, 27, 27)
            near = group_coded.get((gx + 1, gy), 0) + group_coded.get((gx, gy + 1), 0)
            assert field(record, 26, 25) == min(near, 1) + 2 * chroma
            assert field(record, 24, 0) == 0
            reader.context_bins += 1
            infer_dc = True
        group_coded[(gx, gy)] = coded
        first = last_index % 16 if group == last_group else 15
        cells = coordinates[16 * group:16 * group + 16]
        greater3 = {}
        run = []
        short_run = False
        short_run_done = False

        # pass 1
        n = first
        while n >= 0 and budget >= 4:
            cell = cells[n]
            sig = 0
            if coded:
                if cell == (last_x, last_y) or (n == 0 and infer_dc):
                    record = reader.take(model.COEF)
                    assert field(record, 27, 21) == 0
                    sig = 1
                else:
                    if not run:
                        record = reader.take(model.ZRUN, model.COEF)
                        if field(record, 31, 28) == model.ZRUN:
                            assert not short_run_done, "a zero run of fewer than four bins was closed early"
                            count = field(record, 27, 26) + 1
                            assert field(record, 25, 24) == 0
                            assert count == 4 or field(record, 23 - 6 * count, 0) == 0
                            run = [field(record, 23 - 6 * j, 18 - 6 * j) for j in range(count)]
                            short_run = count < 4
                        else:
                            assert field(record, 27, 27) == 1
                            assert field(record, 26, 21) == sig_context(*cell)
                            sig = 1
                            infer_dc = False
                    if not sig:
                        assert run.pop(0) == sig_context(*cell)
                        short_run_done = short_run and not run
                    budget -= 1
                    reader.context_bins += 1
            value = 0
            if sig:
                short_run_done = False
                assert field(record, 20, 16) == gtx_context(*cell)
                gt1 = field(record, 15, 15)
                parity = field(record, 14, 14)
                gt3 = field(record, 13, 13)
                assert field(record, 12, 0) == 0
                budget -= 1
                reader.context_bins += 1
                if gt1:
                    budget -= 2
                    reader.context_bins += 2
                else:
                    assert parity == 0 and gt3 == 0
                value = 1 + parity + gt1 + 2 * gt3
                greater3[n] = gt3
            pass1[cell] = value
            levels[cell] = value
            if dq:
                state = NEXT_STATE[state][value & 1]
            n -= 1
        assert not run, "zero run crosses the end of the pass-1 region"

        # abs_remainder
        for k in range(first, n, -1):
            if greater3.get(k):
                x, y = cells[k]
                remainder, _ = reader.codeword(RICE[min(max(template_sum(x, y) - 20, 0), 31)])
                levels[(x, y)] += 2 * remainder

        # dec_abs_level
        for k in range(n, -1, -1):
            x, y = cells[k]
            level = 0
            if coded:
                rice = RICE[min(template_sum(x, y), 31)]
                zero_pos = (1 if state < 2 else 2) << rice
                value, _ = reader.codeword(rice)
                level = 0 if value == zero_pos else value + 1 if value < zero_pos else value
            levels[(x, y)] = level
            if dq:
                state = NEXT_STATE[state][level & 1]

        # signs
        nonzero = [cells[k] for k in range(15, -1, -1) if levels.get(cells[k], 0)]
        if nonzero:
            record = reader.take(model.SIGN)
            assert field(record, 27, 23) == len(nonzero)
            assert field(record, 6, 0) == 0
            for i, cell in enumerate(nonzero):
                if field(record, 22 - i, 22 - i):
                    levels[cell] = -levels[cell]
                reader.bypass_bins += 1

    assert reader.index == len(records), "records left after the TU"
    grid = [[levels.get((x, y), 0) for x in range(width)] for y in range(height)]
    return grid, reader.context_bins, reader.bypass_bins


def check_round_trip(tus):
    stream = model.run_stream(tus)
    parsed = split_words(stream.ac)
    assert len(parsed) == len(tus)
    rc = []
    context_sum = 0
    bypass_sum = 0
    for tu, (records, trail) in zip(tus, parsed):
        assert field(trail, 27, 27) == tu.ctu_end
        if tu.empty:
            assert records == [] and field(trail, 26, 0) == 0
            context_bins = bypass_bins = 0
        else:
            grid, context_bins, bypass_bins = parse_tu(records, tu.log2w, tu.log2h, tu.log2zw, tu.log2zh,
                                                       tu.chroma, tu.dq)
            assert grid == tu.levels
            assert (field(trail, 26, 16), field(trail, 15, 0)) == (context_bins, bypass_bins)
        context_sum = min(context_sum + context_bins, 65535)
        bypass_sum = min(bypass_sum + bypass_bins, 65535)
        if tu.ctu_end:
            rc.append(context_sum << 16 | bypass_sum)
            context_sum = bypass_sum = 0
    assert rc == stream.rc


def random_tu(rng):
    log2w = rng.randint(2, 6)
    log2h = rng.randint(2, 6)
    log2zw = min(log2w, 5)
    log2zh = min(log2h, 5)
    chroma = rng.randint(0, 1)
    if not chroma and rng.random() < 0.15:
        if log2w == 5 and log2h < 6:
            log2zw = 4
        if log2h == 5 and log2w < 6:
            log2zh = 4
    width = 1 << log2zw
    height = 1 << log2zh
    levels = [[0] * width for _ in range(height)]
    density = rng.choice([0.05, 0.3, 0.7, 1.0])
    cutoff = rng.randint(0, width + height - 2)
    for x in range(width):
        for y in range(height):
            if x + y <= cutoff and rng.random() < density:
                magnitude = rng.choice([1, 1, 1, 2, 2, 3, 4, 5, 6, 9, 17, 40])
                if rng.random() < 0.03:
                    magnitude = rng.randint(100, 32767)
                if rng.random() < 0.01:
                    magnitude = 32768
                levels[y][x] = -magnitude if rng.random() < 0.5 else magnitude
                if levels[y][x] == 32768:
                    levels[y][x] = -32768
    if not any(any(row) for row in levels):
        levels[rng.randrange(height)][rng.randrange(width)] = rng.choice([1, -1, 3])
    return model.make_tu(log2w, log2h, levels, log2zw, log2zh, chroma=chroma, dq=int(rng.random() < 0.7),
                         ctu_end=int(rng.random() < 0.3))


def test_round_trip_random():
    rng = random.Random(2610)
    tus = [random_tu(rng) for _ in range(300)]
    tus.insert(50, model.empty_tu())
    tus.append(model.empty_tu())
    check_round_trip(tus)


def test_round_trip_dense_and_large():
    rng = random.Random(17)
    tus = []
    for log2w, log2h in ((2, 2), (3, 3), (4, 4), (5, 5), (3, 5), (5, 2)):
        for dq in (0, 1):
            width = 1 << min(log2w, 5)
            height = 1 << min(log2h, 5)
            levels = [[rng.choice([-32768, 32767, -700, 1500, 3, -2, 1]) for _ in range(width)] for _ in range(height)]
            tus.append(model.make_tu(log2w, log2h, levels, dq=dq, ctu_end=1))
    check_round_trip(tus)


def uniform_tu(log2_size, value, dq=1):
    size = 1 << log2_size
    return model.make_tu(log2_size, log2_size, [[value] * size for _ in range(size)], dq=dq)


def test_budget_runs_out_at_36():
    result = model.binarize(uniform_tu(3, 3))
    assert result.budget == 112
    pass1 = [t.position for t in result.trace if t.mode == "pass1"]
    bypass = [t.position for t in result.trace if t.mode == "bypass"]
    assert pass1 == list(range(63, 35, -1))
    assert bypass == list(range(35, -1, -1))
    first = result.trace[len(pass1)]
    assert (first.x, first.y, first.sum_abs, first.rice, first.bins) == (4, 2, 15, 2, (0, 1, 0))
    kinds = [r >> 28 for r in result.records]
    assert kinds.count(model.COEF) == 28 and kinds.count(model.BYP) == 36


def test_r1_template():
    levels = [[0] * 8 for _ in range(8)]
    levels[4][4] = 1
    levels[0][7] = 1
    levels[7][0] = 1
    levels[0][0] = 3
    tu = model.make_tu(3, 3, levels, dq=1)
    assert (tu.last_x, tu.last_y) == (4, 4)
    result = model.binarize(tu)
    entry = next(t for t in result.trace if (t.x, t.y) == (3, 3))
    assert (entry.mode, entry.sum1, entry.state, entry.sig_ctx) == ("pass1", 1, 1, 1)

    # (3, 3) opens CG 0, whose first record follows the last SIGN of CG 1
    signs = [k for k, r in enumerate(result.records) if r >> 28 == model.SIGN]
    opening = result.records[signs[-2] + 1]
    assert opening >> 28 == model.ZRUN and (opening >> 18) & 63 == 1


def test_sbt_budget_and_last_cmax():
    levels = [[0] * 16 for _ in range(16)]
    levels[9][15] = -2
    levels[0][0] = 1
    tu = model.make_tu(5, 5, levels, log2zw=4, log2zh=4)
    result = model.binarize(tu)
    assert result.budget == 448
    assert result.last_cmax == (7, 7)
    expected = (model.LAST << 28 | 7 << 24 | 6 << 20 | 0 << 19 | 1 << 18 | 3 << 15 | 1 << 12
                | 5 << 9 | 5 << 6)
    assert result.records[0] == expected
    assert all(t.x < 16 and t.y < 16 for t in result.trace)


def test_sbt_sends_coded_region_only():
    levels = [[0] * 16 for _ in range(16)]
    levels[15][15] = 3
    sbt = model.make_tu(5, 5, levels, log2zw=4, log2zh=4)
    small = model.make_tu(3, 3, [[1] + [0] * 7] + [[0] * 8 for _ in range(7)])
    stream = model.beats(sbt) + model.beats(small)
    assert len(model.beats(sbt)) == 64
    assert stream[64] >> 90 & 1
    back = model.tus_from_beats(stream)
    assert [t.levels for t in back] == [sbt.levels, small.levels]

    # the whole 32x32 region in 256 beats is not a TU of this header
    padded = model.beats(model.make_tu(5, 5, [row + [0] * 16 for row in levels] + [[0] * 32 for _ in range(16)]))
    header = stream[0]
    padded[0] = header | (padded[0] & ((1 << 64) - 1))
    with pytest.raises(ValueError, match="should start a TU"):
        model.tus_from_beats(padded + model.beats(small))

    # a header without the zero-out, followed by only the 16x16 region, runs into the next TU
    full_header = model.beats(model.make_tu(5, 5, [row + [0] * 16 for row in levels] + [[0] * 32 for _ in range(16)]))[0]
    short = [full_header | (stream[0] & ((1 << 64) - 1))] + stream[1:]
    with pytest.raises(ValueError, match="inside the coded region"):
        model.tus_from_beats(short + [model.beats(small)[0]] * 200)


@pytest.mark.parametrize("value, rice, bins", [
    (0, 0, "0"),
    (4, 0, "11110"),
    (5, 0, "111110"),
    (6, 0, "11111100"),
    (10, 1, "1111100"),
    (7, 2, "1011"),
    (32768, 0, "1" * 17 + format(32768 - 5 - 4095, "015b")),
])
def test_codewords(value, rice, bins):
    assert "".join(map(str, model.remainder_bins(value, rice))) == bins


def test_long_codeword_splits():
    levels = [[0] * 4 for _ in range(4)]
    levels[0][0] = -32768
    result = model.binarize(model.make_tu(2, 2, levels))
    byp = [r for r in result.records if r >> 28 == model.BYP]
    assert [field(r, 27, 23) for r in byp] == [23, 9]


def test_packing():
    levels = [[0] * 4 for _ in range(4)]
    levels[0][0] = 1
    single = model.run_stream([model.make_tu(2, 2, levels, ctu_end=1)])
    assert len(single.ac) == 1 and single.ac[0][0] == 1
    assert single.ac[0][1] >> 224 == single.tus[0].result.trail

    trail = model.trail_record(0, 8, 0)
    seven = model.pack([model.sbf_record(1, 0)] * 7, trail)
    assert len(seven) == 1 and seven[0] >> 224 == trail
    eight = model.pack([model.sbf_record(1, 0)] * 8, trail)
    assert len(eight) == 2 and eight[1] == trail << 224

    empty = model.run_stream([model.empty_tu(), model.empty_tu(ctu_end=0), model.empty_tu()])
    assert [word for _, word in empty.ac] == [model.trail_record(1, 0, 0) << 224, model.trail_record(0, 0, 0) << 224,
                                              model.trail_record(1, 0, 0) << 224]
    assert empty.rc == [0, 0]


def test_rejects_broken_tu():
    levels = [[0] * 8 for _ in range(8)]
    levels[0][0] = 2
    tu = model.make_tu(3, 3, levels)
    levels[7][7] = 1
    with pytest.raises(model.ClaimError, match="after the last position"):
        model.binarize(tu)
    levels[7][7] = 0
    tu.last_x = 1
    with pytest.raises(model.ClaimError, match="last position is zero"):
        model.binarize(tu)


CASES = Path(__file__).resolve().parent / "cases"


CASE_NAMES = ("workload", "stalls", "sizes", "budget", "directed", "long_short", "large_small", "queue_pause", "idle_swap", "reset",
              "empty_ctu", "regs")


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files(name):
    beats = [int(line, 16) for line in (CASES / f"{name}.in.hex").read_text().split()]
    ac = [(int(line[0], 16), int(line[1:], 16)) for line in (CASES / f"{name}.ac.hex").read_text().split()]
    rc = [int(line, 16) for line in (CASES / f"{name}.rc.hex").read_text().split()]
    assert all(len(line) == 65 for line in (CASES / f"{name}.ac.hex").read_text().split())
    tus = model.tus_from_beats(beats)
    stream = model.run_stream(tus)
    assert stream.ac == ac and stream.rc == rc, "case files are stale: run tests/gen_cases.py"
    check_round_trip(tus)

    rows = [list(map(int, line.split())) for line in (CASES / f"{name}.tus").read_text().splitlines()]
    assert len(rows) == len(tus)
    beat = word = 0
    for row, item in zip(rows, stream.tus):
        assert row == [beat, len(model.beats(item.tu)), word, len(item.words), item.rc_index, item.tu.ctu_end]
        beat += row[1]
        word += row[3]
    carried = sum(0 if tu.empty else tu.coded_width * tu.coded_height for tu in tus)
    nonzero = sum(1 for tu in tus for line in tu.levels for value in line if value)
    length = list(map(int, (CASES / f"{name}.len").read_text().split()))
    assert length == [len(beats), len(ac), len(rc), len(tus), nonzero, carried]
