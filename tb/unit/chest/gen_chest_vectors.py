#!/usr/bin/env python3
"""Vectors for the channel estimator unit bench, from the reference model.

Usage: gen_chest_vectors.py OUTPUT_DIR [--wrong]

Writes cases.hex, stim.hex, writes.hex and records.hex. With --wrong the first
expected raw word is altered, so a working bench must report a mismatch.
"""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import pdcch_model as model  # noqa: E402

PILOTS = model.PILOT_SUBCARRIERS
DATA = model.DATA_SUBCARRIERS


def pack(fields):
    """Pack (value, width) pairs, first pair in the top bits."""
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def cfg_word(cfg):
    return pack([
        (cfg.n_rb, 8), (cfg.n_sym, 2), (cfg.interleaved, 1), (cfg.bundle_size, 3),
        (cfg.inter_size, 3), (cfg.shift, 9), (cfg.first_sym, 4), (cfg.slot, 8),
        (cfg.serv_id, 16), (cfg.nbr_en[1] << 1 | cfg.nbr_en[0], 2), (cfg.nbr_id[0], 16),
        (cfg.nbr_id[1], 16), (cfg.diag_load, 16), (cfg.nbr_thr, 8), (cfg.llr_shift, 6),
        (cfg.n_cand, 6), (cfg.start_crb, 9), (cfg.coreset_zero, 1),
    ])


