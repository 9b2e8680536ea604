import math
import random
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
import rbin_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
ENGINES = 4
BIN_BUFFER_WORDS = 64
ORDER_DEPTH = 64


def zero_grid(width, height):
    return [[0] * width for _ in range(height)]


def signed(rng, magnitude):
    if magnitude == 32768:
        return -32768
    return -magnitude if rng.random() < 0.5 else magnitude


def sbt_sizes(log2w, log2h):
    log2zw = 4 if log2w == 5 and log2h < 6 else min(log2w, 5)
    log2zh = 4 if log2h == 5 and log2w < 6 else min(log2h, 5)
    return log2zw, log2zh


def natural_tu(rng, log2w, log2h, chroma, dq, ctu_end=0, spread=None, sbt=False, cutoff=None):
    log2zw, log2zh = sbt_sizes(log2w, log2h) if sbt else (min(log2w, 5), min(log2h, 5))
    width = 1 << log2zw
    height = 1 << log2zh
    if spread is None:
        spread = rng.uniform(0.9, 2.8)
    peak = rng.uniform(0.75, 1.0)
    levels = zero_grid(width, height)
    for y in range(height):
        for x in range(width):
            frequency = x / (1 << log2w) + y / (1 << log2h)
            if cutoff is not None and frequency > cutoff:
                continue
            scale = 1.0 if cutoff is None else cutoff
            if rng.random() >= peak * math.exp(-spread * frequency / scale):
                continue
            keep = 0.55 * math.exp(-1.2 * frequency)
            magnitude = 1
            while rng.random() < keep:
                magnitude += 1
            chance = rng.random()
            if chance < 0.0005:
                magnitude = rng.randint(200, 3000)
            elif chance < 0.006 * math.exp(-3 * frequency):
                magnitude = rng.randint(8, 120)
            levels[y][x] = signed(rng, magnitude)
    if not any(any(row) for row in levels):
        levels[0][0] = signed(rng, 1)
    return model.make_tu(log2w, log2h, levels, log2zw, log2zh, chroma=chroma, dq=dq, ctu_end=ctu_end)


def random_last_tu(rng, log2w, log2h, chroma, dq, ctu_end=0, sbt=False):
    log2zw, log2zh = sbt_sizes(log2w, log2h) if sbt else (min(log2w, 5), min(log2h, 5))
    width = 1 << log2zw
    height = 1 << log2zh
    levels = zero_grid(width, height)
    order = model.make_tu(log2w, log2h, None, log2zw, log2zh, empty=1).scan_order()
    last = rng.randrange(len(order))
    density = rng.uniform(0.1, 0.8)
    for index in range(last + 1):
        x, y = order[index]
        if index == last or rng.random() < density:
            magnitude = rng.choice((1, 1, 1, 1, 2, 2, 2, 3, 3, 4, 5, 6, 7, 9, 12, 20))
            if rng.random() < 0.01:
                magnitude = rng.randint(50, 2000)
            levels[y][x] = signed(rng, magnitude)
    return model.make_tu(log2w, log2h, levels, log2zw, log2zh, chroma=chroma, dq=dq, ctu_end=ctu_end)


def empty_tu(rng, ctu_end=1):
    log2w = rng.randint(2, 6)
    log2h = rng.randint(2, 6)
    return model.empty_tu(ctu_end=ctu_end, log2w=log2w, log2h=log2h, chroma=rng.randint(0, 1), dq=rng.randint(0, 1))


class CtuClock:
    def __init__(self, rng, low, high):
        self.rng = rng
        self.low = low
        self.high = high
        self.left = rng.randint(low, high)

    def tick(self):
        self.left -= 1
        if self.left == 0:
            self.left = self.rng.randint(self.low, self.high)
            return 1
        return 0


def pick(rng, weighted):
    total = sum(weight for _, weight in weighted)
    point = rng.uniform(0, total)
    for item, weight in weighted:
        point -= weight
        if point <= 0:
            return item
    return weighted[-1][0]


def coded_levels(tu):
    return 0 if tu.empty else tu.coded_width * tu.coded_height


