#!/usr/bin/env python3
"""Vectors for the demodulator-lane unit bench, computed with the reference model.

Each case is a folder of hex files for $readmemh, one set per CORESET (cs<k>_*.hex): the
configuration, the raw-macro and whitening-macro images, the order in which the solver
hands out CCEs, and the expected LLR words and CCE metrics.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import pdcch_model as model  # noqa: E402

CORNERS = (-32768, -32767, -16384, -1, 0, 1, 16384, 32767)
LEGAL_SHAPES = [
    (6, 1, 0, 6, 2, 0), (12, 2, 0, 6, 2, 0), (18, 3, 0, 6, 2, 0), (64, 3, 0, 6, 2, 0),
    (48, 1, 1, 2, 2, 5), (24, 1, 1, 6, 2, 1), (36, 2, 1, 2, 3, 7), (30, 2, 1, 6, 2, 3),
    (24, 3, 1, 3, 2, 11), (64, 3, 1, 6, 2, 31), (96, 2, 1, 2, 2, 95), (192, 1, 1, 2, 6, 274),
    (64, 3, 1, 3, 2, 17), (60, 3, 1, 6, 3, 2), (10, 3, 1, 3, 2, 4), (14, 3, 0, 6, 2, 0),
    (9, 2, 1, 2, 3, 1),
]


def signed16(source, profile):
    if profile == "corner":
        return source.choice(CORNERS)
    if profile == "tiny":
        return source.randint(-3, 3)
    return source.randint(-32768, 32767)


def cce_values(source, profile):
    """Whitening and per-REG h and data for one CCE."""
    if profile == "realistic":
        exponent = source.randint(9, 24)
        w00 = source.randint(16448, 32767)
        w11 = source.randint(16448, 32767)
        w10 = (source.randint(-9000, 9000), source.randint(-9000, 9000))
        regs = []
        for _ in range(6):
            h = [(source.randint(-2500, 2500), source.randint(-2500, 2500)) for _ in range(2)]
            data = []
            for _ in range(9):
                bits = (source.randint(0, 1), source.randint(0, 1))
                sign = [1 - 2 * b for b in bits]
                y = []
                for a in range(2):
                    # QPSK through the channel h / sqrt(2), plus noise
                    re = (h[a][0] * sign[0] - h[a][1] * sign[1]) // 2 + source.randint(-700, 700)
                    im = (h[a][0] * sign[1] + h[a][1] * sign[0]) // 2 + source.randint(-700, 700)
                    y.append((re, im))
                data.append((y[0], y[1]))
            regs.append((h, data))
        return model.Whitening(exponent, w00, w11, w10, (0, 0)), regs

    if profile == "corner":
        exponent = source.choice((0, 1, 2, 9, 13, 14, 15, 16, 17, 18, 29, 30, 30, 31))
    else:
        exponent = source.randint(0, 31)
    w00 = signed16(source, profile)
    w11 = signed16(source, profile)
    w10 = (signed16(source, profile), signed16(source, profile))
    regs = []
    for _ in range(6):
        h = [(signed16(source, profile), signed16(source, profile)) for _ in range(2)]
        data = [((signed16(source, profile), signed16(source, profile)),
                 (signed16(source, profile), signed16(source, profile))) for _ in range(9)]
        regs.append((h, data))
    return model.Whitening(exponent, w00, w11, w10, (0, 0)), regs


def coreset(source, shape, profiles, llr_shift):
    n_rb, n_sym, interleaved, bundle_size, inter_size, shift = shape
    cfg = model.Config(n_rb=n_rb, n_sym=n_sym, interleaved=interleaved, bundle_size=bundle_size,
                       inter_size=inter_size, shift=shift, llr_shift=llr_shift)
    assert model.config_legal(cfg)
    n_reg, bundles, columns = model.geometry(cfg)
    raw = [[0] * 256 for _ in range(4)]
    wht = [0] * 128
    llr = [0] * 256
    metrics = [0] * 32
    for cce in range(cfg.n_cce):
        w, regs = cce_values(source, source.choice(profiles))
        wht[4 * cce + 2] = w.exponent
        wht[4 * cce + 3] = sum((v & 0xFFFF) << (16 * i) for i, v in enumerate((w.w00, w.w11, w.w10[0], w.w10[1])))
        gains = []
        for position, (h, data) in enumerate(regs):
            macro, first = model.raw_location(cce, position)
            samples = [model.pack_sample(y0, y1) for y0, y1 in data]
            for index, word in enumerate(model.raw_words(samples, h)):
                raw[macro][first + index] = word
            result = model.lane_reg(w, h, data, llr_shift)
            gains.append(result.gain)
            reg = model.cce_to_reg(cfg, cce, position)
            address = model.llr_address(reg // n_sym, reg % n_sym, n_rb)
            llr[address] = model.llr_word(result.llrs)
        metrics[cce] = model.cce_metric(gains, w.exponent)
    order = list(range(cfg.n_cce))
    source.shuffle(order)
    order += [0] * (32 - len(order))
    fields = [n_rb, n_sym, interleaved, bundle_size, inter_size, shift, llr_shift,
              n_reg, cfg.n_cce, bundles, columns, shift % bundles]
    return {"cfg": fields, "raw": [v for macro in raw for v in macro], "wht": wht,
            "order": order, "llr": llr, "metric": metrics}


CASES = {
    "random": dict(count=6, profiles=("full", "realistic", "corner"), shift=None),
    "corners": dict(count=4, profiles=("corner", "tiny", "full"), shift=(0, 63, 1, 62)),
    "realistic": dict(count=3, profiles=("realistic",), shift=(2, 4, 6)),
    "full": dict(count=2, profiles=("realistic", "full"), shift=(3, 5), shapes=((64, 3, 1, 6, 2, 31), (192, 1, 0, 6, 2, 0))),
}


def write_case(folder, name, seed, corrupt):
    spec = CASES[name]
    source = random.Random(seed)
    os.makedirs(folder, exist_ok=True)
    count = spec["count"]
    for k in range(count):
        shapes = spec.get("shapes")
        shape = shapes[k] if shapes else source.choice(LEGAL_SHAPES)
        if spec["shift"] is None:
            llr_shift = source.randint(0, 63)
        else:
            llr_shift = spec["shift"][k % len(spec["shift"])]
        data = coreset(source, shape, spec["profiles"], llr_shift)
        if corrupt and k == 0:
            data["metric"][data["order"][0]] ^= 1
            data["llr"][0] ^= 1 << 17
        widths = {"cfg": 4, "raw": 32, "wht": 16, "order": 2, "llr": 27, "metric": 6}
        for key, width in widths.items():
            with open(os.path.join(folder, f"cs{k}_{key}.hex"), "w") as handle:
                for value in data[key]:
                    handle.write(f"{value:0{width}x}\n")
    with open(os.path.join(folder, "case.hex"), "w") as handle:
        handle.write(f"{count:x}\n")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--case", choices=sorted(CASES), default="random")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected LLR bit and one metric bit")
    args = parser.parse_args(argv)
    write_case(args.folder, args.case, args.seed, args.corrupt)


if __name__ == "__main__":
    main(sys.argv[1:])
