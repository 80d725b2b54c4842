#!/usr/bin/env python3
"""Vectors for the register file and control unit bench.

Usage: gen_regs_vectors.py OUTPUT_DIR [--wrong]

traffic.txt holds random AXI accesses with the value each read must return.
Lines are "W addr data strobe order bready_delay" or "R addr expected rready_delay".
starts.txt holds CORESET settings as register writes, followed by "S cfg geom",
the cfg_t and geom_t words the control unit must present with go.
With --wrong one expected read value is altered, so a working bench must fail.
"""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import pdcch_model as model  # noqa: E402

ID_VALUE = 0x4B500001

# read/write registers and the bits they hold
RW_MASKS = {
    model.REG_CORESET0: 0x007713FF,
    model.REG_CORESET1: 0xFF0F01FF,
    model.REG_SERV: 0x0000FFFF,
    model.REG_NBR0: 0x0001FFFF,
    model.REG_NBR1: 0x0001FFFF,
    model.REG_SOLVER: 0x00FFFFFF,
    model.REG_DEMOD: 0x00003F3F,
    model.REG_CORESET2: 0x000101FF,
}
for _index in range(model.MAX_CAND):
    RW_MASKS[model.REG_CAND + 4 * _index] = 0x0000071F

# read-only registers and their values while the block is idle after a reset
RO_IDLE = {0x000: ID_VALUE, 0x004: 0, 0x008: 0, 0x00C: 0, 0x030: 0, 0x034: 0}

UNMAPPED = [0x038, 0x03C, 0x040, 0x0FC, 0x1B0, 0x1FC, 0x200, 0x400, 0xFFC]


def strobe_mask(strobe):
    return sum(0xFF << (8 * b) for b in range(4) if (strobe >> b) & 1)


class RegisterModel:
    def __init__(self):
        self.values = {address: 0 for address in RW_MASKS}

    def write(self, address, data, strobe):
        word = address & ~3
        if word in RW_MASKS:
            mask = strobe_mask(strobe)
            merged = (self.values[word] & ~mask) | (data & mask)
            self.values[word] = merged & RW_MASKS[word]

    def read(self, address):
        word = address & ~3
        if word in self.values:
            return self.values[word]
        return RO_IDLE.get(word, 0)


def random_address(rng):
    pick = rng.random()
    if pick < 0.45:
        address = rng.choice(list(RW_MASKS)[:8])
    elif pick < 0.75:
        address = model.REG_CAND + 4 * rng.randrange(model.MAX_CAND)
    elif pick < 0.88:
        address = rng.choice(list(RO_IDLE))
    else:
        address = rng.choice(UNMAPPED)
    if rng.random() < 0.1:
        address |= rng.randrange(1, 4)
    return address


def traffic(rng, count):
    regs = RegisterModel()
    lines = []
    for _ in range(count):
        address = random_address(rng)
        if rng.random() < 0.55:
            data = rng.getrandbits(32)
            strobe = rng.choice((15, 15, 15, rng.randrange(16)))
            regs.write(address, data, strobe)
            lines.append(f"W {address:03x} {data:08x} {strobe:x} {rng.randrange(3)} {rng.choice((0, 0, 1, 3))}")
        else:
            lines.append(f"R {address:03x} {regs.read(address):08x} {rng.choice((0, 0, 1, 4))}")
    return lines, regs


def pack(fields):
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
    n_reg = cfg.n_reg & 0xFF
    size = cfg.bundle_size if cfg.interleaved else 6
    bundles = n_reg // size
    columns = bundles // cfg.inter_size
    return pack([(n_reg, 8), (n_reg // 6, 6), (bundles, 7), (columns, 7), (cfg.shift % bundles, 7)])


def legal_configs(rng, count):
    configs = []
    while len(configs) < count:
        n_sym = rng.randrange(1, 4)
        n_rb = 6 * rng.randrange(1, 192 // (6 * n_sym) + 1)
        interleaved = rng.randrange(2)
        sizes = (2, 6) if n_sym == 1 else (n_sym, 6)
        size = rng.choice(sizes) if interleaved else 6
        cfg = model.Config(
            n_rb=n_rb, n_sym=n_sym, interleaved=interleaved, bundle_size=size,
            inter_size=rng.choice((2, 3, 6)), shift=rng.randrange(0, 275),
            first_sym=rng.randrange(16), slot=rng.randrange(256), serv_id=rng.getrandbits(16),
            nbr_en=(rng.randrange(2), rng.randrange(2)),
            nbr_id=(rng.getrandbits(16), rng.getrandbits(16)), diag_load=rng.getrandbits(16),
            nbr_thr=rng.getrandbits(8), llr_shift=rng.getrandbits(6), n_cand=rng.randrange(45),
            candidates=[(0, 0)] * model.MAX_CAND, start_crb=rng.randrange(512), coreset_zero=rng.randrange(2))
        if model.config_legal(cfg):
            configs.append(cfg)
    full = model.Config(n_rb=64, n_sym=3, interleaved=1, bundle_size=6, inter_size=2, shift=274)
    configs.insert(0, full)
    return configs


def main():
    out = sys.argv[1]
    wrong = "--wrong" in sys.argv[2:]
    os.makedirs(out, exist_ok=True)
    rng = random.Random(4711)
    lines, regs = traffic(rng, 600)
    if wrong:
        for index, line in enumerate(lines):
            if line.startswith("R") and int(line.split()[2], 16) != 0:
                parts = line.split()
                parts[2] = f"{int(parts[2], 16) ^ 0x10:08x}"
                lines[index] = " ".join(parts)
                break
    with open(os.path.join(out, "traffic.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\nE\n")

    starts = []
    for cfg in legal_configs(rng, 40):
        for address, data in model.register_writes(cfg)[:8]:
            starts.append(f"W {address:03x} {data:08x} f 0 0")
        starts.append(f"S {cfg_word(cfg):034x} {geom_word(cfg):09x}")
    with open(os.path.join(out, "starts.txt"), "w") as handle:
        handle.write("\n".join(starts) + "\nE\n")
    print(f"traffic {len(lines)} lines, starts {sum(1 for s in starts if s[0] == 'S')}")


if __name__ == "__main__":
    main()