# cases

def case_workload():
    rng = random.Random(1001)
    shapes = [((3, 3), 30), ((4, 4), 18), ((5, 5), 7), ((4, 3), 9), ((3, 4), 9), ((5, 4), 5), ((4, 5), 5),
              ((6, 6), 1.5), ((6, 5), 1), ((5, 6), 1)]
    clock = CtuClock(rng, 2, 6)
    tus = []
    total = 0
    while total < 40000:
        log2w, log2h = pick(rng, shapes)
        chroma = int(rng.random() < 0.35 and log2w < 6 and log2h < 6)
        # the quantizer's rate-distortion choice of the last position leaves no level past a cutoff
        # frequency, and larger transforms are chosen for flatter blocks, so their cutoff is lower
        cutoff = rng.uniform(0.75, 1.5) / (1 + 0.1 * (log2w + log2h - 6))
        spread = rng.uniform(0.5, 1.5)
        tu = natural_tu(rng, log2w, log2h, chroma, int(rng.random() < 0.85), clock.tick(), spread=spread, cutoff=cutoff)
        tus.append(tu)
        total += coded_levels(tu)
    tus[-1].ctu_end = 1
    # three stretches of the large_small mix, each starting at a CTU boundary
    stretch_rng = random.Random(1011)
    for fraction in (0.75, 0.5, 0.25):
        place = int(len(tus) * fraction)
        while not tus[place - 1].ctu_end:
            place += 1
        tus[place:place] = large_small_stretch(stretch_rng, 24)
    return tus


def case_stalls():
    rng = random.Random(1002)
    shapes = [((2, 2), 20), ((2, 3), 6), ((3, 2), 6), ((3, 3), 25), ((4, 4), 12), ((4, 3), 6), ((3, 4), 6),
              ((5, 5), 3), ((2, 4), 3), ((4, 2), 3), ((5, 3), 2), ((6, 6), 1)]
    clock = CtuClock(rng, 2, 8)
    tus = []
    for index in range(150):
        if index in (37, 38, 111):
            tus.append(empty_tu(rng, ctu_end=1))
            continue
        log2w, log2h = pick(rng, shapes)
        tus.append(natural_tu(rng, log2w, log2h, rng.randint(0, 1), int(rng.random() < 0.7), clock.tick()))
    tus[-1].ctu_end = 1
    return tus


def case_sizes():
    rng = random.Random(1003)
    tus = []
    for log2w in range(2, 7):
        for log2h in range(2, 7):
            for chroma in (0, 1):
                for dq in (0, 1):
                    tus.append(random_last_tu(rng, log2w, log2h, chroma, dq, ctu_end=int(len(tus) % 4 == 3)))
    for log2w, log2h in ((5, 5), (5, 4), (4, 5), (5, 3), (3, 5)):
        for dq in (0, 1):
            tus.append(random_last_tu(rng, log2w, log2h, 0, dq, sbt=True))
    tus[-1].ctu_end = 1
    return tus


def uniform_tu(log2w, log2h, value, dq=1, chroma=0, ctu_end=0):
    width = 1 << min(log2w, 5)
    height = 1 << min(log2h, 5)
    levels = [[value] * width for _ in range(height)]
    return model.make_tu(log2w, log2h, levels, chroma=chroma, dq=dq, ctu_end=ctu_end)


def exhaustion_cg_position(tu):
    result = model.binarize(tu)
    first = next((t for t in result.trace if t.mode == "bypass"), None)
    return None if first is None else first.n


