import argparse
import sys
from dataclasses import dataclass, field

QSTATE_TRANS = ((0, 2), (2, 0), (1, 3), (3, 1))
RICE_TABLE = (0,) * 7 + (1,) * 7 + (2,) * 14 + (3,) * 4
LAST_GROUP_MIN = (0, 1, 2, 3, 4, 6, 8, 12, 16, 24)
TEMPLATE = ((1, 0), (2, 0), (0, 1), (0, 2), (1, 1))

NULL, LAST, SBF, ZRUN, COEF, BYP, SIGN, TRAIL = range(8)
RECORD_NAMES = ("NULL", "LAST", "SBF", "ZRUN", "COEF", "BYP", "SIGN", "TRAIL")

BYP_MAX_BINS = 23
COUNT_LIMIT = 65535
LOG2_TRANSFORM_RANGE = 15
REMAINDER_PREFIX_MAX = 6
EGK_PREFIX_MAX = 11


class ClaimError(AssertionError):
    pass


def claim(condition, text):
    if not condition:
        raise ClaimError(text)


def diagonal_scan(width, height):
    order = []
    x = 0
    y = 0
    while len(order) < width * height:
        while y >= 0:
            if x < width and y < height:
                order.append((x, y))
            y -= 1
            x += 1
        y = x
        x = 0
    return order


SCAN_4X4 = diagonal_scan(4, 4)


def pass1_value(level):
    return level if level <= 3 else 4 + (level & 1)


def stored_level(level):
    return level if level <= 63 else 62 + (level & 1)


def bits_of(value, length):
    return [(value >> (length - 1 - i)) & 1 for i in range(length)]


@dataclass
class TransformUnit:
    log2w: int
    log2h: int
    log2zw: int
    log2zh: int
    chroma: int = 0
    dq: int = 0
    ctu_end: int = 0
    empty: int = 0
    last_x: int = 0
    last_y: int = 0
    levels: list = field(default_factory=list)

    @property
    def coded_width(self):
        return 1 << self.log2zw

    @property
    def coded_height(self):
        return 1 << self.log2zh

    def level(self, x, y):
        if x < self.coded_width and y < self.coded_height:
            return self.levels[y][x]
        return 0

    def scan_order(self):
        order = []
        for xs, ys in diagonal_scan(self.coded_width >> 2, self.coded_height >> 2):
            for xp, yp in SCAN_4X4:
                order.append(((xs << 2) + xp, (ys << 2) + yp))
        return order

    def set_last_from_levels(self):
        last = None
        for x, y in self.scan_order():
            if self.levels[y][x] != 0:
                last = (x, y)
        if last is None:
            raise ValueError("a non-empty TU needs a nonzero level")
        self.last_x, self.last_y = last
        return self


def make_tu(log2w, log2h, levels=None, log2zw=None, log2zh=None, **options):
    if log2zw is None:
        log2zw = min(log2w, 5)
    if log2zh is None:
        log2zh = min(log2h, 5)
    if levels is None:
        levels = [[0] * (1 << log2zw) for _ in range(1 << log2zh)]
    tu = TransformUnit(log2w, log2h, log2zw, log2zh, levels=levels, **options)
    if not tu.empty:
        tu.set_last_from_levels()
    return tu


def empty_tu(ctu_end=1, log2w=2, log2h=2, chroma=0, dq=0):
    return TransformUnit(log2w, log2h, min(log2w, 5), min(log2h, 5), chroma=chroma, dq=dq,
                         ctu_end=ctu_end, empty=1)


def check_header(tu):
    for name in ("log2w", "log2h"):
        claim(2 <= getattr(tu, name) <= 6, f"{name} out of range")
    claim(2 <= tu.log2zw <= min(tu.log2w, 5), "log2zw out of range")
    claim(2 <= tu.log2zh <= min(tu.log2h, 5), "log2zh out of range")
    if tu.empty:
        return
    claim(len(tu.levels) == tu.coded_height, "level rows do not match the coded height")
    claim(all(len(row) == tu.coded_width for row in tu.levels), "level columns do not match the coded width")
    claim(all(-32768 <= value <= 32767 for row in tu.levels for value in row), "level outside 16 bits")
    claim(tu.last_x < tu.coded_width and tu.last_y < tu.coded_height, "last position outside the coded region")
    claim(tu.levels[tu.last_y][tu.last_x] != 0, "level at the last position is zero")
    order = tu.scan_order()
    after = order[order.index((tu.last_x, tu.last_y)) + 1:]
    claim(all(tu.levels[y][x] == 0 for x, y in after), "nonzero level after the last position")


