"""Self-checks of the reference model and of the committed case files."""

import math
import os
import random
import sys
from fractions import Fraction

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import pdcch_model as model  # noqa: E402
import whitening_error  # noqa: E402

CASE_DIR = os.path.join(ROOT, "tests", "cases")
BUILD_DIR = os.path.join(ROOT, "build", "model")


# interleaver settings the specification allows

def legal_configs(shifts=(0, 1, 31, 274)):
    for n_rb in range(6, 193):
        for n_sym in (1, 2, 3):
            if n_rb * n_sym > 192 or n_rb * n_sym % 6:
                continue
            yield model.Config(n_rb=n_rb, n_sym=n_sym)
            sizes = (2, 6) if n_sym == 1 else (n_sym, 6)
            for size in sorted(set(sizes)):
                bundles = n_rb * n_sym // size
                for inter_size in (2, 3, 6):
                    if bundles % inter_size:
                        continue
                    for shift in shifts:
                        yield model.Config(n_rb=n_rb, n_sym=n_sym, interleaved=1, bundle_size=size,
                                           inter_size=inter_size, shift=shift)


# Gold sequence

def gold_slow(init, length):
    """c(n) straight from the recurrences of TS 38.211 section 5.2.1."""
    total = 1600 + length
    x1 = [1] + [0] * 30
    x2 = [(init >> i) & 1 for i in range(31)]
    for n in range(total):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + 1600] + x2[n + 1600]) % 2 for n in range(length)]


@pytest.mark.parametrize("n_id, slot, symbol", [(0, 0, 0), (1, 1, 2), (1007, 19, 13), (65535, 255, 15), (4242, 7, 5)])
def test_gold_matches_definition(n_id, slot, symbol):
    init = model.c_init(n_id, slot, symbol)
    assert model.gold_bits(init, 1200) == gold_slow(init, 1200)


def test_c_init_values():
    assert model.c_init(0, 0, 0) == 1 << 17
    assert model.c_init(1, 1, 2) == (1 << 17) * 17 * 3 + 2
    big = (1 << 17) * (14 * 255 + 15 + 1) * (2 * 65535 + 1) + 2 * 65535
    assert model.c_init(65535, 255, 15) == big % (1 << 31)


def test_pilot_bits_pairs():
    bits = model.gold_bits(model.c_init(321, 3, 1), 6 * 10)
    pairs = model.pilot_bits(321, 3, 1, 10)
    assert len(pairs) == 30
    for m, pair in enumerate(pairs):
        assert pair == (bits[2 * m], bits[2 * m + 1])


def standard_pilot_bits(n_id, slot, symbol, first_crb, n_rb):
    """Pilot bits of each RB by TS 38.211 section 7.4.1.3.2, k = 12 n + 4 k' + 1 with n from CRB 0."""
    last = 3 * (first_crb + n_rb)
    c = gold_slow(model.c_init(n_id, slot, symbol), 2 * last)
    pilots = []
    for rb in range(n_rb):
        n = first_crb + rb
        pilots.append([(c[2 * (3 * n + k)], c[2 * (3 * n + k) + 1]) for k in range(3)])
    return pilots


def offset_case(start_crb, n_rb, n_sym, coreset_zero=0, seed=5):
    cfg = model.Config(n_rb=n_rb, n_sym=n_sym, first_sym=1, slot=11, serv_id=503, nbr_en=(1, 1),
                       nbr_id=(77, 40000), start_crb=start_crb, coreset_zero=coreset_zero)
    rng = random.Random(seed)
    samples = [rng.getrandbits(64) for _ in range(cfg.n_re)]
    return cfg, model.run_coreset(cfg, samples, 0)


def check_reg_pilots(cfg, result, first_crb):
    ids = (cfg.serv_id,) + tuple(cfg.nbr_id)
    for sym in range(cfg.n_sym):
        expected = [standard_pilot_bits(n_id, cfg.slot, cfg.first_sym + sym, first_crb, cfg.n_rb) for n_id in ids]
        for rb in range(cfg.n_rb):
            record = result.regs[model.reg_of(rb, sym, cfg.n_sym)]
            assert record.serv_bits == expected[0][rb]
            assert record.nbr_bits == [expected[1][rb], expected[2][rb]]


def test_pilot_offset_at_crb_48():
    pairs = model.pilot_bits(503, 11, 2, 24, 48)
    assert [pair for rb in standard_pilot_bits(503, 11, 2, 48, 24) for pair in rb] == pairs
    assert pairs != model.pilot_bits(503, 11, 2, 24)
    cfg, result = offset_case(48, 24, 2)
    check_reg_pilots(cfg, result, 48)


def test_coreset_zero_counts_from_its_first_rb():
    cfg, result = offset_case(48, 24, 2, coreset_zero=1)
    assert cfg.pilot_offset == 0
    check_reg_pilots(cfg, result, 0)
    _, plain = offset_case(0, 24, 2)
    for reg, record in plain.regs.items():
        assert result.regs[reg].serv_bits == record.serv_bits
        assert result.regs[reg].h == record.h
    assert result.metrics == plain.metrics


def test_last_rb_at_crb_274():
    cfg, result = offset_case(274 - 11, 12, 3)
    assert model.config_legal(cfg)
    check_reg_pilots(cfg, result, 263)
    last = result.regs[model.reg_of(11, 2, 3)]
    assert last.serv_bits[2] == model.pilot_bits(503, 11, 3, 1, 274)[2]