def case_budget():
    rng = random.Random(1004)
    tus = [uniform_tu(3, 3, 3, dq=1), uniform_tu(3, 3, 3, dq=0), uniform_tu(4, 4, 3, dq=1),
           uniform_tu(4, 4, -3, dq=1, chroma=1), uniform_tu(5, 5, 3, dq=1, ctu_end=1)]

    # large levels
    extremes = zero_grid(8, 8)
    for y in range(8):
        for x in range(8):
            extremes[y][x] = signed(rng, rng.randint(100, 32767))
    extremes[0][0] = -32768
    extremes[7][7] = 32767
    extremes[3][5] = -32768
    tus.append(model.make_tu(3, 3, extremes, dq=1))
    tus.append(uniform_tu(2, 2, -32768, dq=1))
    tus.append(uniform_tu(2, 2, 32767, dq=0, chroma=1))
    hundreds = zero_grid(16, 16)
    for y in range(16):
        for x in range(16):
            if x + y < 12 and rng.random() < 0.5:
                hundreds[y][x] = signed(rng, rng.randint(100, 999))
    tus.append(model.make_tu(4, 4, hundreds, dq=1, ctu_end=1))

    # exhaustion inside a CG
    found = 0
    while found < 6:
        log2w, log2h = rng.choice(((3, 3), (4, 3), (3, 4), (4, 4), (2, 3), (2, 2)))
        width = 1 << log2w
        height = 1 << log2h
        levels = [[signed(rng, rng.choice((1, 1, 2, 3, 3, 5))) for _ in range(width)] for _ in range(height)]
        tu = model.make_tu(log2w, log2h, levels, chroma=rng.randint(0, 1), dq=rng.randint(0, 1))
        position = exhaustion_cg_position(tu)
        if position is not None and 1 <= position <= 14:
            tus.append(tu)
            found += 1
    tus[-1].ctu_end = 1

    # long codewords, remainders and dec_abs_level both
    sparse = zero_grid(16, 16)
    for (x, y), value in (((0, 0), -32768), ((5, 0), 32767), ((0, 5), 5000), ((9, 3), -1300), ((3, 9), 700),
                          ((12, 12), 2100), ((15, 1), -600)):
        sparse[y][x] = value
    tus.append(model.make_tu(4, 4, sparse, dq=1))
    late = zero_grid(8, 8)
    for y in range(8):
        for x in range(8):
            if x + y >= 3:
                late[y][x] = 3
    late[0][0] = -32768
    late[1][0] = 9000
    late[0][2] = -1100
    tus.append(model.make_tu(3, 3, late, dq=1, ctu_end=1))
    tus.extend(saturating_ctu())
    return tus


# CG places that the template store keeps: the top two rows and the left two columns.
# 16, 17, 32 and 33 come twice because a lost high bit turns them into 0 or 1.
STORE_PLACES = [(x, y) for y in range(2) for x in range(4)] + [(x, y) for y in range(2, 4) for x in range(2)]
STORE_LEVELS = [16, 16, 17, 17, 18, 24, 27, 32, 32, 33, 33, 38, 45, 48, 56, 63]


def template_store_tu(rng, ones):
    # the six CGs past the anti-diagonal take most of the budget, so the CGs
    # nearer DC are coded partly in pass 1 and the rest as dec_abs_level
    levels = zero_grid(16, 16)
    for y in range(16):
        for x in range(16):
            if (x >> 2) + (y >> 2) >= 4:
                levels[y][x] = signed(rng, 1 if rng.random() < ones else rng.choice((2, 3)))

    # a level of 16 to 63 in most of the other CGs, where a neighbouring CG's
    # template reads it from the store
    groups = [(gx, gy) for gy in range(4) for gx in range(4 - gy)]
    for gx, gy in groups:
        if rng.random() < 0.15:
            continue
        count = 2 if rng.random() < 0.4 else 1
        for (x, y), value in zip(rng.sample(STORE_PLACES, count), rng.sample(STORE_LEVELS, count)):
            levels[4 * gy + y][4 * gx + x] = signed(rng, value)
        if rng.random() < 0.2:
            levels[4 * gy + rng.randrange(4)][4 * gx + rng.randrange(4)] = signed(rng, rng.choice((1, 2, 4, 5, 8, 12)))
    return model.make_tu(4, 4, levels, chroma=int(rng.random() < 0.3), dq=int(rng.random() < 0.5))