# record words

def last_record(x_prefix, y_prefix, x_zero, y_zero, x_suffix, y_suffix, log2w, log2h, chroma):
    return (LAST << 28 | x_prefix << 24 | y_prefix << 20 | x_zero << 19 | y_zero << 18
            | x_suffix << 15 | y_suffix << 12 | log2w << 9 | log2h << 6 | chroma << 5)


def sbf_record(flag, ctx):
    return SBF << 28 | flag << 27 | ctx << 25


def zrun_record(contexts):
    claim(1 <= len(contexts) <= 4, "zero run of more than four bins")
    word = ZRUN << 28 | (len(contexts) - 1) << 26
    for i, ctx in enumerate(contexts):
        word |= ctx << (18 - 6 * i)
    return word


def coef_record(sig_coded, sig_ctx, gtx_ctx, gt1, par, gt3):
    return (COEF << 28 | sig_coded << 27 | sig_ctx << 21 | gtx_ctx << 16
            | gt1 << 15 | par << 14 | gt3 << 13)


def bins_record(kind, bins):
    word = kind << 28 | len(bins) << 23
    for i, b in enumerate(bins):
        word |= b << (22 - i)
    return word


def trail_record(ctu_end, context_bins, bypass_bins):
    claim(context_bins < 1 << 11, "context-coded count does not fit the TRAIL")
    claim(bypass_bins < 1 << 16, "bypass count does not fit the TRAIL")
    return TRAIL << 28 | ctu_end << 27 | context_bins << 16 | bypass_bins


def describe_record(word):
    kind = word >> 28
    name = RECORD_NAMES[kind] if kind < len(RECORD_NAMES) else f"TYPE{kind}"
    if kind == LAST:
        return (f"LAST x_prefix={word >> 24 & 15} y_prefix={word >> 20 & 15} x_zero={word >> 19 & 1} "
                f"y_zero={word >> 18 & 1} x_suffix={word >> 15 & 7} y_suffix={word >> 12 & 7} "
                f"log2w={word >> 9 & 7} log2h={word >> 6 & 7} chroma={word >> 5 & 1}")
    if kind == SBF:
        return f"SBF flag={word >> 27 & 1} ctx={word >> 25 & 3}"
    if kind == ZRUN:
        count = (word >> 26 & 3) + 1
        contexts = [word >> (18 - 6 * i) & 63 for i in range(count)]
        return f"ZRUN ctx={contexts}"
    if kind == COEF:
        return (f"COEF sig_coded={word >> 27 & 1} sig_ctx={word >> 21 & 63} gtx_ctx={word >> 16 & 31} "
                f"gt1={word >> 15 & 1} par={word >> 14 & 1} gt3={word >> 13 & 1}")
    if kind in (BYP, SIGN):
        count = word >> 23 & 31
        bins = "".join(str(word >> (22 - i) & 1) for i in range(count))
        return f"{name} {bins}"
    if kind == TRAIL:
        return f"TRAIL ctu_end={word >> 27 & 1} context={word >> 16 & 2047} bypass={word & 65535}"
    return f"{name} {word:08x}"


# binarization

def truncated_rice(value, c_max, rice):
    prefix = value >> rice
    if prefix < c_max >> rice:
        bins = [1] * prefix + [0]
    else:
        bins = [1] * (c_max >> rice)
    if c_max > value and rice > 0:
        bins += bits_of(value - (prefix << rice), rice)
    return bins


def limited_exp_golomb(value, k, log2_range, max_prefix_ext):
    prefix_ext = 0
    bins = []
    while prefix_ext < max_prefix_ext and (value >> k) > (2 << prefix_ext) - 2:
        prefix_ext += 1
        bins.append(1)
    if prefix_ext == max_prefix_ext:
        escape_length = log2_range
    else:
        escape_length = prefix_ext + k
        bins.append(0)
    value -= ((1 << prefix_ext) - 1) << k
    claim(0 <= value < 1 << escape_length, "exp-golomb suffix does not fit its length")
    return bins + bits_of(value, escape_length)