def test_carrier_rule():
    assert model.config_legal(model.Config(n_rb=6, start_crb=269))
    assert not model.config_legal(model.Config(n_rb=6, start_crb=270))
    assert model.config_legal(model.Config(n_rb=6, start_crb=270, coreset_zero=1))
    assert model.config_legal(model.Config(n_rb=192, start_crb=83))
    assert not model.config_legal(model.Config(n_rb=192, start_crb=84))


# gapped CORESETs

def gapped_config(groups, n_rb, start_crb, n_sym=2, **settings):
    return model.Config(n_rb=n_rb, n_sym=n_sym, first_sym=2, slot=7, serv_id=1234, nbr_en=(1, 1),
                        nbr_id=(99, 54321), start_crb=start_crb, fdr=gen_cases.bitmap(groups), **settings)


def check_crb_pilots(cfg, result, crbs):
    """Pilots of every REG against the standard's, RB rb of the stream at common RB crbs[rb]."""
    ids = (cfg.serv_id,) + tuple(cfg.nbr_id)
    for sym in range(cfg.n_sym):
        expected = [standard_pilot_bits(n_id, cfg.slot, cfg.first_sym + sym, 0, max(crbs) + 1) for n_id in ids]
        for rb in range(cfg.n_rb):
            record = result.regs[model.reg_of(rb, sym, cfg.n_sym)]
            assert record.serv_bits == expected[0][crbs[rb]]
            assert record.nbr_bits == [expected[1][crbs[rb]], expected[2][crbs[rb]]]


def run_random(cfg, seed=3):
    rng = random.Random(seed)
    return model.run_coreset(cfg, [rng.getrandbits(64) for _ in range(cfg.n_re)], 0)


def test_bitmap_layout():
    assert gen_cases.bitmap([0]) == 1 << 44
    assert gen_cases.bitmap([44]) == 1
    assert gen_cases.bitmap(range(45)) == model.FDR_ALL
    cfg = gapped_config((0, 7, 44), 18, 3)
    assert cfg.set_groups == [0, 7, 44]


@pytest.mark.parametrize("groups, start_crb", [((0, 1, 3, 4), 12), ((1, 2, 7, 8, 9, 43), 6), ((0, 44), 5),
                                               ((40, 42, 44), 245), ((2, 3, 4, 20, 21, 22), 12)])
def test_gapped_pilot_index(groups, start_crb):
    cfg = gapped_config(groups, 6 * len(groups), start_crb)
    assert cfg.gapped and not cfg.map_error and model.config_legal(cfg)
    crbs = [start_crb + 6 * (g - groups[0]) + i for g in groups for i in range(6)]
    assert [cfg.pilot_rb(rb) for rb in range(cfg.n_rb)] == crbs
    result = run_random(cfg)
    check_crb_pilots(cfg, result, crbs)
    assert result.flags == 0


def test_gap_jumps_18_per_group():
    cfg = gapped_config((3, 4, 9), 18, 30, n_sym=1)
    pairs = model.coreset_pilot_bits(cfg, 1234, 2)
    bits = model.gold_bits(model.c_init(1234, 7, 2), 6 * 275)
    # pilot index m after the gap of four groups is 18 * 4 above the contiguous one
    for p in range(3):
        m = 3 * (30 + 12) + p + 18 * 4
        assert pairs[3 * 12 + p] == (bits[2 * m], bits[2 * m + 1])


def test_contiguous_bitmap_without_gaps_matches_release_1_1():
    cfg = gapped_config((4, 5, 6), 18, 200, n_sym=3)
    plain = gapped_config((4, 5, 6), 18, 200, n_sym=3)
    plain.fdr = model.FDR_ALL
    assert cfg.gapped
    assert run_random(cfg).llr_bank == run_random(plain).llr_bank


@pytest.mark.parametrize("n_rb", [6, 10, 24, 192])
def test_all_ones_is_contiguous_whatever_n_rb(n_rb):
    cfg = model.Config(n_rb=n_rb, n_sym=1 if n_rb > 96 else 3, start_crb=40)
    assert not cfg.gapped and not cfg.map_error and cfg.flags() == 0
    assert [cfg.pilot_rb(rb) for rb in range(n_rb)] == [40 + rb for rb in range(n_rb)]


@pytest.mark.parametrize("groups, n_rb", [((0, 2, 4), 24), ((), 12), ((1, 5), 10), (range(44), 24), ((3,), 12)])
def test_map_error_runs_contiguous(groups, n_rb):
    cfg = gapped_config(groups, n_rb, 30, n_sym=3 if n_rb == 10 else 1)
    assert cfg.map_error and not cfg.gapped
    assert cfg.flags() == 1 << model.FLAG_MAP_ERROR
    result = run_random(cfg)
    assert result.flags == 1 << model.FLAG_MAP_ERROR
    check_crb_pilots(cfg, result, [30 + rb for rb in range(n_rb)])


def test_coreset_zero_ignores_the_bitmap():
    for groups in ((0, 5, 9, 20), (3, 4, 5)):
        cfg = gapped_config(groups, 24, 48, n_sym=1, coreset_zero=1)
        assert not cfg.gapped and not cfg.map_error and cfg.flags() == 0
        check_crb_pilots(cfg, run_random(cfg), list(range(24)))