def saturating_ctu():
    # enough TUs of 16x16 that the CTU's context-coded bins pass 65,535, while
    # its bypass bins stay below, so that its rc_ word holds one count of each
    rng = random.Random(1010)
    tus = []
    context_bins = 0
    bypass_bins = 0
    while context_bins <= model.COUNT_LIMIT:
        tu = template_store_tu(rng, rng.choice((0.0, 0.15, 0.3, 0.5)))
        result = model.binarize(tu)
        context_bins += result.context_bins
        bypass_bins += result.bypass_bins
        tus.append(tu)
    assert bypass_bins < model.COUNT_LIMIT, "the saturating CTU's bypass bins saturate as well"
    tus[-1].ctu_end = 1
    return tus


def r1_tu():
    levels = zero_grid(8, 8)
    levels[4][4] = 1
    levels[0][7] = 1
    levels[7][0] = 1
    levels[0][0] = 3
    return model.make_tu(3, 3, levels, dq=1)


def case_directed():
    rng = random.Random(1005)
    tus = [r1_tu()]

    # level of 5 in CG (1, 0) and levels of 4 and more across CGs
    levels = zero_grid(8, 8)
    for (x, y), value in (((5, 1), 5), ((6, 6), 1), ((1, 5), 4), ((0, 0), 7), ((1, 0), -4), ((6, 0), -2), ((2, 6), 6)):
        levels[y][x] = value
    tus.append(model.make_tu(3, 3, levels, dq=1))
    levels = zero_grid(8, 8)
    levels[4][0] = 5
    levels[1][3] = -5
    levels[0][0] = 12
    tus.append(model.make_tu(3, 3, levels, chroma=1, dq=1))
    for dq in (1, 0):
        levels = zero_grid(16, 16)
        for y in range(16):
            for x in range(16):
                if (x + y) % 3 == 0 and x + y < 20:
                    levels[y][x] = signed(rng, rng.randint(4, 40))
        levels[1][5] = 5
        tus.append(model.make_tu(4, 4, levels, dq=dq))
    tus[-1].ctu_end = 1

    # last position at each corner of its CG
    for log2_size, group in ((2, (0, 0)), (3, (1, 1)), (4, (2, 1)), (4, (1, 3))):
        for corner in ((0, 0), (3, 0), (0, 3), (3, 3)):
            size = 1 << log2_size
            last = (4 * group[0] + corner[0], 4 * group[1] + corner[1])
            levels = zero_grid(size, size)
            order = model.make_tu(log2_size, log2_size, None, empty=1).scan_order()
            for x, y in order[:order.index(last)]:
                if rng.random() < 0.3:
                    levels[y][x] = signed(rng, rng.choice((1, 1, 2, 3, 4)))
            levels[last[1]][last[0]] = signed(rng, rng.choice((1, 2, 5)))
            tu = model.make_tu(log2_size, log2_size, levels, chroma=rng.randint(0, 1), dq=rng.randint(0, 1))
            assert (tu.last_x, tu.last_y) == last
            tus.append(tu)
    tus[-1].ctu_end = 1
    return tus


def case_long_short():
    rng = random.Random(1006)
    levels = zero_grid(32, 32)
    order = model.make_tu(5, 5, None, empty=1).scan_order()
    for index in range(704):
        x, y = order[index]
        if index == 703 or rng.random() < 0.9:
            magnitude = rng.choice((1, 1, 1, 2, 2, 3, 4, 6))
            levels[y][x] = signed(rng, magnitude)
    long_tu = model.make_tu(5, 5, levels, dq=1, ctu_end=1)
    tus = [long_tu]
    for index in range(60):
        levels = zero_grid(8, 8)
        for _ in range(rng.randint(1, 3)):
            levels[rng.randint(0, 2)][rng.randint(0, 2)] = signed(rng, rng.choice((1, 1, 2)))
        if not any(any(row) for row in levels):
            levels[0][0] = 1
        tus.append(model.make_tu(3, 3, levels, chroma=int(index % 3 == 2), dq=1, ctu_end=int(index % 6 == 5)))
    return tus


