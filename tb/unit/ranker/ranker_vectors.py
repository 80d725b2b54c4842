#!/usr/bin/env python3
"""Vectors for the ranker unit bench: CORESETs with their tables, metrics and expected issue.

Usage: ranker_vectors.py OUTPUT [--wrong] [--seed N]

The file holds 32-bit hex words. --wrong flips one bit of one expected header, so the
bench can be seen to fail.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import pdcch_model as model  # noqa: E402

MAGIC = 0x52414E4B
END = 0x454E4421
METRIC_MAX = (1 << 24) - 1


def geometry(cfg):
    n_reg = cfg.n_reg
    bundles = n_reg // cfg.bundle_size
    columns = bundles // cfg.inter_size if cfg.inter_size else 0
    shift_mod = cfg.shift % bundles
    return n_reg, cfg.n_cce, bundles, columns, shift_mod


def new_config(n_rb, n_sym, interleaved=0, bundle_size=6, inter_size=2, shift=0):
    cfg = model.Config(n_rb=n_rb, n_sym=n_sym, interleaved=interleaved, bundle_size=bundle_size,
                       inter_size=inter_size, shift=shift)
    assert model.config_legal(cfg), (n_rb, n_sym, interleaved, bundle_size, inter_size)
    return cfg


def random_config(rng):
    while True:
        n_sym = rng.choice((1, 2, 3))
        n_rb = 6 * rng.randint(1, 32 // n_sym if n_sym > 1 else 32)
        if n_rb * n_sym > model.MAX_REG:
            continue
        if rng.random() < 0.3:
            cfg = new_config(n_rb, n_sym)
        else:
            sizes = (2, 6) if n_sym == 1 else (n_sym, 6)
            cfg = model.Config(n_rb=n_rb, n_sym=n_sym, interleaved=1, bundle_size=rng.choice(sizes),
                               inter_size=rng.choice((2, 3, 6)), shift=rng.randint(0, 274))
            if not model.config_legal(cfg):
                continue
        return cfg


def random_entry(rng, n_cce):
    kind = rng.random()
    if kind < 0.75:
        al_code = rng.randint(0, 4)
        size = 1 << al_code
        if size > n_cce:
            al_code = 0
            size = 1
        return (rng.randrange(n_cce // size) * size, al_code)
    if kind < 0.85:
        return (rng.randrange(32), rng.randint(5, 7))
    if kind < 0.93:
        al_code = rng.randint(1, 4)
        return (rng.randrange(32) | 1, al_code)
    return (rng.randrange(32), rng.randint(0, 4))


class Coreset:
    def __init__(self, cfg, table, n_cand, metrics, order, gaps, demod_gap, pass_mask, bad_tags):
        self.cfg = cfg
        self.table = table + [(0, 0)] * (model.MAX_CAND - len(table))
        self.n_cand = n_cand
        self.metrics = metrics
        self.order = order
        self.gaps = gaps
        self.demod_gap = demod_gap
        self.pass_mask = pass_mask
        self.bad_tags = bad_tags

    def expected(self):
        cfg = self.cfg
        cfg.candidates = list(self.table)
        cfg.n_cand = self.n_cand
        scored = model.candidate_scores(cfg, self.metrics)
        entries = model.sorted_list(scored)
        issued = model.issue_sequence(entries, self.pass_mask & ~self.bad_tags)
        result = []
        for cand, first_cce, al_code, score in issued:
            value = model.header(cand, 0, 0, al_code, first_cce, score, 0)
            result.append((value, model.candidate_word_order(cfg, first_cce, al_code)))
        return result

    def words(self, wrong=False):
        cfg = self.cfg
        n_reg, n_cce, bundles, columns, shift_mod = geometry(cfg)
        out = [cfg.n_rb, cfg.n_sym, cfg.interleaved, cfg.bundle_size, cfg.inter_size, cfg.shift,
               self.n_cand, n_reg, n_cce, bundles, columns, shift_mod]
        for first_cce, al_code in self.table:
            out.append(first_cce | al_code << 8)
        out.append(len(self.order))
        for cce, gap in zip(self.order, self.gaps):
            out.extend((cce, self.metrics[cce], gap))
        out.append(self.demod_gap)
        out.extend((self.pass_mask & 0xFFFFFFFF, self.pass_mask >> 32))
        out.extend((self.bad_tags & 0xFFFFFFFF, self.bad_tags >> 32))
        issue = self.expected()
        out.append(len(issue))
        for index, (value, addresses) in enumerate(issue):
            if wrong and index == len(issue) - 1:
                value ^= 1 << 20
            out.extend((value & 0xFFFFFFFF, value >> 32, len(addresses)))
            out.extend(addresses)
        return out


def metric_stream(rng, n_cce, burst=False):
    order = list(range(n_cce))
    rng.shuffle(order)
    if burst:
        gaps = [0] * n_cce
    else:
        gaps = [rng.choice((0, 0, 1, 2, 5, 12, 27)) for _ in range(n_cce)]
    return order, gaps


def coreset_random(rng, cfg=None, entries=None, pass_rate=0.3, bad_rate=0.05, burst=False):
    cfg = cfg or random_config(rng)
    n_cce = cfg.n_cce
    count = entries if entries is not None else rng.randint(1, model.MAX_CAND)
    table = [random_entry(rng, n_cce) for _ in range(count)]
    metrics = [rng.choice((rng.randrange(1 << 24), rng.randrange(1 << 12), METRIC_MAX))
               for _ in range(n_cce)]
    order, gaps = metric_stream(rng, n_cce, burst)
    pass_mask = sum(1 << i for i in range(count) if rng.random() < pass_rate)
    bad_tags = sum(1 << i for i in range(count) if rng.random() < bad_rate)
    n_cand = count if rng.random() < 0.9 else rng.choice((count, 63))
    return Coreset(cfg, table, n_cand, metrics, order, gaps, rng.choice((1, 3, 20)), pass_mask, bad_tags)


def directed(rng):
    cases = []

    # equal metrics: equal scores per level, so the index decides, with duplicates
    cfg = new_config(48, 2)
    table = [(4, 2), (0, 2), (8, 1), (8, 2), (0, 2), (2, 1), (12, 2), (0, 3), (4, 2), (6, 1), (0, 1)]
    metrics = [1000] * cfg.n_cce
    order, gaps = metric_stream(rng, cfg.n_cce)
    cases.append(Coreset(cfg, table, len(table), metrics, order, gaps, 2, 0, 0))

    # different blocks with the same sum
    cfg = new_config(24, 3)
    metrics = [5, 7, 6, 6, 12, 0, 3, 9, 4, 8, 11, 1]
    table = [(1, 0), (0, 1), (2, 1), (4, 0), (4, 1), (6, 1), (8, 2), (0, 2), (4, 2), (10, 1), (8, 1)]
    order, gaps = metric_stream(rng, cfg.n_cce, burst=True)
    cases.append(Coreset(cfg, table, len(table), metrics, order, gaps, 1, 0, 0))

    # no candidates at all, then a table with nothing valid
    cfg = new_config(18, 1)
    order, gaps = metric_stream(rng, cfg.n_cce)
    cases.append(Coreset(cfg, [(0, 0)] * 5, 0, [100] * cfg.n_cce, order, gaps, 1, 0, 0))
    cfg = new_config(24, 2)
    table = [(1, 1), (2, 2), (0, 5), (6, 3), (4, 7), (7, 0), (16, 4)]
    order, gaps = metric_stream(rng, cfg.n_cce)
    cases.append(Coreset(cfg, table, len(table), [50] * cfg.n_cce, order, gaps, 3, 0, 0))

    # 44 candidates on a full CORESET, the largest scores, metrics in one burst
    cfg = new_config(64, 3, interleaved=1, bundle_size=6, inter_size=2, shift=9)
    table = [random_entry(rng, 32) for _ in range(40)] + [(0, 4), (16, 4), (16, 4), (24, 3)]
    metrics = [METRIC_MAX] * 32
    order, gaps = metric_stream(rng, 32, burst=True)
    cases.append(Coreset(cfg, table, 44, metrics, order, gaps, 1, 0, 0))
    cases.append(coreset_random(rng, cfg=cfg, entries=44, burst=True))

    # overlaps: the passing AL 4 drops every later entry inside it
    cfg = new_config(24, 3)
    table = [(0, 2), (0, 1), (4, 2), (8, 2), (0, 3), (4, 0), (6, 1), (4, 2), (5, 0), (8, 0), (2, 0), (10, 1)]
    passes = (False, False, True, False, False, False, False, True, False, True, False, False)
    metrics = [rng.randrange(1 << 20) for _ in range(cfg.n_cce)]
    metrics[4:8] = [1 << 22] * 4
    order, gaps = metric_stream(rng, cfg.n_cce)
    pass_mask = sum(1 << i for i, p in enumerate(passes) if p)
    cases.append(Coreset(cfg, table, len(table), metrics, order, gaps, 1, pass_mask, 0))

    # a passing result with a wrong tag is a failure
    cfg = new_config(12, 3)
    table = [(0, 1), (0, 0), (1, 0), (2, 1), (4, 2)]
    order, gaps = metric_stream(rng, cfg.n_cce)
    cases.append(Coreset(cfg, table, len(table), [200, 100, 300, 50, 70, 90], order, gaps, 1, 0b11111, 0b00001))

    # n_cand above 44
    cases.append(coreset_random(rng, entries=44))
    cases[-1].n_cand = 63
    return cases


def vector_words(coresets, wrong=False):
    words = [MAGIC, len(coresets)]
    for index, coreset in enumerate(coresets):
        words.extend(coreset.words(wrong and index == 0))
    words.append(END)
    return words


def main(argv):
    if len(argv) < 2:
        print(__doc__)
        return 2
    wrong = "--wrong" in argv[2:]
    seed = int(argv[argv.index("--seed") + 1]) if "--seed" in argv else 0
    rng = random.Random(20250611 + seed)
    coresets = directed(rng)
    for _ in range(24):
        coresets.append(coreset_random(rng, burst=rng.random() < 0.2))
    with open(argv[1], "w") as handle:
        handle.write("".join("%08x\n" % word for word in vector_words(coresets, wrong)))

    # short stream for the reset cases
    rng = random.Random(7)
    small = [coreset_random(rng, cfg=new_config(24, 3, interleaved=1, bundle_size=3, inter_size=2, shift=5),
                            entries=12, pass_rate=0.0, bad_rate=0.0) for _ in range(6)]
    for coreset in small:
        coreset.table[0] = (0, 3)
        coreset.metrics[0:8] = [METRIC_MAX] * 8
    with open(os.path.splitext(argv[1])[0] + "_reset.hex", "w") as handle:
        handle.write("".join("%08x\n" % word for word in vector_words(small)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