def test_gapped_carrier_rule():
    assert model.config_legal(gapped_config((0, 44), 12, 5))
    assert not model.config_legal(gapped_config((0, 44), 12, 6))
    assert model.config_legal(gapped_config((40, 42, 44), 18, 245))
    assert not model.config_legal(gapped_config((40, 42, 44), 18, 246))
    # a map_error CORESET is held to the contiguous rule
    assert model.config_legal(gapped_config((0, 44), 10, 265, n_sym=3))


def test_bitmap_register_round_trip():
    cfg = gapped_config((0, 12, 13, 31, 32, 44), 36, 4, n_cand=44,
                         candidates=[(i % 32, i % 8) for i in range(44)])
    writes = model.register_writes(cfg, bitmap=True)
    assert (model.REG_CORESET3, model.REG_CORESET4) == (0x044, 0x048)
    # groups 0 and 12 in CORESET3 bits 12 and 0, groups 13, 31, 32 and 44 in CORESET4 bits 31, 13, 12 and 0
    assert (model.REG_CORESET3, 0x1001) in writes
    assert (model.REG_CORESET4, 1 << 31 | 1 << 13 | 1 << 12 | 1) in writes
    assert model.config_from_writes(writes) == cfg
    assert model.config_from_writes(model.register_writes(cfg)).fdr == model.FDR_ALL
    assert len(model.register_writes(cfg, bitmap=True)) == len(model.register_writes(cfg)) + 2


# reciprocal square root

def test_rsqrt_table_formula():
    for offset, value in enumerate(model.RSQRT_TABLE):
        index = offset + model.RSQRT_FIRST_INDEX
        exact = (1 << 17) / math.sqrt(index + 0.5)
        assert abs(exact + 0.5 - round(exact + 0.5)) > 1e-6
        assert value == math.floor(exact + 0.5)


def test_rsqrt_range_and_accuracy():
    source = random.Random(7)
    values = [1, 2, 3, 4, 15, 16, 17, 63, 64, 65, (1 << 31) - 1, 1 << 31, (1 << 32) - 1]
    values += [1 << k for k in range(32)]
    values += [source.randrange(1, 1 << 32) for _ in range(2000)]
    for x in values:
        mantissa, exponent = model.rsqrt(x)
        assert 15 <= exponent <= 30
        assert mantissa in model.RSQRT_TABLE
        assert abs(mantissa * 2.0 ** -exponent * math.sqrt(x) - 1) < 0.016
    wide = [1 << 32, (1 << 32) + 1, (1 << 63) - 1, 1 << 63, (1 << 64) - 1]
    wide += [1 << k for k in range(32, 64)]
    wide += [source.randrange(1 << 32, 1 << 64) for _ in range(2000)]
    for x in wide:
        mantissa, exponent = model.rsqrt(x)
        assert 31 <= exponent <= 46
        assert model.rsqrt(x >> 2 * (exponent - 30)) == (mantissa, 30)
        assert abs(mantissa * 2.0 ** -exponent * math.sqrt(x) - 1) < 0.016


def test_rsqrt_rejects_out_of_range():
    with pytest.raises(AssertionError):
        model.rsqrt(0)
    with pytest.raises(AssertionError):
        model.rsqrt(1 << 64)


# REG to CCE map