def remainder_bins(value, rice):
    c_max = REMAINDER_PREFIX_MAX << rice
    bins = truncated_rice(min(c_max, value), c_max, rice)
    if bins == [1] * REMAINDER_PREFIX_MAX:
        bins += limited_exp_golomb(value - c_max, rice + 1, LOG2_TRANSFORM_RANGE, EGK_PREFIX_MAX)
    claim(bins == one_piece_bins(value, rice), f"one-piece codeword differs for value {value} rice {rice}")
    claim(len(bins) <= 32, "codeword longer than 32 bins")
    return bins


def one_piece_bins(value, rice):
    if value < 5 << rice:
        return [1] * (value >> rice) + [0] + bits_of(value, rice)
    c = (value >> rice) - 5
    if c >= 4095:
        p = 12
        length = 15
    else:
        p = 0
        while c > (2 << p) - 2:
            p += 1
        length = p + rice + 1
    suffix = ((c - ((1 << p) - 1)) << rice) | (value & ((1 << rice) - 1))
    return [1] * (5 + p) + bits_of(suffix, length)


def rice_parameter(local_sum, base_level):
    return RICE_TABLE[min(max(local_sum - 5 * base_level, 0), 31)]


def last_prefix_suffix(coordinate):
    if coordinate < 4:
        return coordinate, 0, 0
    prefix = max(p for p in range(len(LAST_GROUP_MIN)) if LAST_GROUP_MIN[p] <= coordinate)
    length = (prefix >> 1) - 1
    suffix = coordinate - LAST_GROUP_MIN[prefix]
    claim(suffix < 1 << length, "last suffix does not fit its length")
    return prefix, suffix, length


def last_position_from(prefix, suffix):
    if prefix <= 3:
        return prefix
    return (1 << ((prefix >> 1) - 1)) * (2 + (prefix & 1)) + suffix


@dataclass
class PositionTrace:
    cg: int
    n: int
    x: int
    y: int
    level: int
    state: int
    mode: str
    sum1: int = 0
    num_sig: int = 0
    sum_abs: int = 0
    sig_ctx: int = -1
    gtx_ctx: int = -1
    rice: int = -1
    bins: tuple = ()

    @property
    def position(self):
        return 16 * self.cg + self.n


@dataclass
class TuResult:
    records: list
    context_bins: int
    bypass_bins: int
    trail: int
    trace: list
    budget: int = 0
    budget_left: int = 0
    last_cmax: tuple = (0, 0)


class TemplateSums:
    def __init__(self, tu):
        self.width = 1 << tu.log2w
        self.height = 1 << tu.log2h

    def neighbours(self, x, y):
        for dx, dy in TEMPLATE:
            if x + dx < self.width and y + dy < self.height:
                yield x + dx, y + dy


