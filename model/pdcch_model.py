"""Bit-exact reference model of kokopo-pdcch, one function per unit step."""

from dataclasses import dataclass, field

# stream layout
PILOT_SUBCARRIERS = (1, 5, 9)
DATA_SUBCARRIERS = (0, 2, 3, 4, 6, 7, 8, 10, 11)

MAX_REG = 192
MAX_CCE = 32
MAX_CAND = 44
LIST_SIZE = 16
GOLD_NC = 1600
CARRIER_RB = 275
GROUPS = 45
GROUP_RB = 6
FDR_ALL = (1 << GROUPS) - 1

# register addresses
REG_CORESET0 = 0x010
REG_CORESET1 = 0x014
REG_SERV = 0x018
REG_NBR0 = 0x01C
REG_NBR1 = 0x020
REG_SOLVER = 0x024
REG_DEMOD = 0x028
REG_CORESET2 = 0x02C
REG_NBR0_MASK = 0x030
REG_NBR1_MASK = 0x034
REG_CORESET3 = 0x044
REG_CORESET4 = 0x048
REG_CAND = 0x100

# FLAGS bits
FLAG_MAP_ERROR = 4

RSQRT_TABLE = (
    32268, 31332, 30474, 29682, 28949, 28268, 27632, 27038,
    26481, 25956, 25462, 24994, 24552, 24132, 23733, 23354,
    22992, 22646, 22315, 21999, 21695, 21404, 21124, 20855,
    20596, 20346, 20106, 19873, 19649, 19431, 19221, 19018,
    18821, 18630, 18444, 18264, 18090, 17920, 17755, 17594,
    17438, 17285, 17137, 16992, 16851, 16714, 16579, 16448,
)
RSQRT_FIRST_INDEX = 16


# fixed-point operators

def rnd(value, shift):
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    if shift == 0:
        return value
    return value << -shift


def sat(value, width):
    top = (1 << (width - 1)) - 1
    bottom = -(1 << (width - 1))
    return max(bottom, min(top, value))


def usat(value, width):
    return max(0, min((1 << width) - 1, value))


def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def csat(value, width):
    return (sat(value[0], width), sat(value[1], width))


def crnd(value, shift):
    return (rnd(value[0], shift), rnd(value[1], shift))


# configuration

