#!/usr/bin/env python3
"""Vectors for the interference estimator and solver unit bench, from the reference model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import pdcch_model as model  # noqa: E402

OP_END = 0
OP_CONFIG = 1
OP_REG = 2
OP_COV = 3
OP_DRAIN = 4
OP_RESET = 5

WORD_MAX = (1 << 32) - 1


# packing

def field(value, width):
    return value & ((1 << width) - 1)


def pack_reg(cce, pos, last, d, h, serv_bits, nbr_bits):
    """reg_est_t: d[pilot][antenna] and h[antenna] as (re, im), serv_bits[pilot], nbr_bits[neighbor][pilot]."""
    value = 0
    for n in range(2):
        for p in range(3):
            for b in range(2):
                value |= field(nbr_bits[n][p][b], 1) << ((n * 3 + p) * 2 + b)
    for p in range(3):
        for b in range(2):
            value |= field(serv_bits[p][b], 1) << (12 + p * 2 + b)
    for a in range(2):
        for part in range(2):
            value |= field(h[a][part], 16) << (18 + (a * 2 + part) * 16)
    for p in range(3):
        for a in range(2):
            for part in range(2):
                value |= field(d[p][a][part], 17) << (82 + ((p * 2 + a) * 2 + part) * 17)
    value |= field(last, 1) << 286
    value |= field(pos, 3) << 287
    value |= field(cce, 5) << 290
    return value


def pack_cov(cce, last, sums):
    parts = (sums.r00, sums.r11, sums.r10_re, sums.r10_im, sums.nbr[0], sums.nbr[1])
    value = 0
    for part in parts:
        value = value << 32 | field(part, 32)
    return field(cce, 5) << 193 | field(last, 1) << 192 | value


def command(op, gap, payload):
    return op << 508 | field(gap, 16) << 492 | payload


# neighbor power and solver, as the specification gives them

def neighbor_term(q, serv_bits, nbr_bits):
    """N_n term of one REG: q rotated by the serving times the conjugate neighbor reference."""
    power = 0
    for antenna in range(2):
        g_re = 0
        g_im = 0
        for value, serving, neighbor in zip(q[antenna], serv_bits, nbr_bits):
            s0, s1 = model.signs(serving)
            s0n, s1n = model.signs(neighbor)
            a = (s0 * s0n + s1 * s1n) // 2
            b = (s1 * s0n - s0 * s1n) // 2
            g_re += value[0] * a - value[1] * b
            g_im += value[0] * b + value[1] * a
        power += g_re * g_re + g_im * g_im
    result = model.rnd(power, 2)
    if hasattr(model, "rotation"):
        assert result == model.neighbor_term(q, serv_bits, nbr_bits)
    return result


def solve(sums, load, thr):
    """The solver, with r00 and r11 clipped to 2^32 - 1 where they leave 32 bits."""
    r00 = min(max(sums.r00 + load, 1), WORD_MAX)
    r11 = min(sums.r11 + load, WORD_MAX)
    ma, ea = model.rsqrt(r00)
    det = max(r00 * r11 - sums.r10_re ** 2 - sums.r10_im ** 2, 1)
    md, ed = model.rsqrt(det)
    length = max((v if v >= 0 else -v - 1).bit_length() for v in (r00, sums.r10_re, sums.r10_im))
    a = model.rnd(r00, length - 15)
    b = [model.rnd(part, length - 15) for part in (sums.r10_re, sums.r10_im)]
    y11 = model.rnd(a * ma, 14)
    y10 = [model.rnd(-part * ma, 14) for part in b]
    y_length = max((v if v >= 0 else -v - 1).bit_length() for v in [y11] + y10)
    total = ea + ed - length + 1
    exponent = min(max(total - y_length, 0), ea)
    shift = total - exponent
    w00 = model.rnd(ma, ea - exponent)
    w11 = model.sat(model.rnd(y11 * md, shift), 16)
    w10 = tuple(model.sat(model.rnd(part * md, shift), 16) for part in y10)
    noise = sums.r00 + sums.r11
    flags = tuple(int(16 * sums.nbr[n] > thr * noise) for n in range(2))
    result = model.Whitening(exponent, w00, w11, w10, flags)
    inside = sums.r00 + load < (1 << 32) and sums.r11 + load < (1 << 32)
    if inside and hasattr(model, "rotation"):
        reference = model.solve(sums, load, thr)
        assert reference == result, (sums, reference, result)
    return result


def solved_line(cce, w):
    word2 = w.exponent | w.flags[0] << 8 | w.flags[1] << 9
    word3 = field(w.w00, 16) | field(w.w11, 16) << 16 | field(w.w10[0], 16) << 32 | field(w.w10[1], 16) << 48
    return cce << 128 | word2 << 64 | word3


# pilots of one REG

def random_pilots(rng, style, amplitude):
    """d[pilot][antenna] and h[antenna] of one REG."""
    if style == "random":
        d = [[(rng.randrange(-65536, 65536), rng.randrange(-65536, 65536)) for _ in range(2)] for _ in range(3)]
        h = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(2)]
        return d, h
    if style == "extreme":
        ends = (-65536, 65535, 0)
        d = [[(rng.choice(ends), rng.choice(ends)) for _ in range(2)] for _ in range(3)]
        h = [(rng.choice((-32768, 32767, 0)), rng.choice((-32768, 32767, 0))) for _ in range(2)]
        return d, h
    if style == "zero":
        value = (rng.randrange(-20000, 20000), rng.randrange(-20000, 20000))
        d = [[value, value] for _ in range(3)]
        return d, [model.reg_estimate([d[p][a] for p in range(3)]) for a in range(2)]
    # descrambled noisy samples with the channel estimator's own average
    channel = [(rng.gauss(0, amplitude), rng.gauss(0, amplitude)) for _ in range(2)]
    noise = rng.choice((0.02, 0.1, 0.5, 1.0)) * amplitude
    d = [[None, None] for _ in range(3)]
    for p in range(3):
        common = (rng.gauss(0, noise), rng.gauss(0, noise))
        for a in range(2):
            if style == "correlated":
                error = common if a == 0 else (-common[1], common[0])
            else:
                error = (rng.gauss(0, noise), rng.gauss(0, noise))
            y = tuple(max(-32768, min(32767, int(channel[a][i] + error[i]))) for i in range(2))
            d[p][a] = model.descramble(y, (0, 0))
    h = [model.reg_estimate([d[p][a] for p in range(3)]) for a in range(2)]
    return d, h


# interference estimator, as the hardware orders and completes CCEs

class Expect:
    def __init__(self):
        self.commands = []
        self.covs = []
        self.solved = []
        self.masks = []

    def configure(self, load, thr, nbr_en, n_cce):
        payload = field(load, 16) | field(thr, 8) << 16 | field(nbr_en[0] | nbr_en[1] << 1, 2) << 24 \
            | field(n_cce, 6) << 26
        self.commands.append(command(OP_CONFIG, 4, payload))

    def reset(self):
        self.commands.append(command(OP_RESET, 3, 0))

    def drain(self):
        totals = len(self.solved) | len(self.masks) << 16 | len(self.covs) << 32
        self.commands.append(command(OP_DRAIN, 0, totals))

    def finish_masks(self, flags_by_cce):
        masks = [0, 0]
        for cce, flags in flags_by_cce.items():
            for n in range(2):
                masks[n] |= flags[n] << cce
        self.masks.append(masks[1] << 32 | masks[0])


def run_regs(expect, rng, regs, n_cce, load, thr, nbr_en, chain_gap):
    """regs: list of (cce, pos, d, h, serv_bits, nbr_bits); the last one carries last_reg."""
    expect.configure(load, thr, nbr_en, n_cce)
    counts = [0] * 32
    sums = [model.CceSums() for _ in range(32)]
    done = 0
    flags = {}

    def complete(cce, total):
        nonlocal done
        done += 1
        last = int(done == n_cce)
        expect.covs.append(pack_cov(cce, last, total))
        w = solve(total, load, thr)
        expect.solved.append(solved_line(cce, w))
        flags[cce] = w.flags
        return last

    any_last = False
    for index, (cce, pos, d, h, serving, bits) in enumerate(regs):
        last_reg = int(index == len(regs) - 1)
        expect.commands.append(command(OP_REG, chain_gap(rng),
                                       pack_reg(cce, pos, last_reg, d, h, serving, bits)))
        if cce >= n_cce or counts[cce] >= 6:
            continue
        q = [[model.residual(d[p][a], h[a]) for p in range(3)] for a in range(2)]
        terms = [neighbor_term(q, serving, bits[n]) if nbr_en[n] else 0 for n in range(2)]
        sums[cce].add(model.reg_covariance(q), terms)
        counts[cce] += 1
        if counts[cce] == 6:
            any_last |= complete(cce, sums[cce])
    for cce in range(min(n_cce, 32)):
        if counts[cce] < 6:
            counts[cce] = 6
            any_last |= complete(cce, model.CceSums())
    if any_last:
        expect.finish_masks(flags)
    expect.drain()


def random_bits(rng):
    return [(rng.randrange(2), rng.randrange(2)) for _ in range(3)]


def coreset_regs(rng, cfg, style, amplitude):
    regs = []
    for sym in range(cfg.n_sym):
        for rb in range(cfg.n_rb):
            cce, pos = model.reg_to_cce(cfg, model.reg_of(rb, sym, cfg.n_sym))
            d, h = random_pilots(rng, style, amplitude)
            regs.append((cce, pos, d, h, random_bits(rng), [random_bits(rng), random_bits(rng)]))
    return regs


def chain_cases(expect, rng):
    configs = [
        (dict(n_rb=6, n_sym=1), "real", 3000.0),
        (dict(n_rb=12, n_sym=2), "random", 0.0),
        (dict(n_rb=18, n_sym=3), "extreme", 0.0),
        (dict(n_rb=24, n_sym=3, interleaved=1, bundle_size=3, inter_size=2, shift=7), "real", 8000.0),
        (dict(n_rb=24, n_sym=2, interleaved=1, bundle_size=2, inter_size=3, shift=5), "correlated", 5000.0),
        (dict(n_rb=12, n_sym=3), "zero", 0.0),
        (dict(n_rb=64, n_sym=3, interleaved=1, bundle_size=6, inter_size=2, shift=31), "real", 12000.0),
        (dict(n_rb=192, n_sym=1, interleaved=1, bundle_size=2, inter_size=6, shift=95), "random", 0.0),
        (dict(n_rb=96, n_sym=2, interleaved=1, bundle_size=2, inter_size=3, shift=40), "mixed", 20000.0),
        (dict(n_rb=64, n_sym=3), "extreme", 0.0),
    ]
    for settings, style, amplitude in configs:
        cfg = model.Config(**settings)
        load = rng.choice((0, 1, rng.randrange(65536), 0xFFFF))
        thr = rng.choice((0, rng.randrange(256), 255))
        nbr_en = (rng.randrange(2), rng.randrange(2))
        if style == "mixed":
            regs = []
            for record in coreset_regs(rng, cfg, "real", amplitude):
                pick = rng.choice(("real", "random", "extreme", "zero", "correlated"))
                d, h = random_pilots(rng, pick, amplitude)
                regs.append((record[0], record[1], d, h, record[4], record[5]))
        else:
            regs = coreset_regs(rng, cfg, style, amplitude)
        gap = (lambda r: 12) if rng.randrange(2) else (lambda r: 12 + r.choice((0, 0, 0, 1, 5, 30)))
        run_regs(expect, rng, regs, cfg.n_cce, load, thr, nbr_en, gap)

    # A core reset three REGs into a CORESET, before any CCE completes, leaves nothing behind.
    cfg = model.Config(n_rb=12, n_sym=3)
    expect.configure(100, 10, (1, 1), cfg.n_cce)
    for cce, pos, d, h, serving, bits in coreset_regs(rng, cfg, "real", 3000.0)[:3]:
        expect.commands.append(command(OP_REG, 12, pack_reg(cce, pos, 0, d, h, serving, bits)))
    expect.reset()
    run_regs(expect, rng, coreset_regs(rng, cfg, "real", 3000.0), cfg.n_cce, 100, 10, (1, 1), lambda r: 12)

    # Outside the configuration rules: CCE 2 gets seven REGs, CCE 3 five, CCE 1 none,
    # and CCE 6 lies beyond n_cce. Incomplete CCEs are flushed with zero sums.
    order = [0, 2, 0, 2, 3, 0, 2, 3, 0, 2, 6, 0, 3, 2, 0, 3, 2, 2, 3, 4, 4, 4, 4, 4, 4, 5, 5, 5, 5, 5, 5]
    regs = []
    for cce in order:
        d, h = random_pilots(rng, "real", 6000.0)
        regs.append((cce, 0, d, h, random_bits(rng), [random_bits(rng), random_bits(rng)]))
    run_regs(expect, rng, regs, 6, 300, 16, (1, 1), lambda r: 12)


# solver alone

def covariance(rng, kind):
    s = model.CceSums()
    if kind == "realistic":
        s.r00 = rng.randrange(1 << rng.randrange(1, 29))
        s.r11 = rng.randrange(1 << rng.randrange(1, 29))
        bound = int((s.r00 * s.r11) ** 0.5)
        s.r10_re = rng.randrange(-bound, bound + 1)
        rest = int(max(0, bound * bound - s.r10_re ** 2) ** 0.5)
        s.r10_im = rng.randrange(-rest, rest + 1)
        s.nbr = [rng.randrange(1 << rng.randrange(1, 31)) for _ in range(2)]
    elif kind == "wide":
        s.r00 = rng.randrange(1 << 32)
        s.r11 = rng.randrange(1 << 32)
        s.r10_re = rng.randrange(-(1 << 31), 1 << 31)
        s.r10_im = rng.randrange(-(1 << 31), 1 << 31)
        s.nbr = [rng.randrange(1 << 32) for _ in range(2)]
    elif kind == "strong":
        s.r00 = rng.randrange(1, 1 << rng.randrange(1, 29))
        s.r11 = rng.randrange(1, 1 << rng.randrange(1, 29))
        correlation = 1 - 10 ** rng.uniform(-7, -1)
        angle = rng.uniform(0, 6.283185307179586)
        magnitude = correlation * (s.r00 * s.r11) ** 0.5
        s.r10_re = int(magnitude * math.cos(angle))
        s.r10_im = int(magnitude * math.sin(angle))
        s.nbr = [rng.randrange(1 << 20) for _ in range(2)]
    elif kind == "correlated":
        s.r00 = rng.randrange(1, 1 << rng.randrange(1, 28))
        gain = rng.uniform(0.1, 4.0)
        phase = rng.uniform(-1.0, 1.0)
        s.r11 = int(s.r00 * gain * gain)
        s.r10_re = int(s.r00 * gain * phase)
        s.r10_im = int(s.r00 * gain * (1 - phase * phase) ** 0.5 * rng.choice((-1, 1)))
        s.nbr = [rng.randrange(1 << 20) for _ in range(2)]
    return s


def corner_covariances(rng):
    corners = []

    def add(r00, r11, re, im, n0=0, n1=0, load=0, thr=0):
        s = model.CceSums(r00, r11, re, im, [n0, n1])
        corners.append((s, load, thr))

    # zero covariance, with and without loading
    add(0, 0, 0, 0)
    add(0, 0, 0, 0, load=1)
    add(0, 0, 0, 0, load=0xFFFF, thr=255)
    # huge loading against small and large sums
    add(5, 7, 3, -2, 9, 1, load=0xFFFF, thr=1)
    add(150994944, 150994944, 150994944, 0, 905969664, 0, load=0xFFFF, thr=255)
    # antennas in step: D clips to 1, and with a large R10 the row saturates
    add(1 << 20, 1 << 20, 1 << 20, 0)
    add(1 << 20, 1 << 20, 0, -(1 << 20))
    add(1 << 26, 1 << 26, -(1 << 26), 0)
    add(1000, 1000, 707, 707)
    add(1, 1, 1, 0)
    add(4, 16, 8, 0)
    add(1 << 27, 1 << 27, (1 << 27) - 1, 0, load=2)
    add(3, 100000, -17, 17)
    # R10 at its 32-bit limits
    add(1, 1 << 31, (1 << 31) - 1, -(1 << 31))
    add(0, 0, -(1 << 31), (1 << 31) - 1)
    add(2, 5, -(1 << 31), -(1 << 31))
    # r00 + load and r11 + load beyond 32 bits
    add(WORD_MAX, WORD_MAX, 0, 0, load=0xFFFF)
    add(WORD_MAX - 5, WORD_MAX, 1, 1, load=3)
    add(100, WORD_MAX - 100, 0, 0, load=0xFFFF)
    add(WORD_MAX, 0, (1 << 31) - 1, 0, load=0xFFFF)
    # D at 0 and below, near 2^64, and the longest r00
    add(1 << 16, 1 << 16, 1 << 16, 0)
    add(9, 4, 6, 1)
    add(WORD_MAX, WORD_MAX, 0, 0)
    add(WORD_MAX, WORD_MAX, -(1 << 31), 0)
    add(1 << 31, 1, 0, 0)
    add((1 << 31) - 1, 5, -(1 << 31), 0)
    # noise correlation 0.999 and 0.99999, where y reaches 2^15 and where it does not
    add(100000000, 99000000, 99400000, 1500000)
    add(37, 1000000, 6079, 0)
    add(3000000, 3000000, 2121300, -2121300)
    add(123456789, 1234567, -12344000, 345678)
    # E held at ea: r11 far above r00
    add(10, 1 << 30, 3, 0)
    # neighbor test on the boundary
    add(1000, 600, 0, 0, 1600 * 7 // 16, 1600 * 7 // 16 + 1, thr=7)
    add(1 << 30, 1 << 30, 0, 0, WORD_MAX, WORD_MAX, thr=255)
    add(WORD_MAX, WORD_MAX, 0, 0, WORD_MAX, 0, thr=255)
    add(WORD_MAX, WORD_MAX, 0, 0, WORD_MAX, WORD_MAX, thr=32)
    add(WORD_MAX, WORD_MAX, 0, 0, WORD_MAX, WORD_MAX, thr=31)
    # every exponent pair
    for shift_a in range(0, 32, 3):
        for shift_b in range(0, 32, 5):
            add((1 << shift_a) - 1, (1 << shift_b) + rng.randrange(1 << max(shift_b - 1, 1)),
                rng.randrange(-(1 << max(shift_a - 2, 0)), 1 << max(shift_a - 2, 0)), 0,
                rng.randrange(1 << 28), rng.randrange(1 << 28), thr=rng.randrange(256))
    return corners


def direct_group(expect, rng, items, gap_choice):
    """items: (sums, load, thr), one CORESET of at most 32 CCEs; load and thr of the first item."""
    load, thr = items[0][1], items[0][2]
    order = list(range(32))
    rng.shuffle(order)
    expect.configure(load, thr, (1, 1), len(items))
    flags = {}
    for index, (s, _, _) in enumerate(items):
        cce = order[index]
        last = int(index == len(items) - 1)
        expect.commands.append(command(OP_COV, gap_choice(rng), pack_cov(cce, last, s)))
        w = solve(s, load, thr)
        expect.solved.append(solved_line(cce, w))
        flags[cce] = w.flags
    expect.finish_masks(flags)
    expect.drain()


def direct_cases(expect, rng):
    for s, load, thr in corner_covariances(rng):
        direct_group(expect, rng, [(s, load, thr)], lambda r: 12)
    for kind in ("realistic", "wide", "correlated", "strong"):
        for _ in range(6):
            load = rng.choice((0, 1, rng.randrange(65536), 0xFFFF))
            thr = rng.randrange(256)
            count = rng.randrange(1, 33)
            items = [(covariance(rng, kind), load, thr) for _ in range(count)]
            direct_group(expect, rng, items, lambda r: 12 + r.choice((0, 0, 0, 1, 3, 20)))


def write_lines(path, values, width):
    digits = width // 4
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip one bit of this solved record, to see the bench fail")
    parser.add_argument("--corrupt-cov", type=int, default=-1,
                        help="flip one bit of this covariance record, to see the bench fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    expect = Expect()
    direct_cases(expect, rng)
    chain_cases(expect, rng)
    expect.commands.append(command(OP_END, 0, 0))
    if 0 <= args.corrupt < len(expect.solved):
        expect.solved[args.corrupt] ^= 1 << 40
    if 0 <= args.corrupt_cov < len(expect.covs):
        expect.covs[args.corrupt_cov] ^= 1 << 70

    os.makedirs(args.out, exist_ok=True)
    write_lines(os.path.join(args.out, "commands.hex"), expect.commands, 512)
    write_lines(os.path.join(args.out, "covs.hex"), expect.covs, 256)
    write_lines(os.path.join(args.out, "solved.hex"), expect.solved, 192)
    write_lines(os.path.join(args.out, "masks.hex"), expect.masks, 64)
    print("commands %d covs %d solved %d masks %d" % (
        len(expect.commands), len(expect.covs), len(expect.solved), len(expect.masks)))


if __name__ == "__main__":
    main()