def case_reset():
    rng = random.Random(1007)
    shapes = [((2, 2), 10), ((3, 3), 30), ((4, 4), 15), ((4, 3), 8), ((3, 4), 8), ((5, 5), 3), ((2, 3), 4),
              ((3, 2), 4)]
    clock = CtuClock(rng, 2, 5)
    tus = []
    for _ in range(60):
        log2w, log2h = pick(rng, shapes)
        tus.append(natural_tu(rng, log2w, log2h, rng.randint(0, 1), int(rng.random() < 0.8), clock.tick()))
    tus[-1].ctu_end = 1
    return tus


def case_empty_ctu():
    rng = random.Random(1008)
    tus = []

    def normal(count):
        for k in range(count):
            log2 = rng.choice((2, 3, 4))
            tus.append(natural_tu(rng, log2, log2, rng.randint(0, 1), 1, ctu_end=int(k == count - 1)))

    normal(3)
    tus.append(empty_tu(rng))
    normal(2)
    for _ in range(4):
        tus.append(empty_tu(rng))
    normal(1)
    tus.append(empty_tu(rng))
    normal(4)
    tus.insert(len(tus) - 2, empty_tu(rng, ctu_end=0))
    for _ in range(2):
        tus.append(empty_tu(rng))
    normal(2)
    tus.append(empty_tu(rng))
    return tus


def case_regs():
    rng = random.Random(1009)
    tus = []
    for index in range(20):
        log2w, log2h = rng.choice(((2, 2), (3, 3), (2, 3), (3, 2)))
        tus.append(natural_tu(rng, log2w, log2h, rng.randint(0, 1), rng.randint(0, 1),
                              ctu_end=int(index % 4 != 1)))
    tus[-1].ctu_end = 1
    return tus



def clustered_tu(rng, log2w, log2h, per_group, ctu_end=0):
    tu = model.make_tu(log2w, log2h, None, empty=1)
    levels = zero_grid(tu.coded_width, tu.coded_height)
    groups = model.diagonal_scan(tu.coded_width >> 2, tu.coded_height >> 2)
    for index, count in enumerate(per_group):
        gx, gy = groups[index]
        places = [(4 * gx + x, 4 * gy + y) for y in range(4) for x in range(4)]
        if index == len(per_group) - 1:
            # the last level opens its CG's scan, so that the CG costs one position
            places.remove((4 * gx, 4 * gy))
            chosen = [(4 * gx, 4 * gy)] + rng.sample(places, count - 1)
        else:
            chosen = rng.sample(places, count)
        for x, y in chosen:
            levels[y][x] = signed(rng, rng.choice((1, 1, 1, 1, 2, 2, 3, 4)))
    return model.make_tu(log2w, log2h, levels, chroma=0, dq=1, ctu_end=ctu_end)


def large_small_stretch(rng, small_count):
    # a quarter of the levels nonzero in every TU; the large TUs keep theirs in the 36 lowest-frequency CGs
    tus = []
    for _ in range(2):
        tus.append(clustered_tu(rng, 5, 5, [8] * 4 + [7] * 31 + [1]))
    for index in range(small_count):
        tus.append(clustered_tu(rng, 3, 3, [9, 3, 3, 1], ctu_end=int(index % 8 == 7 or index == small_count - 1)))
    return tus


def case_large_small():
    return large_small_stretch(random.Random(1010), 120)


def case_queue_pause():
    # X, a long TU alone in the read buffer; H closes the CTU and W follows it
    # into the filling buffer, where the bench pauses W for a long time
    rng = random.Random(1012)
    levels = zero_grid(32, 32)
    order = model.make_tu(5, 5, None, empty=1).scan_order()
    for index in range(512):
        x, y = order[index]
        if index == 511 or rng.random() < 0.85:
            levels[y][x] = signed(rng, rng.choice((1, 1, 1, 2, 2, 3, 4, 6)))
    tus = [model.make_tu(5, 5, levels, dq=1)]
    tus.append(natural_tu(rng, 3, 3, 0, 1, ctu_end=1))
    tus.append(natural_tu(rng, 4, 4, 0, 1))
    tus.append(natural_tu(rng, 3, 3, 1, 1))
    tus.append(natural_tu(rng, 2, 2, 0, 0, ctu_end=1))
    tus.append(natural_tu(rng, 4, 4, 0, 1))
    tus.append(empty_tu(rng, ctu_end=0))
    tus.append(natural_tu(rng, 3, 3, 0, 1, ctu_end=1))
    return tus