def binarize(tu):
    check_header(tu)
    if tu.empty:
        trail = trail_record(tu.ctu_end, 0, 0)
        return TuResult([], 0, 0, trail, [])

    log2_tb_width = tu.log2zw
    log2_tb_height = tu.log2zh
    template = TemplateSums(tu)
    cg_scan = diagonal_scan(1 << (log2_tb_width - 2), 1 << (log2_tb_height - 2))
    records = []
    trace = []
    context_bins = 0
    bypass_bins = 0

    def abs_input(x, y):
        return abs(tu.level(x, y))

    # last position
    x_prefix, x_suffix, x_length = last_prefix_suffix(tu.last_x)
    y_prefix, y_suffix, y_length = last_prefix_suffix(tu.last_y)
    x_cmax = (log2_tb_width << 1) - 1
    y_cmax = (log2_tb_height << 1) - 1
    claim(x_prefix <= x_cmax and y_prefix <= y_cmax, "last prefix above cMax")
    x_prefix_bins = truncated_rice(x_prefix, x_cmax, 0)
    y_prefix_bins = truncated_rice(y_prefix, y_cmax, 0)
    records.append(last_record(x_prefix, y_prefix, int(x_prefix < x_cmax), int(y_prefix < y_cmax),
                               x_suffix, y_suffix, tu.log2w, tu.log2h, tu.chroma))
    context_bins += len(x_prefix_bins) + len(y_prefix_bins)
    bypass_bins += x_length + y_length
    claim(last_position_from(x_prefix, x_suffix) == tu.last_x, "last x does not decode back")
    claim(last_position_from(y_prefix, y_suffix) == tu.last_y, "last y does not decode back")

    # find the last sub-block and scan position as the syntax does
    num_sb_coeff = 16
    last_scan_pos = num_sb_coeff
    last_sub_block = len(cg_scan) - 1
    while True:
        if last_scan_pos == 0:
            last_scan_pos = num_sb_coeff
            last_sub_block -= 1
        last_scan_pos -= 1
        xs, ys = cg_scan[last_sub_block]
        xc = (xs << 2) + SCAN_4X4[last_scan_pos][0]
        yc = (ys << 2) + SCAN_4X4[last_scan_pos][1]
        if (xc, yc) == (tu.last_x, tu.last_y):
            break

    rem_bins_pass1 = ((1 << (log2_tb_width + log2_tb_height)) * 7) >> 2
    budget = rem_bins_pass1
    qstate = 0
    sb_coded_flag = {}
    sig_coeff_flag = {}
    abs_level_pass1 = {}
    abs_level = {}
    pass1_coded = set()
    pass1_trace = {}

    # state from levels alone, skipping zero CGs as the engine does
    cg_nonzero = {}
    for i in range(last_sub_block + 1):
        xs, ys = cg_scan[i]
        cg_nonzero[i] = any(abs_input((xs << 2) + xp, (ys << 2) + yp) for xp, yp in SCAN_4X4)
    shortcut_state = {}
    state = 0
    for i in range(last_sub_block, -1, -1):
        if not cg_nonzero[i] and 0 < i < last_sub_block:
            continue
        xs, ys = cg_scan[i]
        first = last_scan_pos if i == last_sub_block else num_sb_coeff - 1
        for n in range(first, -1, -1):
            shortcut_state[(i, n)] = state
            if tu.dq:
                state = QSTATE_TRANS[state][abs_input((xs << 2) + SCAN_4X4[n][0], (ys << 2) + SCAN_4X4[n][1]) & 1]

    for i in range(last_sub_block, -1, -1):
        start_qstate_sb = qstate
        xs, ys = cg_scan[i]
        infer_sb_dc_sig_coeff_flag = 0
        cg_records = []

        # sb_coded_flag
        if 0 < i < last_sub_block:
            flag = int(cg_nonzero[i])
            csbf_ctx = 0
            if xs < (1 << (log2_tb_width - 2)) - 1:
                csbf_ctx += sb_coded_flag.get((xs + 1, ys), 0)
            if ys < (1 << (log2_tb_height - 2)) - 1:
                csbf_ctx += sb_coded_flag.get((xs, ys + 1), 0)
            ctx_inc = min(csbf_ctx, 1) + (2 if tu.chroma else 0)
            right = cg_scan.index((xs + 1, ys)) if (xs + 1, ys) in cg_scan else None
            below = cg_scan.index((xs, ys + 1)) if (xs, ys + 1) in cg_scan else None
            shortcut = sum(1 for j in (right, below)
                           if j is not None and j <= last_sub_block and (j == last_sub_block or cg_nonzero[j]))
            claim(ctx_inc == min(shortcut, 1) + (2 if tu.chroma else 0), "sb_coded_flag context differs")
            cg_records.append(sbf_record(flag, ctx_inc))
            context_bins += 1
            sb_coded_flag[(xs, ys)] = flag
            infer_sb_dc_sig_coeff_flag = 1
        else:
            sb_coded_flag[(xs, ys)] = 1
        coded = sb_coded_flag[(xs, ys)]

        first_pos_mode0 = last_scan_pos if i == last_sub_block else num_sb_coeff - 1
        first_pos_mode1 = first_pos_mode0
        gt3_at = {}
        zero_run = []

        # pass 1
        n = first_pos_mode0
        while n >= 0 and rem_bins_pass1 >= 4:
            xc = (xs << 2) + SCAN_4X4[n][0]
            yc = (ys << 2) + SCAN_4X4[n][1]
            level = abs_input(xc, yc)
            is_last = (xc, yc) == (tu.last_x, tu.last_y)
            entry = PositionTrace(i, n, xc, yc, level, qstate, "pass1")
            if coded:
                claim(shortcut_state[(i, n)] == qstate, f"state from levels differs at ({xc}, {yc})")
                sum1 = sum(abs_level_pass1.get(p, 0) for p in template.neighbours(xc, yc))
                num_sig = sum(sig_coeff_flag.get(p, 0) for p in template.neighbours(xc, yc))
                for p in template.neighbours(xc, yc):
                    claim(p in pass1_coded or abs_input(*p) == 0, f"template neighbour {p} of ({xc}, {yc}) was not coded in pass 1")
                claim(sum1 == sum(pass1_value(stored_level(abs_input(*p))) for p in template.neighbours(xc, yc)),
                      f"pass-1 sum from levels differs at ({xc}, {yc})")
                claim(num_sig == sum(1 for p in template.neighbours(xc, yc) if abs_input(*p)),
                      f"significant count from levels differs at ({xc}, {yc})")
                entry.sum1 = sum1
                entry.num_sig = num_sig
            sig_coded = 0
            sig_ctx = 0
            if coded and (n > 0 or not infer_sb_dc_sig_coeff_flag) and not is_last:
                sig = int(level != 0)
                d = xc + yc
                ofs = min((sum1 + 1) >> 1, 3)
                if tu.chroma:
                    sig_ctx = 36 + 8 * max(0, qstate - 1) + ofs + (4 if d < 2 else 0)
                else:
                    sig_ctx = 12 * max(0, qstate - 1) + ofs + (8 if d < 2 else 4 if d < 5 else 0)
                sig_coded = 1
                entry.sig_ctx = sig_ctx
                rem_bins_pass1 -= 1
                context_bins += 1
                if sig:
                    infer_sb_dc_sig_coeff_flag = 0
            else:
                sig = int(is_last or (coded and n == 0 and infer_sb_dc_sig_coeff_flag))
                claim(sig == int(level != 0), f"inferred sig_coeff_flag disagrees with the level at ({xc}, {yc})")
            sig_coeff_flag[(xc, yc)] = sig
            gt1 = 0
            par = 0
            gt3 = 0
            if sig:
                if is_last:
                    gtx_ctx = 21 if tu.chroma else 0
                else:
                    ofs = min(sum1 - num_sig, 4)
                    d = xc + yc
                    if tu.chroma:
                        gtx_ctx = 22 + ofs + (5 if d == 0 else 0)
                    else:
                        gtx_ctx = 1 + ofs + (15 if d == 0 else 10 if d < 3 else 5 if d < 10 else 0)
                entry.gtx_ctx = gtx_ctx
                gt1 = int(level > 1)
                rem_bins_pass1 -= 1
                context_bins += 1
                if gt1:
                    par = level & 1
                    gt3 = int(level > 3)
                    rem_bins_pass1 -= 2
                    context_bins += 2
                if zero_run:
                    cg_records.append(zrun_record(zero_run))
                    zero_run = []
                cg_records.append(coef_record(sig_coded, sig_ctx, gtx_ctx, gt1, par, gt3))
            elif sig_coded:
                zero_run.append(sig_ctx)
                if len(zero_run) == 4:
                    cg_records.append(zrun_record(zero_run))
                    zero_run = []
            abs_level_pass1[(xc, yc)] = sig + par + gt1 + 2 * gt3
            claim(abs_level_pass1[(xc, yc)] == pass1_value(level), f"AbsLevelPass1 differs from p1(L) at ({xc}, {yc})")
            claim(abs_level_pass1[(xc, yc)] & 1 == level & 1, f"AbsLevelPass1 parity differs at ({xc}, {yc})")
            if coded:
                pass1_coded.add((xc, yc))
                pass1_trace[(xc, yc)] = entry
                trace.append(entry)
            gt3_at[n] = gt3
            if tu.dq:
                qstate = QSTATE_TRANS[qstate][abs_level_pass1[(xc, yc)] & 1]
            first_pos_mode1 = n - 1
            n -= 1
        if zero_run:
            cg_records.append(zrun_record(zero_run))

        # abs_remainder
        for n in range(first_pos_mode0, first_pos_mode1, -1):
            xc = (xs << 2) + SCAN_4X4[n][0]
            yc = (ys << 2) + SCAN_4X4[n][1]
            remainder = 0
            if gt3_at[n]:
                local_sum = sum(abs_level.get(p, 0) for p in template.neighbours(xc, yc))
                claim(local_sum == sum(abs_input(*p) for p in template.neighbours(xc, yc)),
                      f"remainder sum from levels differs at ({xc}, {yc})")
                rice = rice_parameter(local_sum, 4)
                claim(rice == rice_parameter(sum(stored_level(abs_input(*p)) for p in template.neighbours(xc, yc)), 4),
                      f"saturated template changes the remainder Rice parameter at ({xc}, {yc})")
                remainder = (abs_input(xc, yc) - abs_level_pass1[(xc, yc)]) >> 1
                bins = remainder_bins(remainder, rice)
                bypass_bins += len(bins)
                cg_records.extend(split_bypass(bins))
                entry = pass1_trace[(xc, yc)]
                entry.sum_abs = local_sum
                entry.rice = rice
                entry.bins = tuple(bins)
            abs_level[(xc, yc)] = abs_level_pass1[(xc, yc)] + 2 * remainder
            claim(abs_level[(xc, yc)] == abs_input(xc, yc), f"pass 1 and remainder do not rebuild the level at ({xc}, {yc})")

        # dec_abs_level
        for n in range(first_pos_mode1, -1, -1):
            xc = (xs << 2) + SCAN_4X4[n][0]
            yc = (ys << 2) + SCAN_4X4[n][1]
            level = abs_input(xc, yc)
            if coded:
                claim(shortcut_state[(i, n)] == qstate, f"state from levels differs at ({xc}, {yc})")
                local_sum = sum(abs_level.get(p, 0) for p in template.neighbours(xc, yc))
                claim(local_sum == sum(abs_input(*p) for p in template.neighbours(xc, yc)),
                      f"dec_abs_level sum from levels differs at ({xc}, {yc})")
                rice = rice_parameter(local_sum, 0)
                claim(rice == rice_parameter(sum(stored_level(abs_input(*p)) for p in template.neighbours(xc, yc)), 0),
                      f"saturated template changes the dec_abs_level Rice parameter at ({xc}, {yc})")
                zero_pos = (1 if qstate < 2 else 2) << rice
                if level == 0:
                    value = zero_pos
                elif level <= zero_pos:
                    value = level - 1
                else:
                    value = level
                bins = remainder_bins(value, rice)
                bypass_bins += len(bins)
                cg_records.extend(split_bypass(bins))
                trace.append(PositionTrace(i, n, xc, yc, level, qstate, "bypass", sum_abs=local_sum,
                                           rice=rice, bins=tuple(bins)))
                if value == zero_pos:
                    abs_level[(xc, yc)] = 0
                elif value < zero_pos:
                    abs_level[(xc, yc)] = value + 1
                else:
                    abs_level[(xc, yc)] = value
                claim(abs_level[(xc, yc)] == level, f"dec_abs_level does not rebuild the level at ({xc}, {yc})")
            else:
                abs_level[(xc, yc)] = 0
            if tu.dq:
                qstate = QSTATE_TRANS[qstate][abs_level[(xc, yc)] & 1]

        # coeff_sign_flag
        signs = []
        for n in range(num_sb_coeff - 1, -1, -1):
            xc = (xs << 2) + SCAN_4X4[n][0]
            yc = (ys << 2) + SCAN_4X4[n][1]
            if abs_level.get((xc, yc), 0) > 0:
                signs.append(int(tu.level(xc, yc) < 0))
        if signs:
            cg_records.append(bins_record(SIGN, signs))
            bypass_bins += len(signs)

        staged = sum(1 for record in cg_records if record >> 28 in (SBF, ZRUN, COEF))
        claim(staged <= 17, f"CG ({xs}, {ys}) has more pass-1 records than the staging buffer holds")
        if not coded:
            claim(qstate == start_qstate_sb, f"skipped CG ({xs}, {ys}) changed the state")
            claim(len(cg_records) == 1, "a CG that is not coded gave more than its flag")
        records.extend(cg_records)

    pass1_bins = context_bins - len(x_prefix_bins) - len(y_prefix_bins) - sum(1 for r in records if r >> 28 == SBF)
    claim(pass1_bins == budget - rem_bins_pass1, "pass-1 bins and budget use differ")
    trail = trail_record(tu.ctu_end, context_bins, bypass_bins)
    return TuResult(records, context_bins, bypass_bins, trail, trace, budget, rem_bins_pass1, (x_cmax, y_cmax))