def standard_cce_regs(cfg, cce):
    """REGs of a CCE by the forward rule of TS 38.211 section 7.3.2.2."""
    if not cfg.interleaved:
        return [6 * cce + i for i in range(6)]
    size = cfg.bundle_size
    bundles = cfg.n_reg // size
    columns = bundles // cfg.inter_size
    regs = []
    for i in range(6 // size):
        x = 6 * cce // size + i
        column, row = divmod(x, cfg.inter_size)
        bundle = (row * columns + column + cfg.shift) % bundles
        regs.extend(bundle * size + k for k in range(size))
    return regs


def test_config_legal():
    assert model.config_legal(model.Config(n_rb=64, n_sym=3, interleaved=1, bundle_size=3, inter_size=2))
    assert not model.config_legal(model.Config(n_rb=64, n_sym=3, interleaved=1, bundle_size=3, inter_size=6))
    assert not model.config_legal(model.Config(n_rb=64, n_sym=3, interleaved=1, bundle_size=2, inter_size=2))
    assert not model.config_legal(model.Config(n_rb=96, n_sym=3))
    assert not model.config_legal(model.Config(n_rb=7, n_sym=3))
    assert model.config_legal(model.Config(n_rb=192, n_sym=1, interleaved=1, bundle_size=2, inter_size=6))


def test_reg_map_inverse_and_forward():
    count = 0
    for cfg in legal_configs():
        assert model.config_legal(cfg)
        seen = set()
        for cce in range(cfg.n_cce):
            expected = standard_cce_regs(cfg, cce)
            for position in range(6):
                reg = model.cce_to_reg(cfg, cce, position)
                assert reg == expected[position]
                assert model.reg_to_cce(cfg, reg) == (cce, position)
                seen.add(reg)
        assert seen == set(range(cfg.n_reg))
        count += 1
    assert count > 400


def test_reg_map_every_shift_of_worst_settings():
    for shift in range(275):
        for n_rb, n_sym, size, inter_size in ((64, 3, 6, 2), (64, 3, 3, 2), (192, 1, 2, 6), (96, 2, 2, 3)):
            cfg = model.Config(n_rb=n_rb, n_sym=n_sym, interleaved=1, bundle_size=size, inter_size=inter_size,
                               shift=shift)
            assert model.config_legal(cfg)
            regs = [model.cce_to_reg(cfg, c, j) for c in range(32) for j in range(6)]
            assert sorted(regs) == list(range(192))
            assert all(model.reg_to_cce(cfg, model.cce_to_reg(cfg, c, j)) == (c, j)
                       for c in range(32) for j in range(6))


def test_noninterleaved_ignores_interleaver_fields():
    plain = model.Config(n_rb=12, n_sym=3)
    other = model.Config(n_rb=12, n_sym=3, inter_size=0, shift=200, bundle_size=6)
    assert [model.reg_to_cce(plain, r) for r in range(36)] == [model.reg_to_cce(other, r) for r in range(36)]


# channel and interference estimator

def test_descramble_clean_pilot():
    source = random.Random(3)
    for _ in range(200):
        bits = (source.randrange(2), source.randrange(2))
        s0, s1 = model.signs(bits)
        channel = (source.randrange(-8000, 8000), source.randrange(-8000, 8000))
        y = (channel[0] * s0 - channel[1] * s1, channel[0] * s1 + channel[1] * s0)
        assert model.descramble(y, bits) == (2 * channel[0], 2 * channel[1])


def test_descramble_saturates_at_17_bits():
    corner = (-32768, -32768)
    assert model.descramble(corner, (0, 0)) == (-65536, 0)
    assert model.descramble(corner, (1, 1)) == (65535, 0)
    assert model.descramble(corner, (0, 1)) == (0, -65536)
    assert model.descramble(corner, (1, 0)) == (0, 65535)
    edges = (-32768, -32767, -1, 0, 1, 32766, 32767)
    for y in ((a, b) for a in edges for b in edges if (a, b) != corner):
        for bits in ((0, 0), (0, 1), (1, 0), (1, 1)):
            s0, s1 = model.signs(bits)
            assert model.descramble(y, bits) == (y[0] * s0 + y[1] * s1, y[1] * s0 - y[0] * s1)


def test_reg_estimate_and_residual():
    d = [(3000, -1200)] * 3
    h = model.reg_estimate(d)
    assert h == (model.rnd(43 * 9000, 7), model.rnd(43 * -3600, 7))
    assert h == (3023, -1209)
    q = model.residual(d[0], h)
    assert q == (model.rnd(-23, 4), model.rnd(9, 4)) == (-1, 1)
    assert model.reg_estimate([(65535, -65536)] * 3) == (32767, -32768)


def test_covariance_terms():
    q = [[(3, -2), (0, 5), (-7, 1)], [(1, 1), (-4, 2), (2, -3)]]
    r00, r11, r10_re, r10_im = model.reg_covariance(q)
    z0 = [complex(*v) for v in q[0]]
    z1 = [complex(*v) for v in q[1]]
    r10 = sum(b * a.conjugate() for a, b in zip(z0, z1))
    assert r00 == sum(abs(v) ** 2 for v in z0)
    assert r11 == sum(abs(v) ** 2 for v in z1)
    assert (r10_re, r10_im) == (r10.real, r10.imag)


def reference(bits):
    return complex(*model.signs(bits)) / math.sqrt(2)


def test_neighbor_term():
    q = [[(3, -2), (0, 5), (-7, 1)], [(1, 1), (-4, 2), (2, -3)]]
    serving = [(1, 0), (0, 0), (1, 1)]
    neighbor = [(0, 1), (1, 1), (1, 0)]
    total = 0
    for antenna in range(2):
        g = sum(complex(*v) * reference(s) * reference(n).conjugate()
                for v, s, n in zip(q[antenna], serving, neighbor))
        total += abs(g) ** 2
    assert model.neighbor_term(q, serving, neighbor) == model.rnd(round(total), 2)
    for s in ((0, 0), (0, 1), (1, 0), (1, 1)):
        for n in ((0, 0), (0, 1), (1, 0), (1, 1)):
            rotation = model.rotation(s, n)
            assert abs(complex(*rotation) - reference(s) * reference(n).conjugate()) < 1e-9
            assert abs(rotation[0]) + abs(rotation[1]) == 1


def test_neighbor_pilots_add_coherently():
    source = random.Random(5)
    for _ in range(100):
        serving = [(source.randrange(2), source.randrange(2)) for _ in range(3)]
        neighbor = [(source.randrange(2), source.randrange(2)) for _ in range(3)]
        channel = [complex(source.randrange(-300, 300), source.randrange(-300, 300)) for _ in range(2)]
        q = []
        for antenna in range(2):
            values = [channel[antenna] * reference(n) * reference(s).conjugate() for s, n in zip(serving, neighbor)]
            q.append([(round(v.real), round(v.imag)) for v in values])
        power = sum(9 * abs(h) ** 2 for h in channel)
        assert model.neighbor_term(q, serving, neighbor) == model.rnd(round(power), 2)


def neighbor_ratios(seed, share=0.5):
    """16 N / (R00 + R11) of neighbor 0 on the CCEs it occupies, on the others, and of the idle neighbor 1."""
    source = gen_cases.Source(seed)
    cfg = gen_cases.new_config(source, 64, 3)
    cfg.nbr_en = (1, 1)
    occupied = [c for c in range(cfg.n_cce) if source.uniform() < share]
    sent = gen_cases.place_transmitted(source, cfg.n_cce, 8, (0, 1, 2))
    scenario = gen_cases.Scenario(cfg, sent, [gen_cases.Neighbor(cfg.nbr_id[0], 1, 0.5, occupied)], 0.05)
    samples, _ = gen_cases.synthesize(source, scenario)
    result = model.run_coreset(cfg, samples, 0)
    ratios = ([], [], [])
    for cce, sums in enumerate(result.sums):
        total = sums.r00 + sums.r11
        ratios[0 if cce in occupied else 1].append(16 * sums.nbr[0] / total)
        ratios[2].append(16 * sums.nbr[1] / total)
    return ratios


def test_neighbor_correlation_separates_present_from_absent():
    present, absent = [], []
    for seed in (1, 2, 3):
        occupied, free, idle = neighbor_ratios(seed)
        present += occupied
        absent += free + idle
    mean_present = sum(present) / len(present)
    mean_absent = sum(absent) / len(absent)
    assert 3 < mean_absent < 5
    assert mean_present > 1.8 * mean_absent
    assert sum(r > 6 for r in present) >= 0.85 * len(present)
    assert sum(r < 6 for r in absent) >= 0.9 * len(absent)


# solver

def fixed_whitening(w):
    scale = 2.0 ** -w.exponent
    return [[w.w00 * scale, 0], [complex(*w.w10) * scale, w.w11 * scale]]


def whitening_errors(seed, count, max_correlation):
    """Largest error of W R W^H against I for random covariances up to a correlation."""
    source = random.Random(seed)
    errors = []
    while len(errors) < count:
        a = [complex(source.gauss(0, 1), source.gauss(0, 1)) for _ in range(2)]
        b = [complex(source.gauss(0, 1), source.gauss(0, 1)) for _ in range(2)]
        level = 10 ** source.uniform(2, 7)
        r00 = level * (abs(a[0]) ** 2 + abs(b[0]) ** 2)
        r11 = level * (abs(a[1]) ** 2 + abs(b[1]) ** 2)
        r10 = level * (a[1] * a[0].conjugate() + b[1] * b[0].conjugate())
        if abs(r10) / math.sqrt(r00 * r11) > max_correlation or min(r00, r11) < 100:
            continue
        sums = model.CceSums(int(r00), int(r11), int(r10.real), int(r10.imag))
        matrix = fixed_whitening(model.solve(sums, 0, 0))
        covariance = [[sums.r00, complex(sums.r10_re, -sums.r10_im)],
                      [complex(sums.r10_re, sums.r10_im), sums.r11]]
        product = [[sum(matrix[i][k] * covariance[k][m] * matrix[j][m].conjugate()
                        for k in range(2) for m in range(2)) for j in range(2)] for i in range(2)]
        errors.append(max(abs(product[0][0] - 1), abs(product[1][1] - 1), abs(product[1][0])))
    return errors


def test_solver_whitens_moderate_correlation():
    assert max(whitening_errors(11, 400, 0.7)) < 0.15


def test_solver_whitens_strong_correlation():
    assert max(whitening_errors(12, 400, 0.98)) < 0.15


@pytest.mark.parametrize("correlation", whitening_error.CORRELATIONS)
def test_solver_whitening_error_at_fixed_correlation(correlation):
    median, worst = whitening_error.survey(correlation, 1000, 5)
    assert worst < 0.15 and median < 0.02


def random_strong_sums(source):
    strong = 10 ** source.uniform(2, 9.3)
    weak = strong * 10 ** source.uniform(-4, 0)
    correlation = 1 - 10 ** source.uniform(-6, -0.5)
    phase = source.uniform(0, 2 * math.pi)
    r00, r11 = (strong, weak) if source.random() < 0.5 else (weak, strong)
    r10 = correlation * math.sqrt(r00 * r11) * complex(math.cos(phase), math.sin(phase))
    return model.CceSums(math.ceil(r00), math.ceil(r11), int(r10.real), int(r10.imag))


def solver_steps(sums, load):
    """(ma, ea, md, ed, L, y11, y10) of the solver before the exponent is chosen."""
    r00 = max(sums.r00 + load, 1)
    ma, ea = model.rsqrt(r00)
    md, ed = model.rsqrt(max(r00 * (sums.r11 + load) - sums.r10_re ** 2 - sums.r10_im ** 2, 1))
    length = model.signed_length(r00, sums.r10_re, sums.r10_im)
    y11 = model.rnd(model.rnd(r00, length - 15) * ma, 14)
    y10 = [model.rnd(-model.rnd(part, length - 15) * ma, 14) for part in (sums.r10_re, sums.r10_im)]
    return ma, ea, md, ed, length, y11, y10


def test_solver_second_row_keeps_its_direction():
    source = random.Random(17)
    low = 0
    full = 0
    for _ in range(3000):
        sums = random_strong_sums(source)
        load = source.choice((0, 1, 100, 65535))
        result = model.solve(sums, load, 0)
        ma, ea, md, ed, length, y11, y10 = solver_steps(sums, load)
        total = ea + ed - length + 1
        assert 0 <= result.exponent <= min(ea, 30) and total >= result.exponent
        assert result.w00 == model.rnd(ma, ea - result.exponent)
        shift = total - result.exponent
        assert result.w11 == model.rnd(y11 * md, shift)
        assert list(result.w10) == [model.rnd(part * md, shift) for part in y10]
        largest = max(abs(result.w10[0]), abs(result.w10[1]), result.w11)
        assert largest >= 1 << 13 or result.exponent == ea

        # The row is (-R10, r00) times one scale, to a few units of its last bit.
        r00 = max(sums.r00 + load, 1)
        r10 = complex(sums.r10_re, sums.r10_im)
        assert abs(complex(*result.w10) * r00 + r10 * result.w11) <= 3 * max(r00, abs(r10))
        full += largest >= 1 << 14
        low += result.exponent < 15
    assert low > 100 and full > 1000


def test_solver_exponent_below_15():
    # 66 sits at the centre of a table interval, so 1 / sqrt(r00) is exact.
    sums = model.CceSums(66, 10 ** 8, 81233, 0)
    result = model.solve(sums, 0, 0)
    ma, ea, md, ed, length, y11, y10 = solver_steps(sums, 0)
    assert abs(ma * 2.0 ** -ea * math.sqrt(66) - 1) < 1e-4
    assert ea == 18 and result.exponent < 15
    assert -32768 <= result.w10[0] < -16384 and result.w10[1] == 0
    matrix = fixed_whitening(result)
    assert abs(matrix[0][0] ** 2 * 66 - 1) < 0.01
    assert abs(matrix[1][0].real / matrix[1][1] / (-81233 / 66) - 1) < 0.02


def test_solver_clamps():
    # r00 and D clamp to 1, so w11 carries the table error of both roots
    w = model.solve(model.CceSums(), 0, 0)
    assert (w.exponent, w.w00, w.w11, w.w10) == (15, 32268, model.rnd(32268 * 32268, 15), (0, 0))

    # rank one: D clamps to 1 and the row is (-R10, r00) exactly
    w = model.solve(model.CceSums(1000, 1000, 1000, 0), 0, 0)
    assert w.w10 == (-w.w11, 0) and w.exponent == 10

    # a large R10 against a small r00 leaves no exponent, so the row saturates
    w = model.solve(model.CceSums(0, 0, -(1 << 31), (1 << 31) - 1), 0, 0)
    assert w.exponent == 0 and w.w10 == (32767, -32768) and w.w11 == 0


def test_whitening_words():
    sums = model.CceSums(5, 7, -1, 2, [9, 11])
    words = model.whitening_words(sums)
    assert words[:3] == [5 | 7 << 32, 0xFFFFFFFF | 2 << 32, 9 | 11 << 32]
    w = model.Whitening(23, 100, 200, (-3, 4), (1, 0))
    words = model.whitening_words(sums, w)
    assert words[2] == 23 | 1 << 8
    assert words[3] == 100 | 200 << 16 | 0xFFFD << 32 | 4 << 48


def test_neighbor_flag_rule():
    sums = model.CceSums(100, 60, 0, 0, [60, 61])
    assert model.solve(sums, 0, 6).flags == (0, 1)
    assert model.solve(model.CceSums(), 0, 0).flags == (0, 0)


# lanes

def test_lane_against_floating_point():
    w = model.Whitening(20, 20000, 18000, (-3000, 1500), (0, 0))
    h = [(5000, -3000), (-2000, 4000)]
    data = [((1000 * i - 4000, 700), (-300, 200 * i)) for i in range(9)]
    result = model.lane_reg(w, h, data, 10)
    matrix = [[w.w00, 0], [complex(*w.w10), w.w11]]
    g = [matrix[0][0] * complex(*h[0]), matrix[1][0] * complex(*h[0]) + matrix[1][1] * complex(*h[1])]
    for value, ref in zip(result.g, g):
        assert abs(complex(*value) - ref / 2 ** 15) <= 0.71
    for z, (y0, y1) in zip(result.z, data):
        x = [matrix[0][0] * complex(*y0), matrix[1][0] * complex(*y0) + matrix[1][1] * complex(*y1)]
        ref = sum(gv.conjugate() * xv for gv, xv in zip(g, x)) / 2 ** 30
        assert abs(complex(*z) - ref) < 1e-3 * abs(ref) + 2e4
    assert result.gain == sum(v[0] ** 2 + v[1] ** 2 for v in result.g)


def test_llr_saturation_and_rounding():
    assert model.llr_from_z((1 << 40, -(1 << 40)), 20, 0) == (31, -32)
    assert model.llr_from_z((6, -6), 15, 0) == (24, -24)
    assert model.llr_from_z((2, -2), 16, 0) == (2, -2)
    assert model.llr_from_z((2, -2), 16, 1) == (1, -1)
    assert model.llr_from_z((3, -3), 16, 1) == (2, -1)
    assert model.cce_metric([1 << 40], 15) == (1 << 24) - 1
    assert model.cce_metric([100, 20], 17) == 120
    assert model.cce_metric([3, 4], 18) == 2


def scaled(value, shift):
    """value 2^-shift rounded half up, from exact fractions."""
    return math.floor(Fraction(value) / Fraction(2) ** shift + Fraction(1, 2))


def test_llr_and_metric_shifts_below_zero():
    assert model.llr_from_z((1, -1), 0, 0) == (31, -32)
    assert model.llr_from_z((0, 0), 0, 0) == (0, 0)
    assert model.llr_from_z((5, -7), 12, 7) == (10, -14)
    assert model.llr_from_z((3, -4), 11, 7) == (24, -32)
    assert model.cce_metric([3, 4], 10) == 7 << 14
    assert model.cce_metric([1], 0) == (1 << 24) - 1
    assert model.cce_metric([0] * 6, 0) == 0
    source = random.Random(23)
    values = [0, 1, -1, 2, -2, 3, -3, 15, -16, 31, -32, 1 << 20, -(1 << 20)]
    for exponent in range(31):
        for llr_shift in range(64):
            shift = 2 * exponent + llr_shift - 32
            for z in values + [source.randrange(-(1 << 40), 1 << 40) for _ in range(4)]:
                expected = max(-32, min(31, scaled(z, shift)))
                assert model.llr_from_z((z, -z), exponent, llr_shift) == (expected, max(-32, min(31, scaled(-z, shift))))
        for total in (0, 1, 5, 1 << 10, 1 << 30, source.randrange(1 << 38)):
            expected = max(0, min((1 << 24) - 1, scaled(total, 2 * exponent - 34)))
            assert model.cce_metric([total], exponent) == expected


def test_llr_sign_at_high_snr():
    source = gen_cases.Source(99)
    for n_rb, n_sym, options in ((24, 3, {}), (18, 2, dict(interleaved=1, bundle_size=2, inter_size=3, shift=4))):
        cfg = gen_cases.new_config(source, n_rb, n_sym, **options)
        sent = gen_cases.place_transmitted(source, cfg.n_cce, 4, (0, 1, 2))
        cfg.candidates = sent
        cfg.n_cand = len(sent)
        scenario = gen_cases.Scenario(cfg, sent, [], 0.001)
        samples, payload = gen_cases.finish(source, scenario)
        result = model.run_coreset(cfg, samples, 0)
        checked = 0
        for reg, bits in payload.items():
            record = result.regs[reg]
            llrs = model.llr_unpack(result.llr_bank[model.llr_address(record.rb, record.sym, cfg.n_rb)])
            for llr, bit in zip(llrs, bits):
                assert llr != 0 and (llr > 0) == (bit == 0)
                checked += 1
        assert checked >= 18 * 6 * len(sent)


def test_llr_word_layout():
    llrs = [(-32 + 3 * i) for i in range(18)]
    word = model.llr_word(llrs)
    assert word >> 108 == 0
    assert model.llr_unpack(word) == llrs
    assert word & 0x3F == (-32) & 0x3F
    assert (word >> 6) & 0x3F == (-29) & 0x3F
    assert model.word_parts(word)[0] == word & 0xFFFFFFFF
    assert sum(part << (32 * i) for i, part in enumerate(model.word_parts(word))) == word


# ranker and issue

def test_candidate_skip_rules():
    assert model.candidate_valid(0, 4, 16)
    assert not model.candidate_valid(0, 4, 15)
    assert not model.candidate_valid(0, 5, 32)
    assert not model.candidate_valid(2, 2, 32)
    assert not model.candidate_valid(30, 1, 31)
    assert model.candidate_valid(30, 0, 31)


def test_sorted_list_order_and_size():
    scored = [(i, 0, 0, score) for i, score in enumerate([5, 9, 9, 1, 7] * 5)]
    entries = model.sorted_list(scored)
    assert len(entries) == 16
    assert [e[3] for e in entries] == sorted([e[3] for e in entries], reverse=True)
    ties = [e[0] for e in entries if e[3] == 9]
    assert ties == sorted(ties)
    assert entries[0][0] == 1 and entries[1][0] == 2
    assert all(e[3] >= 5 for e in entries)


def test_issue_drops_overlaps_of_passes_only():
    entries = [(0, 0, 3, 90), (1, 4, 2, 80), (2, 4, 0, 70), (3, 0, 1, 60), (4, 8, 2, 50), (5, 6, 1, 40)]
    order = model.issue_sequence(entries, 0b000010)
    assert [e[0] for e in order] == [0, 1, 3, 4]
    order = model.issue_sequence(entries, 0b000001)
    assert [e[0] for e in order] == [0, 4]
    order = model.issue_sequence(entries, 0)
    assert [e[0] for e in order] == [0, 1, 2, 3, 4, 5]


def test_header_fields():
    value = model.header(43, 1, 0, 4, 16, 0xABCDEF1, 200)
    fields = model.header_fields(value)
    assert fields == {"cand": 43, "bank": 1, "gen": 0, "al_code": 4, "first_cce": 16,
                      "score": 0xABCDEF1, "words_m1": 95, "seq": 200, "zero": 0}
    assert value >> 59 == 0


def test_word_order_follows_the_standard():
    cfg = model.Config(n_rb=12, n_sym=3)
    addresses = model.candidate_word_order(cfg, 0, 1)
    expected = [sym * 12 + rb for sym in range(3) for rb in range(4)]
    assert addresses == expected


def test_word_order_interleaved():
    cfg = model.Config(n_rb=24, n_sym=1, interleaved=1, bundle_size=2, inter_size=2, shift=0)
    addresses = model.candidate_word_order(cfg, 0, 0)
    assert addresses == sorted(model.cce_to_reg(cfg, 0, j) for j in range(6))
    assert addresses == [0, 1, 2, 3, 12, 13]


def test_register_round_trip():
    cfg = model.Config(n_rb=192, n_sym=1, interleaved=1, bundle_size=2, inter_size=6, shift=274, first_sym=13,
                       slot=159, serv_id=65535, nbr_en=(1, 0), nbr_id=(12, 65000), diag_load=40000, nbr_thr=200,
                       llr_shift=63, n_cand=44, candidates=[(i % 32, i % 8) for i in range(44)],
                       start_crb=274, coreset_zero=1)
    assert model.config_from_writes(model.register_writes(cfg)) == cfg
    cfg.start_crb = 511
    cfg.coreset_zero = 0
    assert model.config_from_writes(model.register_writes(cfg)) == cfg


# committed cases

def read_case(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("// generated by model/gen_cases.py")
    return [int(line, 16) for line in lines[1:]]


def test_cases_regenerate_exactly():
    target = os.path.join(BUILD_DIR, "cases")
    os.makedirs(target, exist_ok=True)
    for name in os.listdir(target):
        os.remove(os.path.join(target, name))
    assert gen_cases.main(["gen_cases.py", target]) == 0
    fresh = sorted(os.listdir(target))
    committed = sorted(name for name in os.listdir(CASE_DIR) if name.endswith(".hex"))
    assert fresh == committed
    for name in fresh:
        with open(os.path.join(target, name), "rb") as a, open(os.path.join(CASE_DIR, name), "rb") as b:
            assert a.read() == b.read(), name


def test_case_files_are_well_formed():
    total = 0
    names = sorted(name for name in os.listdir(CASE_DIR) if name.endswith(".hex"))
    assert names
    for name in names:
        path = os.path.join(CASE_DIR, name)
        total += os.path.getsize(path)
        words = read_case(path)
        assert all(0 <= w < 1 << 32 for w in words)
        assert words[0] in (gen_cases.MAGIC, gen_cases.MAGIC_BITMAP)
        assert (words[0] == gen_cases.MAGIC_BITMAP) == name.startswith("gap_")
        count = words[1]
        position = 2
        for k in range(count):
            writes = words[position + 1:position + 1 + 2 * words[position]]
            position += 1 + 2 * words[position]
            cfg = model.config_from_writes(list(zip(writes[0::2], writes[1::2])))
            addresses = writes[0::2]
            assert (model.REG_CORESET4 in addresses) == (words[0] == gen_cases.MAGIC_BITMAP)
            assert len(addresses) <= 60
            if name.startswith("gap_"):
                assert model.config_legal(cfg)
            assert words[position] == 12 * cfg.n_rb * cfg.n_sym
            position += 1 + 2 * words[position]
            assert words[position + 1] < 1 << 12
            position += 2
            issued = words[position]
            position += 1
            for _ in range(issued):
                fields = model.header_fields(words[position] | words[position + 1] << 32)
                assert fields["bank"] == k % 2 and fields["seq"] == k % 256 and fields["gen"] == 0
                assert fields["cand"] < cfg.n_cand
                assert words[position + 2] == 6 << fields["al_code"] == fields["words_m1"] + 1
                for index in range(words[position + 2]):
                    assert words[position + 3 + 4 * index + 3] >> 12 == 0
                position += 3 + 4 * words[position + 2]
            position += 2
            assert words[position] == (1 if cfg.n_reg == 192 else 0)
            position += 1
            if words[0] == gen_cases.MAGIC_BITMAP:
                assert words[position] == cfg.flags()
                position += 1
        assert words[position] == gen_cases.END
        assert position == len(words) - 1
    assert total < 6 * 1024 * 1024


def case_coresets(words):
    """(config, samples, neighbor masks) of every CORESET of a case file."""
    trailer = 4 if words[0] == gen_cases.MAGIC_BITMAP else 3
    position = 2
    coresets = []
    for _ in range(words[1]):
        count = words[position]
        writes = words[position + 1:position + 1 + 2 * count]
        cfg = model.config_from_writes(list(zip(writes[0::2], writes[1::2])))
        position += 1 + 2 * count
        samples = [words[position + 1 + 2 * i] | words[position + 2 + 2 * i] << 32 for i in range(words[position])]
        position += 1 + 2 * words[position] + 2
        issued = words[position]
        position += 1
        for _ in range(issued):
            position += 3 + 4 * words[position + 2]
        coresets.append((cfg, samples, (words[position], words[position + 1])))
        position += trailer
    return coresets


def test_cases_cover_neighbor_flags_and_low_exponents():
    mixed = set()
    negative = set()
    for name in sorted(name for name in os.listdir(CASE_DIR) if name.endswith(".hex")):
        for cfg, samples, masks in case_coresets(read_case(os.path.join(CASE_DIR, name))):
            every = (1 << cfg.n_cce) - 1
            if any(cfg.nbr_en[n] and 0 < masks[n] < every for n in range(2)):
                mixed.add(name.split("_")[0])
            if name.startswith(("small_", "gap_")):
                result = model.run_coreset(cfg, samples, 0)
                assert result.nbr_masks == masks
                exponents = [w.exponent for w in result.whitening]
                if min(exponents) < 15 and 2 * min(exponents) + cfg.llr_shift - 32 < 0:
                    negative.add(name)
    assert mixed == {"small", "full", "gap"}
    assert negative