def lone_dc_tu(value, chroma=0, dq=1):
    levels = zero_grid(4, 4)
    levels[0][0] = value
    return model.make_tu(2, 2, levels, chroma=chroma, dq=dq)


def case_idle_swap():
    # P reaches an idle engine and L, which fills a whole buffer, follows it at
    # once. Later E reaches an idle engine, F and G queue behind it in the other
    # buffer, and M, as large as L, follows G at once.
    rng = random.Random(1013)
    tus = [lone_dc_tu(1)]
    tus.append(natural_tu(rng, 5, 5, 0, 1, ctu_end=1, cutoff=0.5))
    tus.append(lone_dc_tu(-2, chroma=1))
    tus.append(natural_tu(rng, 2, 2, 0, 1))
    tus.append(natural_tu(rng, 4, 4, 0, 0))
    tus.append(natural_tu(rng, 5, 5, 0, 1, ctu_end=1, cutoff=0.5))
    return tus


def case_idle_empty():
    # A and an empty TU B that closes no CTU, then A, B and C, where C closes
    # the CTU; C has words enough to be held after B's word is taken
    rng = random.Random(1014)
    tus = [natural_tu(rng, 4, 4, 0, 1), empty_tu(rng, ctu_end=0)]
    tus.append(natural_tu(rng, 4, 4, 1, 1))
    tus.append(empty_tu(rng, ctu_end=0))
    tus.append(natural_tu(rng, 5, 5, 0, 1, ctu_end=1, cutoff=0.8))
    return tus


def case_idle_close():
    # the stream ends in three CTU closes on words that can leave back to back
    rng = random.Random(1015)
    tus = [natural_tu(rng, 3, 3, 0, 1), natural_tu(rng, 4, 4, 0, 1, ctu_end=1), natural_tu(rng, 3, 3, 1, 1)]
    tus.append(lone_dc_tu(3))
    tus[-1].ctu_end = 1
    tus.append(empty_tu(rng, ctu_end=1))
    tus.append(empty_tu(rng, ctu_end=1))
    return tus


def spread_tu(rng, log2w, log2h, chroma, dq, share, ctu_end=0):
    # each level of the coded region nonzero with the same chance wherever it lies
    tu = model.make_tu(log2w, log2h, None, empty=1)
    levels = zero_grid(tu.coded_width, tu.coded_height)
    for y in range(tu.coded_height):
        for x in range(tu.coded_width):
            if rng.random() < share:
                levels[y][x] = signed(rng, rng.choice((1, 1, 1, 1, 1, 2, 2, 2, 3, 3, 4, 5, 7, 11)))
    if not any(any(row) for row in levels):
        levels[0][0] = signed(rng, 1)
    return model.make_tu(log2w, log2h, levels, chroma=chroma, dq=dq, ctu_end=ctu_end)


def case_padding():
    # Four TUs of 8x8 to 16x16 with about half of their levels nonzero, the last
    # closing a CTU, then the small TUs that the bench restarts at after a
    # one-cycle core reset: four empty TUs that close no CTU, one for each engine
    # after the reset, then four 4x4 TUs with a DC level of 1, the last closing
    # a CTU.
    rng = random.Random(1016)
    tus = [spread_tu(rng, log2w, log2h, chroma, dq, 0.5)
           for log2w, log2h, chroma, dq in ((3, 3, 0, 1), (4, 4, 0, 1), (3, 4, 1, 0), (4, 3, 0, 0))]
    tus[-1].ctu_end = 1
    tus.extend(empty_tu(rng, ctu_end=0) for _ in range(4))
    tus.extend(lone_dc_tu(1) for _ in range(4))
    tus[-1].ctu_end = 1
    return tus


def case_fabric_close():
    # one 4x4 TU with a DC level of 1 that closes a CTU
    tu = lone_dc_tu(1)
    tu.ctu_end = 1
    return [tu]