def split_bypass(bins):
    if len(bins) <= BYP_MAX_BINS:
        return [bins_record(BYP, bins)]
    return [bins_record(BYP, bins[:BYP_MAX_BINS]), bins_record(BYP, bins[BYP_MAX_BINS:])]


# packing

def pack(records, trail):
    slots = list(records)
    while len(slots) % 8 != 7:
        slots.append(NULL)
    slots.append(trail)
    words = []
    for start in range(0, len(slots), 8):
        data = 0
        for s, record in enumerate(slots[start:start + 8]):
            data |= record << (32 * s)
        words.append(data)
    return words


@dataclass
class StreamTu:
    tu: TransformUnit
    result: TuResult
    words: list
    rc_index: int


@dataclass
class Stream:
    tus: list
    ac: list
    rc: list


def run_stream(tus):
    out = []
    ac = []
    rc = []
    context_sum = 0
    bypass_sum = 0
    for tu in tus:
        result = binarize(tu)
        words = pack(result.records, result.trail)
        for k, data in enumerate(words):
            ac.append((int(k == len(words) - 1), data))
        context_sum = min(context_sum + result.context_bins, COUNT_LIMIT)
        bypass_sum = min(bypass_sum + result.bypass_bins, COUNT_LIMIT)
        rc_index = -1
        if tu.ctu_end:
            rc_index = len(rc)
            rc.append(context_sum << 16 | bypass_sum)
            context_sum = 0
            bypass_sum = 0
        out.append(StreamTu(tu, result, words, rc_index))
    return Stream(out, ac, rc)