def geom_word(cfg):
    n_reg = cfg.n_reg
    size = cfg.bundle_size if cfg.interleaved else 6
    bundles = n_reg // size
    columns = bundles // cfg.inter_size if cfg.inter_size else 0
    shift_mod = cfg.shift % bundles
    return pack([(n_reg, 8), (n_reg // 6, 6), (bundles, 7), (columns, 7), (shift_mod, 7)])


def record_word(cce, pos, last, d, h, serv_bits, nbr_bits):
    """reg_est_t: d[pilot][antenna][part], h[antenna][part], serv_bits[pilot][bit], nbr_bits[n][pilot][bit]."""
    word = 0
    for p in (2, 1, 0):
        for b in (1, 0):
            word = (word << 1) | serv_bits[p][b]
    for n in (1, 0):
        for p in (2, 1, 0):
            for b in (1, 0):
                word = (word << 1) | nbr_bits[n][p][b]
    h_bits = 0
    for a in (1, 0):
        for part in (1, 0):
            h_bits = (h_bits << 16) | (h[a][part] & 0xFFFF)
    d_bits = 0
    for p in (2, 1, 0):
        for a in (1, 0):
            for part in (1, 0):
                d_bits = (d_bits << 17) | (d[a][p][part] & 0x1FFFF)
    return pack([(cce, 5), (pos, 3), (last, 1), (d_bits, 204), (h_bits, 64), (word, 18)])


def sample_word(rng, style):
    if style == "edge":
        parts = [rng.choice((-32768, 32767, -32767, 0, -1)) for _ in range(4)]
    else:
        parts = [rng.randrange(-32768, 32768) for _ in range(4)]
    return model.pack_sample((parts[0], parts[1]), (parts[2], parts[3]))


def aligned_pilot(bits, scale):
    """A pilot whose descrambled real part is near +-65534, to reach the h saturation."""
    s0, s1 = model.signs(bits)
    y = (32767 * s0 * scale, 32767 * s1 * scale)
    return model.pack_sample(y, y)


def make_samples(rng, cfg, style):
    n_rb = cfg.n_rb
    samples = []
    for sym in range(cfg.n_sym):
        serving = model.pilot_bits(cfg.serv_id, cfg.slot, cfg.first_sym + sym, n_rb, cfg.pilot_offset)
        for rb in range(n_rb):
            kind = rng.choice(("random", "edge", "high", "low")) if style == "mixed" else style
            for k in range(12):
                if k in PILOTS and kind in ("high", "low"):
                    bits = serving[3 * rb + PILOTS.index(k)]
                    samples.append(aligned_pilot(bits, 1 if kind == "high" else -1))
                elif kind == "edge":
                    samples.append(sample_word(rng, "edge"))
                else:
                    samples.append(sample_word(rng, "random"))
    return samples


def expected(cfg, samples):
    n_rb = cfg.n_rb
    writes = []
    records = []
    n_reg = cfg.n_reg
    count = 0
    for sym in range(cfg.n_sym):
        offset = cfg.pilot_offset
        serving = model.pilot_bits(cfg.serv_id, cfg.slot, cfg.first_sym + sym, n_rb, offset)
        neighbors = [model.pilot_bits(cfg.nbr_id[n], cfg.slot, cfg.first_sym + sym, n_rb, offset) for n in range(2)]
        for rb in range(n_rb):
            base = 12 * (sym * n_rb + rb)
            values = [model.unpack_sample(samples[base + k]) for k in range(12)]
            d = [[None] * 3 for _ in range(2)]
            for p, k in enumerate(PILOTS):
                for a in range(2):
                    d[a][p] = model.descramble(values[k][a], serving[3 * rb + p])
            h = [model.reg_estimate(d[a]) for a in range(2)]
            serv_bits = [serving[3 * rb + p] for p in range(3)]
            nbr_bits = [[neighbors[n][3 * rb + p] for p in range(3)] for n in range(2)]
            reg = model.reg_of(rb, sym, cfg.n_sym)
            cce, pos = model.reg_to_cce(cfg, reg)
            macro, first = model.raw_location(cce, pos)
            data = [samples[base + k] for k in DATA]
            for w, word in enumerate(model.raw_words(data, h)):
                writes.append((macro, first + w, word))
            count += 1
            records.append(record_word(cce, pos, int(count == n_reg), d, h, serv_bits, nbr_bits))
    return writes, records


# (n_rb, n_sym, interleaved, L, R, shift, gaps, style, junk before first, last errors)
SETTINGS = [
    (6, 1, 0, 6, 2, 0, 0, "random", 0, ()),
    (12, 2, 1, 2, 2, 5, 1, "mixed", 3, ()),
    (24, 3, 1, 3, 2, 0, 1, "mixed", 1, ()),
    (24, 3, 1, 3, 3, 7, 0, "random", 0, ()),
    (24, 3, 1, 6, 6, 100, 2, "mixed", 2, ()),
    (18, 2, 1, 2, 6, 3, 1, "edge", 0, ()),
    (24, 1, 1, 6, 2, 1, 0, "mixed", 0, ()),
    (12, 1, 1, 2, 3, 11, 1, "random", 0, ()),
    (64, 3, 1, 6, 2, 31, 0, "mixed", 0, ()),
    (192, 1, 1, 2, 6, 274, 1, "mixed", 4, ()),
    (96, 2, 1, 2, 3, 17, 0, "mixed", 0, ()),
    (96, 2, 0, 6, 2, 0, 2, "random", 0, ()),
    (64, 3, 1, 3, 2, 274, 1, "mixed", 0, ()),
    (12, 2, 0, 6, 2, 0, 1, "random", 2, ("early", "missing")),
    (6, 3, 1, 3, 3, 2, 0, "random", 0, ("early",)),
    (6, 3, 0, 6, 2, 0, 0, "random", 0, ()),
]

# DMRS reference point of some settings above, (start_crb, coreset_zero); the
# last setting streams 6-RB symbols back to back after the longest legal jump
REFERENCE = {1: (48, 0), 3: (100, 1), 9: (83, 0), 12: (211, 0), 15: (255, 0)}


def build(rng):
    cases = []
    stim = []
    all_writes = []
    all_records = []
    for index, (n_rb, n_sym, interleaved, size, r, shift, gaps, style, junk, errors) in enumerate(SETTINGS):
        start_crb, coreset_zero = REFERENCE.get(index, (0, 0))
        cfg = model.Config(
            n_rb=n_rb, n_sym=n_sym, interleaved=interleaved, bundle_size=size, inter_size=r,
            shift=shift, first_sym=rng.randrange(0, 16), slot=rng.randrange(0, 256),
            serv_id=rng.randrange(0, 65536), nbr_en=(rng.randrange(2), rng.randrange(2)),
            nbr_id=(rng.randrange(0, 65536), rng.randrange(0, 65536)),
            diag_load=rng.randrange(0, 65536), nbr_thr=rng.randrange(0, 256),
            llr_shift=rng.randrange(0, 64), n_cand=rng.randrange(0, 45), start_crb=start_crb,
            coreset_zero=coreset_zero)
        assert model.config_legal(cfg), (n_rb, n_sym, interleaved, size, r)
        samples = make_samples(rng, cfg, style)
        writes, records = expected(cfg, samples)
        n_re = len(samples)

        def idle():
            if gaps == 0:
                return 0
            if gaps == 1:
                return rng.choice((0, 0, 0, 1, 2, 5))
            return rng.choice((0, 1))

        beats = []
        for _ in range(junk):
            beats.append((idle(), 0, rng.randrange(2), sample_word(rng, "random")))
        last_flags = [0] * n_re
        last_flags[-1] = 1
        error_count = 0
        if "early" in errors:
            last_flags[n_re // 2] = 1
            error_count += 1
        if "missing" in errors:
            last_flags[-1] = 0
            error_count += 1
        for t, word in enumerate(samples):
            first = 1 if t == 0 or (t == 40 and junk) else 0
            beats.append((idle(), first, last_flags[t], word))
        # one leftover RE that must wait for the next start
        beats.append((idle(), 0, 1, sample_word(rng, "random")))

        cases.append(pack([
            (len(beats), 16), (len(writes), 16), (len(records), 16), (error_count, 8),
            (cfg_word(cfg), 134), (geom_word(cfg), 35)]))
        stim += beats
        all_writes += writes
        all_records += records
    return cases, stim, all_writes, all_records


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    out = sys.argv[1]
    wrong = "--wrong" in sys.argv[2:]
    os.makedirs(out, exist_ok=True)
    rng = random.Random(20260114)
    cases, stim, writes, records = build(rng)
    if wrong:
        macro, addr, word = writes[0]
        writes[0] = (macro, addr, word ^ 1)
    write_hex(os.path.join(out, "cases.hex"), cases, 55)
    write_hex(os.path.join(out, "stim.hex"), [pack([(i, 8), (f, 1), (l, 1), (w, 64)]) for i, f, l, w in stim], 19)
    write_hex(os.path.join(out, "writes.hex"), [pack([(m, 2), (a, 8), (w, 128)]) for m, a, w in writes], 35)
    write_hex(os.path.join(out, "records.hex"), records, 74)
    with open(os.path.join(out, "counts.txt"), "w") as handle:
        handle.write(f"{len(cases)} {len(stim)} {len(writes)} {len(records)}\n")
    print(f"cases {len(cases)} beats {len(stim)} writes {len(writes)} records {len(records)}")


if __name__ == "__main__":
    main()