def case_spread():
    # TUs of 8x8 to 32x32, luma and chroma, dependent quantization on and off,
    # each level of the coded region nonzero with a chance of 0.25
    rng = random.Random(1017)
    shapes = [((3, 3), 4), ((4, 4), 3), ((5, 5), 2), ((4, 3), 1), ((3, 4), 1), ((5, 4), 1), ((4, 5), 1),
              ((5, 3), 1), ((3, 5), 1)]
    clock = CtuClock(rng, 2, 6)
    tus = []
    total = 0
    while total < 40000:
        log2w, log2h = pick(rng, shapes)
        tu = spread_tu(rng, log2w, log2h, int(rng.random() < 0.35), rng.randint(0, 1), 0.25, clock.tick())
        tus.append(tu)
        total += coded_levels(tu)
    tus[-1].ctu_end = 1
    return tus


CASE_BUILDERS = {
    "workload": case_workload,
    "stalls": case_stalls,
    "sizes": case_sizes,
    "budget": case_budget,
    "directed": case_directed,
    "long_short": case_long_short,
    "reset": case_reset,
    "empty_ctu": case_empty_ctu,
    "regs": case_regs,
    "large_small": case_large_small,
    "queue_pause": case_queue_pause,
    "idle_swap": case_idle_swap,
    "idle_empty": case_idle_empty,
    "idle_close": case_idle_close,
    "padding": case_padding,
    "fabric_close": case_fabric_close,
    "spread": case_spread,
}


# bin buffer need behind one long TU

def engine_cycles(tu):
    if tu.empty:
        return 1
    cycles = 0
    last_group = tu.scan_order().index((tu.last_x, tu.last_y)) // 16
    groups = model.diagonal_scan(tu.coded_width >> 2, tu.coded_height >> 2)
    for index in range(last_group + 1):
        gx, gy = groups[index]
        nonzero = any(tu.levels[4 * gy + y][4 * gx + x] for x in range(4) for y in range(4))
        cycles += 16 if nonzero or index in (0, last_group) else 1
    return cycles


def static_round_robin(stream):
    words = [0] * ENGINES
    counts = [0] * ENGINES
    for index, item in enumerate(stream.tus[1:], start=1):
        words[index % ENGINES] += len(item.words)
        counts[index % ENGINES] += 1
    return counts, words


def timed_distribution(stream):
    beat_counts = [len(model.beats(item.tu)) for item in stream.tus]
    costs = [engine_cycles(item.tu) for item in stream.tus]
    word_counts = [len(item.words) for item in stream.tus]
    count = len(stream.tus)
    engine_of = [None] * count
    arrived = [None] * count
    finished = [None] * count
    started = [None] * count
    in_buffer = [0] * ENGINES
    queue = [[] for _ in range(ENGINES)]
    busy_until = [0] * ENGINES
    produced = [0.0] * count
    drained = [0] * count
    occupancy = [0] * ENGINES
    peak = [0] * ENGINES
    order_peak = 0
    taking = 0
    beat = 0
    previous = ENGINES - 1
    head = 0
    cycle = 0
    while head < count:
        # distributor
        if taking < count:
            if beat == 0 and engine_of[taking] is None:
                for step in range(1, ENGINES + 1):
                    engine = (previous + step) % ENGINES
                    if in_buffer[engine] < 2:
                        engine_of[taking] = engine
                        in_buffer[engine] += 1
                        previous = engine
                        break
            if engine_of[taking] is not None:
                beat += 1
                if beat == beat_counts[taking]:
                    arrived[taking] = cycle
                    queue[engine_of[taking]].append(taking)
                    taking += 1
                    beat = 0

        # engines
        for engine in range(ENGINES):
            if queue[engine] and busy_until[engine] <= cycle and (started[queue[engine][0]] is None):
                tu = queue[engine][0]
                started[tu] = cycle
                busy_until[engine] = cycle + costs[tu]
            if queue[engine]:
                tu = queue[engine][0]
                if started[tu] is not None:
                    done = min(1.0, (cycle + 1 - started[tu]) / costs[tu])
                    produced[tu] = word_counts[tu] * done
                    if done >= 1.0:
                        finished[tu] = cycle
                        queue[engine].pop(0)
                        in_buffer[engine] -= 1

        # merger
        if head < count and drained[head] < int(produced[head]):
            drained[head] += 1
            if drained[head] == word_counts[head]:
                head += 1

        for engine in range(ENGINES):
            occupancy[engine] = sum(int(produced[tu]) - drained[tu] for tu in range(count)
                                    if engine_of[tu] == engine)
            peak[engine] = max(peak[engine], occupancy[engine])
        order_peak = max(order_peak, sum(1 for tu in range(count) if engine_of[tu] is not None) - head)
        cycle += 1
    return peak, order_peak, cycle, finished[0]