# q_ beats

def beats(tu):
    header = (1 << 90 | tu.log2w << 87 | tu.log2h << 84 | tu.log2zw << 81 | tu.log2zh << 78
              | tu.chroma << 77 | tu.dq << 76 | tu.last_x << 71 | tu.last_y << 66
              | tu.ctu_end << 65 | tu.empty << 64)
    if tu.empty:
        return [header]
    out = []
    for y in range(tu.coded_height):
        for x in range(0, tu.coded_width, 4):
            data = 0
            for i in range(4):
                data |= (tu.levels[y][x + i] & 0xFFFF) << (16 * i)
            out.append(data | (header if not out else 0))
    return out


def tus_from_beats(values):
    tus = []
    position = 0
    while position < len(values):
        value = values[position]
        if not value >> 90 & 1:
            raise ValueError(f"beat {position} should start a TU")
        fields = [value >> shift & mask for shift, mask in
                  ((87, 7), (84, 7), (81, 7), (78, 7), (77, 1), (76, 1), (71, 31), (66, 31), (65, 1), (64, 1))]
        log2w, log2h, log2zw, log2zh, chroma, dq, last_x, last_y, ctu_end, empty = fields
        tu = TransformUnit(log2w, log2h, log2zw, log2zh, chroma, dq, ctu_end, empty, last_x, last_y)
        if empty:
            position += 1
        else:
            width = 1 << log2zw
            tu.levels = [[0] * width for _ in range(1 << log2zh)]
            for k in range((width << log2zh) // 4):
                data = values[position + k]
                if k and data >> 90 & 1:
                    raise ValueError(f"beat {position + k} starts a TU inside the coded region of the one before")
                y = (4 * k) // width
                x = (4 * k) % width
                for i in range(4):
                    level = data >> (16 * i) & 0xFFFF
                    tu.levels[y][x + i] = level - 0x10000 if level & 0x8000 else level
            position += (width << log2zh) // 4
        tus.append(tu)
    return tus


def main(argv=None):
    parser = argparse.ArgumentParser(description="Binarize the TUs of a q_ beat file.")
    parser.add_argument("beats", help="input file, one q_ beat a line in hex")
    parser.add_argument("--ac", help="write the ac_ words here")
    parser.add_argument("--rc", help="write the rc_ words here")
    parser.add_argument("--dump", action="store_true", help="print the records of every TU")
    args = parser.parse_args(argv)

    with open(args.beats) as handle:
        values = [int(line, 16) for line in handle if line.strip()]
    stream = run_stream(tus_from_beats(values))

    if args.ac:
        with open(args.ac, "w") as handle:
            handle.writelines(f"{last:x}{data:064x}\n" for last, data in stream.ac)
    if args.rc:
        with open(args.rc, "w") as handle:
            handle.writelines(f"{word:08x}\n" for word in stream.rc)
    if args.dump:
        for index, item in enumerate(stream.tus):
            tu = item.tu
            print(f"tu {index}: {1 << tu.log2w}x{1 << tu.log2h} coded {tu.coded_width}x{tu.coded_height} "
                  f"chroma={tu.chroma} dq={tu.dq} last=({tu.last_x}, {tu.last_y}) ctu_end={tu.ctu_end} "
                  f"empty={tu.empty}")
            for record in item.result.records + [item.result.trail]:
                print("  " + describe_record(record))
    print(f"{len(stream.tus)} TUs, {len(stream.ac)} words, {len(stream.rc)} rc words", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