@dataclass
class Config:
    n_rb: int = 6
    n_sym: int = 1
    interleaved: int = 0
    bundle_size: int = 6
    inter_size: int = 2
    shift: int = 0
    first_sym: int = 0
    slot: int = 0
    serv_id: int = 0
    nbr_en: tuple = (0, 0)
    nbr_id: tuple = (0, 0)
    diag_load: int = 0
    nbr_thr: int = 0
    llr_shift: int = 0
    n_cand: int = 0
    candidates: list = field(default_factory=list)
    start_crb: int = 0
    coreset_zero: int = 0
    fdr: int = FDR_ALL

    @property
    def n_reg(self):
        return self.n_rb * self.n_sym

    @property
    def n_cce(self):
        return self.n_reg // 6

    @property
    def n_re(self):
        return 12 * self.n_reg

    @property
    def pilot_offset(self):
        """RBs between the DMRS reference point and the CORESET's first RB."""
        return 0 if self.coreset_zero else self.start_crb

    @property
    def set_groups(self):
        """Set groups g (0 to 44) of frequencyDomainResources (TS 38.331, ControlResourceSet), bit fdr[44 - g]."""
        return [g for g in range(GROUPS) if (self.fdr >> (GROUPS - 1 - g)) & 1]

    @property
    def map_error(self):
        """A gapped bitmap whose set groups disagree with n_rb."""
        if self.coreset_zero or self.fdr == FDR_ALL:
            return False
        return GROUP_RB * len(self.set_groups) != self.n_rb

    @property
    def gapped(self):
        """Whether the pilots follow the bitmap rather than n_rb RBs from start_crb."""
        return not self.coreset_zero and self.fdr != FDR_ALL and not self.map_error

    def pilot_rb(self, rb):
        """RB index of the pilot sequence for the stream's RB rb, rb + n_ref when contiguous."""
        if not self.gapped:
            return self.pilot_offset + rb
        groups = self.set_groups
        return self.start_crb + GROUP_RB * (groups[rb // GROUP_RB] - groups[0]) + rb % GROUP_RB

    @property
    def last_crb(self):
        return self.pilot_rb(self.n_rb - 1) if self.n_rb else self.pilot_offset - 1

    def flags(self):
        """FLAGS bits that the CORESET raises of its own."""
        return int(self.map_error) << FLAG_MAP_ERROR

    def table(self):
        """Candidate table entries 0 to n_cand - 1 as (first_cce, al_code)."""
        count = min(self.n_cand, MAX_CAND)
        return [self.candidates[i] for i in range(count)]


def register_writes(cfg, bitmap=False):
    """AXI writes (address, data) that set up one CORESET, with CORESET3 and CORESET4 if bitmap is set."""
    writes = [
        (REG_CORESET0, (cfg.n_rb & 0xFF) | (cfg.n_sym & 3) << 8 | (cfg.interleaved & 1) << 12
         | (cfg.bundle_size & 7) << 16 | (cfg.inter_size & 7) << 20),
        (REG_CORESET1, (cfg.shift & 0x1FF) | (cfg.first_sym & 0xF) << 16 | (cfg.slot & 0xFF) << 24),
        (REG_SERV, cfg.serv_id & 0xFFFF),
        (REG_NBR0, (cfg.nbr_id[0] & 0xFFFF) | (cfg.nbr_en[0] & 1) << 16),
        (REG_NBR1, (cfg.nbr_id[1] & 0xFFFF) | (cfg.nbr_en[1] & 1) << 16),
        (REG_SOLVER, (cfg.diag_load & 0xFFFF) | (cfg.nbr_thr & 0xFF) << 16),
        (REG_DEMOD, (cfg.llr_shift & 0x3F) | (cfg.n_cand & 0x3F) << 8),
        (REG_CORESET2, (cfg.start_crb & 0x1FF) | (cfg.coreset_zero & 1) << 16),
    ]
    if bitmap:
        writes.append((REG_CORESET3, (cfg.fdr >> 32) & 0x1FFF))
        writes.append((REG_CORESET4, cfg.fdr & 0xFFFFFFFF))
    for index, (first_cce, al_code) in enumerate(cfg.table()):
        writes.append((REG_CAND + 4 * index, (first_cce & 0x1F) | (al_code & 7) << 8))
    return writes


def config_from_writes(writes):
    """Configuration as the register file holds it after the given writes."""
    regs = {}
    for address, data in writes:
        regs[address] = data
    core0 = regs.get(REG_CORESET0, 0)
    core1 = regs.get(REG_CORESET1, 0)
    nbr0 = regs.get(REG_NBR0, 0)
    nbr1 = regs.get(REG_NBR1, 0)
    solver = regs.get(REG_SOLVER, 0)
    demod = regs.get(REG_DEMOD, 0)
    core2 = regs.get(REG_CORESET2, 0)
    fdr = (regs.get(REG_CORESET3, 0x1FFF) & 0x1FFF) << 32 | regs.get(REG_CORESET4, 0xFFFFFFFF) & 0xFFFFFFFF
    candidates = []
    for index in range(MAX_CAND):
        entry = regs.get(REG_CAND + 4 * index, 0)
        candidates.append((entry & 0x1F, (entry >> 8) & 7))
    return Config(
        n_rb=core0 & 0xFF, n_sym=(core0 >> 8) & 3, interleaved=(core0 >> 12) & 1,
        bundle_size=(core0 >> 16) & 7, inter_size=(core0 >> 20) & 7,
        shift=core1 & 0x1FF, first_sym=(core1 >> 16) & 0xF, slot=(core1 >> 24) & 0xFF,
        serv_id=regs.get(REG_SERV, 0) & 0xFFFF,
        nbr_en=((nbr0 >> 16) & 1, (nbr1 >> 16) & 1), nbr_id=(nbr0 & 0xFFFF, nbr1 & 0xFFFF),
        diag_load=solver & 0xFFFF, nbr_thr=(solver >> 16) & 0xFF,
        llr_shift=demod & 0x3F, n_cand=(demod >> 8) & 0x3F, candidates=candidates,
        start_crb=core2 & 0x1FF, coreset_zero=(core2 >> 16) & 1, fdr=fdr)


# stream

def re_position(t, n_rb):
    """RE number to (symbol, RB, subcarrier)."""
    return t // (12 * n_rb), (t // 12) % n_rb, t % 12


def pack_sample(y0, y1):
    parts = (y0[0], y0[1], y1[0], y1[1])
    word = 0
    for index, part in enumerate(parts):
        word |= (part & 0xFFFF) << (16 * index)
    return word


def unpack_sample(word):
    parts = [wrap((word >> (16 * index)) & 0xFFFF, 16) for index in range(4)]
    return (parts[0], parts[1]), (parts[2], parts[3])


# DMRS sequence

def c_init(n_id, slot, symbol):
    return ((1 << 17) * (14 * slot + symbol + 1) * (2 * n_id + 1) + 2 * n_id) % (1 << 31)


def gold_bits(init, length):
    """c(0) to c(length - 1), with x1 and x2 held as 31-bit shift registers."""
    x1 = 1
    x2 = init & 0x7FFFFFFF
    bits = []
    for n in range(GOLD_NC + length):
        if n >= GOLD_NC:
            bits.append((x1 ^ x2) & 1)
        feedback1 = ((x1 >> 3) ^ x1) & 1
        feedback2 = ((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1
        x1 = (x1 >> 1) | (feedback1 << 30)
        x2 = (x2 >> 1) | (feedback2 << 30)
    return bits


def pilot_bits(n_id, slot, symbol, n_rb, offset=0):
    """Bits (c(2m), c(2m + 1)) of the 3 n_rb pilots of one symbol, from m = 3 offset on."""
    bits = gold_bits(c_init(n_id, slot, symbol), 6 * (offset + n_rb))
    first = 3 * offset
    return [(bits[2 * m], bits[2 * m + 1]) for m in range(first, first + 3 * n_rb)]


def coreset_pilot_bits(cfg, n_id, symbol):
    """Bits of the 3 n_rb pilots of one symbol, indexed by common RB (TS 38.211 section 7.4.1.3.2)."""
    if not cfg.gapped:
        return pilot_bits(n_id, cfg.slot, symbol, cfg.n_rb, cfg.pilot_offset)
    positions = [cfg.pilot_rb(rb) for rb in range(cfg.n_rb)]
    bits = gold_bits(c_init(n_id, cfg.slot, symbol), 6 * (positions[-1] + 1))
    return [(bits[6 * crb + 2 * p], bits[6 * crb + 2 * p + 1]) for crb in positions for p in range(3)]


def signs(bits):
    return 1 - 2 * bits[0], 1 - 2 * bits[1]


# REG to CCE map

def geometry(cfg):
    """(n_reg, bundles N_B, columns C) of an interleaved CORESET."""
    n_reg = cfg.n_reg
    bundles = n_reg // cfg.bundle_size
    columns = bundles // cfg.inter_size
    return n_reg, bundles, columns


def config_legal(cfg):
    """Whether the settings are among those the block supports.

    The full CORESET of 64 RBs and three symbols is accepted, so whole CCEs
    (n_rb n_sym a multiple of 6) are asked for rather than whole 6-RB groups.
    """
    if cfg.n_reg % 6 or not 6 <= cfg.n_rb <= 192 or not 1 <= cfg.n_sym <= 3 or cfg.n_reg > MAX_REG:
        return False
    if not cfg.coreset_zero and cfg.last_crb >= CARRIER_RB:
        return False
    if not cfg.interleaved:
        return cfg.bundle_size == 6
    sizes = (2, 6) if cfg.n_sym == 1 else (cfg.n_sym, 6)
    if cfg.bundle_size not in sizes or cfg.inter_size not in (2, 3, 6):
        return False
    return (cfg.n_reg // cfg.bundle_size) % cfg.inter_size == 0


def reg_to_cce(cfg, reg):
    """Physical REG (rb * n_sym + sym) to (CCE, position in the CCE)."""
    if not cfg.interleaved:
        return reg // 6, reg % 6
    size = cfg.bundle_size
    _, bundles, columns = geometry(cfg)
    bundle = reg // size
    shifted = (bundle - cfg.shift) % bundles
    row = shifted // columns
    column = shifted % columns
    x = column * cfg.inter_size + row
    per_cce = 6 // size
    return x // per_cce, (x % per_cce) * size + reg % size


def cce_to_reg(cfg, cce, position):
    """(CCE, position) to physical REG, the interleaver of TS 38.211 section 7.3.2.2."""
    if not cfg.interleaved:
        return 6 * cce + position
    size = cfg.bundle_size
    _, bundles, columns = geometry(cfg)
    x = cce * (6 // size) + position // size
    column = x // cfg.inter_size
    row = x % cfg.inter_size
    bundle = (row * columns + column + cfg.shift) % bundles
    return bundle * size + position % size


def reg_of(rb, sym, n_sym):
    return rb * n_sym + sym


# channel estimator

def descramble(y, bits):
    """sqrt(2) conj(reference) times one pilot sample, 17 bits."""
    s0, s1 = signs(bits)
    return (sat(y[0] * s0 + y[1] * s1, 17), sat(y[1] * s0 - y[0] * s1, 17))


def reg_estimate(d_pilots):
    """Channel estimate of one antenna from its three descrambled pilots."""
    total_re = sum(d[0] for d in d_pilots)
    total_im = sum(d[1] for d in d_pilots)
    return (sat(rnd(43 * total_re, 7), 16), sat(rnd(43 * total_im, 7), 16))


# interference estimator

def residual(d, h):
    """12-bit residual q of one pilot."""
    error = (sat(d[0] - h[0], 16), sat(d[1] - h[1], 16))
    return csat(crnd(error, 4), 12)


def reg_covariance(q):
    """(R00, R11, R10 re, R10 im) terms of one REG, q[antenna][pilot]."""
    r00 = sum(v[0] * v[0] + v[1] * v[1] for v in q[0])
    r11 = sum(v[0] * v[0] + v[1] * v[1] for v in q[1])
    r10_re = sum(a[0] * b[0] + a[1] * b[1] for a, b in zip(q[1], q[0]))
    r10_im = sum(a[1] * b[0] - a[0] * b[1] for a, b in zip(q[1], q[0]))
    return r00, r11, r10_re, r10_im


def rotation(serving_bits, neighbor_bits):
    """Serving reference times the conjugate neighbor reference, one of 1, j, -1, -j."""
    s0, s1 = signs(serving_bits)
    s0n, s1n = signs(neighbor_bits)
    return (s0 * s0n + s1 * s1n) // 2, (s1 * s0n - s0 * s1n) // 2


def neighbor_term(q, serving_bits, neighbor_bits):
    """N_n term of one REG, q[antenna][pilot] rotated onto the neighbor's pilots."""
    rotations = [rotation(s, n) for s, n in zip(serving_bits, neighbor_bits)]
    power = 0
    for antenna in range(2):
        g_re = 0
        g_im = 0
        for value, (a, b) in zip(q[antenna], rotations):
            g_re += value[0] * a - value[1] * b
            g_im += value[0] * b + value[1] * a
        power += g_re * g_re + g_im * g_im
    return rnd(power, 2)


@dataclass
class CceSums:
    r00: int = 0
    r11: int = 0
    r10_re: int = 0
    r10_im: int = 0
    nbr: list = field(default_factory=lambda: [0, 0])
    count: int = 0

    def add(self, covariance, nbr_terms):
        self.r00 += covariance[0]
        self.r11 += covariance[1]
        self.r10_re += covariance[2]
        self.r10_im += covariance[3]
        self.nbr[0] += nbr_terms[0]
        self.nbr[1] += nbr_terms[1]
        self.count += 1


# solver

def rsqrt(x):
    """(mantissa, exponent) with 1 / sqrt(x) about mantissa 2^-exponent."""
    assert 1 <= x < (1 << 64)
    zeros = 64 - x.bit_length()
    shift = zeros & ~1
    index = (x << shift) >> 58
    return RSQRT_TABLE[index - RSQRT_FIRST_INDEX], 46 - shift // 2


def signed_length(*values):
    """Smallest L with every value in [-2^L, 2^L)."""
    return max((v if v >= 0 else -v - 1).bit_length() for v in values)


@dataclass
class Whitening:
    exponent: int
    w00: int
    w11: int
    w10: tuple
    flags: tuple


def solve(sums, diag_load, nbr_thr):
    r00 = max(sums.r00 + diag_load, 1)
    r11 = sums.r11 + diag_load
    ma, ea = rsqrt(r00)
    det = max(r00 * r11 - sums.r10_re ** 2 - sums.r10_im ** 2, 1)
    md, ed = rsqrt(det)

    # second row (-R10, r00) brought to 16 bits, then scaled by ma and md
    length = signed_length(r00, sums.r10_re, sums.r10_im)
    n = length - 15
    a = rnd(r00, n)
    b = (rnd(sums.r10_re, n), rnd(sums.r10_im, n))
    y11 = rnd(a * ma, 14)
    y10 = (rnd(-b[0] * ma, 14), rnd(-b[1] * ma, 14))
    y_length = signed_length(y11, *y10)
    assert 15 <= y_length <= 16

    total = ea + ed - length + 1
    exponent = min(max(total - y_length, 0), ea)
    shift = total - exponent
    w00 = rnd(ma, ea - exponent)
    w11 = sat(rnd(y11 * md, shift), 16)
    w10 = (sat(rnd(y10[0] * md, shift), 16), sat(rnd(y10[1] * md, shift), 16))

    noise = sums.r00 + sums.r11
    flags = tuple(int(16 * sums.nbr[n] > nbr_thr * noise) for n in range(2))
    return Whitening(exponent, w00, w11, w10, flags)


def whitening_words(sums, w=None):
    """Four whitening-macro words of a CCE, holding its sums or, given w, after the solve."""
    low = 0xFFFFFFFF
    words = [
        (sums.r00 & low) | (sums.r11 & low) << 32,
        (sums.r10_re & low) | (sums.r10_im & low) << 32,
        (sums.nbr[0] & low) | (sums.nbr[1] & low) << 32,
        0,
    ]
    if w is not None:
        words[2] = w.exponent | w.flags[0] << 8 | w.flags[1] << 9
        parts = (w.w00, w.w11, w.w10[0], w.w10[1])
        words[3] = sum((part & 0xFFFF) << (16 * index) for index, part in enumerate(parts))
    return words


# demodulator lanes

def whiten(w, v0, v1):
    """W v for the two antenna values v0 and v1, 16 bits each."""
    out0 = csat(crnd((w.w00 * v0[0], w.w00 * v0[1]), 15), 16)
    re = w.w10[0] * v0[0] - w.w10[1] * v0[1] + w.w11 * v1[0]
    im = w.w10[0] * v0[1] + w.w10[1] * v0[0] + w.w11 * v1[1]
    out1 = csat(crnd((re, im), 15), 16)
    return out0, out1


def combine(g, x):
    """z = conj(g0) x0 + conj(g1) x1 at full precision."""
    z_re = 0
    z_im = 0
    for gv, xv in zip(g, x):
        z_re += gv[0] * xv[0] + gv[1] * xv[1]
        z_im += gv[0] * xv[1] - gv[1] * xv[0]
    return z_re, z_im


def llr_from_z(z, exponent, llr_shift):
    shift = 2 * exponent + llr_shift - 32
    return sat(rnd(z[0], shift), 6), sat(rnd(z[1], shift), 6)


def reg_gain(g):
    return sum(v[0] * v[0] + v[1] * v[1] for v in g)


@dataclass
class LaneResult:
    g: tuple
    z: list
    llrs: list
    gain: int


def lane_reg(w, h, data, llr_shift):
    """One REG in a lane: h[antenna], data[i] = (y0, y1) of data RE i."""
    g = whiten(w, h[0], h[1])
    z_values = []
    llrs = []
    for y0, y1 in data:
        x = whiten(w, y0, y1)
        z = combine(g, x)
        z_values.append(z)
        llrs.extend(llr_from_z(z, w.exponent, llr_shift))
    return LaneResult(g, z_values, llrs, reg_gain(g))


def cce_metric(gains, exponent):
    return usat(rnd(sum(gains), 2 * exponent - 34), 24)


# LLR word

def llr_word(llrs):
    word = 0
    for index, value in enumerate(llrs):
        word |= (value & 0x3F) << (6 * index)
    return word


def llr_unpack(word):
    return [wrap((word >> (6 * index)) & 0x3F, 6) for index in range(18)]


def word_parts(word):
    """128-bit word as four 32-bit parts, bits 31:0 first."""
    return [(word >> (32 * index)) & 0xFFFFFFFF for index in range(4)]


def llr_address(rb, sym, n_rb):
    return sym * n_rb + rb


# raw macros

def raw_location(cce, position):
    """(macro, first word) of a REG in the raw macros."""
    slot = position + 6 * (cce % 2)
    return slot % 4, ((cce >> 1) * 3 + (slot >> 2)) * 5


def raw_words(samples, h):
    """Five raw words of one REG: samples are the nine data REs as fft_data."""
    words = []
    for index in range(4):
        words.append(samples[2 * index] | samples[2 * index + 1] << 64)
    h_word = pack_sample(h[0], h[1])
    words.append(samples[8] | h_word << 64)
    return words


# ranker

def candidate_valid(first_cce, al_code, n_cce):
    if al_code > 4:
        return False
    size = 1 << al_code
    return first_cce % size == 0 and first_cce + size - 1 < n_cce


def candidate_scores(cfg, metrics):
    """(index, first_cce, al_code, score) of every valid entry of the table."""
    scored = []
    for index, (first_cce, al_code) in enumerate(cfg.table()):
        if candidate_valid(first_cce, al_code, cfg.n_cce):
            score = sum(metrics[first_cce:first_cce + (1 << al_code)])
            scored.append((index, first_cce, al_code, score))
    return scored


def sorted_list(scored):
    ordered = sorted(scored, key=lambda entry: (-entry[3], entry[0]))
    return ordered[:LIST_SIZE]


def cce_mask(first_cce, al_code):
    return ((1 << (1 << al_code)) - 1) << first_cce


def issue_sequence(entries, pass_mask):
    """Entries of a sorted list in issue order under the occupied-mask rule."""
    occupied = 0
    issued = [False] * len(entries)
    order = []
    while True:
        pick = None
        for position, entry in enumerate(entries):
            if not issued[position] and not cce_mask(entry[1], entry[2]) & occupied:
                pick = position
                break
        if pick is None:
            return order
        issued[pick] = True
        entry = entries[pick]
        order.append(entry)
        if (pass_mask >> entry[0]) & 1:
            occupied |= cce_mask(entry[1], entry[2])


def header(cand, bank, gen, al_code, first_cce, score, seq):
    words = 6 << al_code
    return ((cand & 0x3F) | (bank & 1) << 6 | (gen & 1) << 7 | (al_code & 7) << 8
            | (first_cce & 0x1F) << 11 | (score & 0xFFFFFFF) << 16
            | ((words - 1) & 0x7F) << 44 | (seq & 0xFF) << 51)


def header_fields(value):
    return {
        "cand": value & 0x3F,
        "bank": (value >> 6) & 1,
        "gen": (value >> 7) & 1,
        "al_code": (value >> 8) & 7,
        "first_cce": (value >> 11) & 0x1F,
        "score": (value >> 16) & 0xFFFFFFF,
        "words_m1": (value >> 44) & 0x7F,
        "seq": (value >> 51) & 0xFF,
        "zero": (value >> 59) & 0x1F,
    }


def candidate_word_order(cfg, first_cce, al_code):
    """LLR addresses of a candidate in transmission order."""
    last = first_cce + (1 << al_code)
    addresses = []
    for sym in range(cfg.n_sym):
        for rb in range(cfg.n_rb):
            cce, _ = reg_to_cce(cfg, reg_of(rb, sym, cfg.n_sym))
            if first_cce <= cce < last:
                addresses.append(llr_address(rb, sym, cfg.n_rb))
    return addresses


# whole CORESET

@dataclass
class RegRecord:
    rb: int
    sym: int
    cce: int
    position: int
    d: list
    h: list
    q: list
    data: list
    serv_bits: list
    nbr_bits: list


@dataclass
class CoresetResult:
    regs: dict
    sums: list
    whitening: list
    lanes: dict
    metrics: list
    llr_bank: dict
    scored: list
    entries: list
    issued: list
    headers: list
    words: list
    nbr_masks: tuple
    flags: int = 0


def run_coreset(cfg, samples, pass_mask, bank=0, seq=0, gen=0):
    """Expected block behaviour for one CORESET given its REs as fft_data words."""
    assert len(samples) == cfg.n_re
    n_rb = cfg.n_rb
    pilots = {}
    for sym in range(cfg.n_sym):
        symbol = cfg.first_sym + sym
        serving = coreset_pilot_bits(cfg, cfg.serv_id, symbol)
        neighbors = [coreset_pilot_bits(cfg, cfg.nbr_id[n], symbol) for n in range(2)]
        pilots[sym] = (serving, neighbors)

    # channel estimate and residuals per REG
    regs = {}
    sums = [CceSums() for _ in range(cfg.n_cce)]
    for sym in range(cfg.n_sym):
        serving, neighbors = pilots[sym]
        for rb in range(n_rb):
            base = 12 * (sym * n_rb + rb)
            values = [unpack_sample(samples[base + k]) for k in range(12)]
            d = [[None] * 3 for _ in range(2)]
            for p, k in enumerate(PILOT_SUBCARRIERS):
                bits = serving[3 * rb + p]
                for antenna in range(2):
                    d[antenna][p] = descramble(values[k][antenna], bits)
            h = [reg_estimate(d[antenna]) for antenna in range(2)]
            q = [[residual(d[antenna][p], h[antenna]) for p in range(3)] for antenna in range(2)]
            serv_bits = [serving[3 * rb + p] for p in range(3)]
            nbr_bits = [[neighbors[n][3 * rb + p] for p in range(3)] for n in range(2)]
            nbr_terms = [neighbor_term(q, serv_bits, nbr_bits[n]) if cfg.nbr_en[n] else 0 for n in range(2)]
            reg = reg_of(rb, sym, cfg.n_sym)
            cce, position = reg_to_cce(cfg, reg)
            data = [values[k] for k in DATA_SUBCARRIERS]
            regs[reg] = RegRecord(rb, sym, cce, position, d, h, q, data, serv_bits, nbr_bits)
            if cce < cfg.n_cce:
                sums[cce].add(reg_covariance(q), nbr_terms)

    # whitening per CCE
    whitening = [solve(s, cfg.diag_load, cfg.nbr_thr) for s in sums]
    masks = [0, 0]
    for cce, w in enumerate(whitening):
        for n in range(2):
            masks[n] |= w.flags[n] << cce

    # lanes
    lanes = {}
    llr_bank = {}
    gains = [[] for _ in range(cfg.n_cce)]
    for reg, record in regs.items():
        if record.cce >= cfg.n_cce:
            continue
        w = whitening[record.cce]
        result = lane_reg(w, record.h, record.data, cfg.llr_shift)
        lanes[reg] = result
        gains[record.cce].append(result.gain)
        llr_bank[llr_address(record.rb, record.sym, n_rb)] = llr_word(result.llrs)
    metrics = [cce_metric(gains[c], whitening[c].exponent) for c in range(cfg.n_cce)]

    # ranking and issue
    scored = candidate_scores(cfg, metrics)
    entries = sorted_list(scored)
    issued = issue_sequence(entries, pass_mask)
    headers = []
    words = []
    for cand, first_cce, al_code, score in issued:
        headers.append(header(cand, bank, gen, al_code, first_cce, score, seq))
        addresses = candidate_word_order(cfg, first_cce, al_code)
        words.append([llr_bank[address] for address in addresses])

    return CoresetResult(regs, sums, whitening, lanes, metrics, llr_bank, scored, entries,
                         issued, headers, words, tuple(masks), cfg.flags())