# output

def write_case(name, tus):
    stream = model.run_stream(tus)
    beat_lines = []
    tu_lines = []
    word_index = 0
    nonzero = 0
    total = 0
    for item in stream.tus:
        tu_beats = model.beats(item.tu)
        tu_lines.append(f"{len(beat_lines)} {len(tu_beats)} {word_index} {len(item.words)} {item.rc_index} "
                        f"{item.tu.ctu_end}\n")
        beat_lines.extend(f"{value:024x}\n" for value in tu_beats)
        word_index += len(item.words)
        if not item.tu.empty:
            total += coded_levels(item.tu)
            nonzero += sum(1 for row in item.tu.levels for value in row if value)
    back = model.tus_from_beats([int(line, 16) for line in beat_lines])
    assert [(t.levels, t.last_x, t.last_y, t.ctu_end) for t in back] == [(t.levels, t.last_x, t.last_y, t.ctu_end)
                                                                        for t in tus]

    (CASES / f"{name}.in.hex").write_text("".join(beat_lines))
    (CASES / f"{name}.ac.hex").write_text("".join(f"{last:x}{data:064x}\n" for last, data in stream.ac))
    (CASES / f"{name}.rc.hex").write_text("".join(f"{word:08x}\n" for word in stream.rc))
    (CASES / f"{name}.tus").write_text("".join(tu_lines))
    (CASES / f"{name}.len").write_text(f"{len(beat_lines)} {len(stream.ac)} {len(stream.rc)} {len(tus)} "
                                       f"{nonzero} {total}\n")

    kinds = Counter()
    for _, data in stream.ac:
        for slot in range(8):
            kinds[model.RECORD_NAMES[(data >> (32 * slot + 28)) & 15]] += 1
    records = sum(kinds.values()) - kinds["NULL"]
    by_type = " ".join(f"{kind}={kinds[kind]}" for kind in model.RECORD_NAMES)
    share = 100.0 * nonzero / total if total else 0.0
    print(f"{name}: {len(tus)} TUs, {len(beat_lines)} beats, {len(stream.ac)} words, {len(stream.rc)} rc words, "
          f"{total} levels ({share:.1f}% nonzero)")
    print(f"  records {by_type}")
    print(f"  density {records / len(stream.ac):.2f} records per word, "
          f"{total / records if records else 0:.2f} levels per record")
    return stream


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for name, build in CASE_BUILDERS.items():
        stream = write_case(name, build())
        if name == "long_short":
            counts, words = static_round_robin(stream)
            print(f"  round robin, nothing drained behind TU 0 ({len(stream.tus[0].words)} words): "
                  + ", ".join(f"engine {e} {counts[e]} TUs {words[e]} words" for e in range(ENGINES))
                  + f", largest {max(words)} of {BIN_BUFFER_WORDS}")
            print(f"  TU order FIFO: {len(stream.tus)} TUs of {ORDER_DEPTH} entries")
            peak, order_peak, cycles, long_done = timed_distribution(stream)
            print(f"  timed estimate (one beat a cycle, one position a cycle, zero CG one cycle): bin buffer peak "
                  + ", ".join(f"engine {e} {peak[e]}" for e in range(ENGINES))
                  + f" words, TU order FIFO peak {order_peak}, TU 0 done at cycle {long_done}, "
                  f"all drained at cycle {cycles}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
