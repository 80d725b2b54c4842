#!/usr/bin/env python3
"""Whitening error of the solver against noise correlation, from the model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pdcch_model as model  # noqa: E402

CORRELATIONS = (0.5, 0.9, 0.98, 0.999)


def whitening_error(sums, load=0):
    """Largest magnitude among the entries of W R W^H - I, R the loaded covariance."""
    w = model.solve(sums, load, 0)
    scale = 2.0 ** -w.exponent
    matrix = [[w.w00 * scale, 0], [complex(*w.w10) * scale, w.w11 * scale]]
    r00 = max(sums.r00 + load, 1)
    r11 = sums.r11 + load
    r10 = complex(sums.r10_re, sums.r10_im)
    covariance = [[r00, r10.conjugate()], [r10, r11]]
    product = [[sum(matrix[i][k] * covariance[k][m] * matrix[j][m].conjugate()
                    for k in range(2) for m in range(2)) for j in range(2)] for i in range(2)]
    return max(abs(product[0][0] - 1), abs(product[1][1] - 1), abs(product[1][0]))


def correlated_sums(source, correlation):
    """CCE sums of a given noise correlation, power ratio within 10 dB, stronger side 1e3 to 1e8."""
    strong = 10 ** source.uniform(3, 8)
    weak = strong * 10 ** source.uniform(-1, 0)
    r00, r11 = (strong, weak) if source.random() < 0.5 else (weak, strong)
    phase = source.uniform(0, 2 * math.pi)
    r10 = correlation * math.sqrt(r00 * r11) * complex(math.cos(phase), math.sin(phase))
    # Diagonal terms round up and R10 toward zero, so the sums stay a valid covariance.
    return model.CceSums(math.ceil(r00), math.ceil(r11), int(r10.real), int(r10.imag))


def survey(correlation, count, seed):
    source = random.Random(seed)
    errors = sorted(whitening_error(correlated_sums(source, correlation)) for _ in range(count))
    return errors[len(errors) // 2], errors[-1]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=2000, help="covariances per correlation")
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args(argv)
    print("correlation  median  worst")
    for correlation in CORRELATIONS:
        median, worst = survey(correlation, args.count, args.seed)
        print("%11s  %6.4f  %6.4f" % (correlation, median, worst))
    return 0


if __name__ == "__main__":
    sys.exit(main())
