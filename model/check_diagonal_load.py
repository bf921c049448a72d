#!/usr/bin/env python3
# ============================================================================
# check_diagonal_load.py : model check of the Cholesky diagonal load
# ============================================================================
"""The four segment functions of a tap sum to 1, so the 12 basis columns have
rank 10 at most and two Cholesky pivots are rounding noise. The model must
pass every pivot with its diagonal load and fail a pivot without it.

Exit 0 when both hold on every seed, 1 otherwise. --load N replaces the
model's load for the loaded run (a load of 0 there must fail the check).
"""

import argparse
import random
import sys

import align_model
import fit_model
import gen_cases
import train_model
import tx_model

SEEDS = (1, 2, 3)
LAG = 36


def captures(seed):
    generator = random.Random(seed)
    symbols = [generator.randrange(32) for _ in range(300)]
    samples, _ = tx_model.burst_samples(symbols, tx_model.ideal_table(), tx_model.linear_ramp())
    settings = dict(gen_cases.DEFAULT_SETTINGS)
    return gen_cases.capture_of(samples, settings, LAG)


def round_code(tx, obs, load):
    saved = fit_model.DIAGONAL_LOAD
    fit_model.DIAGONAL_LOAD = load
    try:
        result = train_model.training_round(tx, obs, {"nominal_delay": LAG, "energy_floor": 4096})
    finally:
        fit_model.DIAGONAL_LOAD = saved
    return result.code


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--load", type=int, default=fit_model.DIAGONAL_LOAD)
    args = parser.parse_args()

    failures = 0
    for seed in SEEDS:
        tx, obs = captures(seed)
        loaded = round_code(tx, obs, args.load)
        bare = round_code(tx, obs, 0)
        good = loaded == align_model.CODE_DONE and bare == fit_model.CODE_PIVOT
        failures += 0 if good else 1
        print(f"seed {seed}: code {loaded} with load {args.load}, code {bare} without load: "
              f"{'as required' if good else 'FAIL'}")
    print(f"{len(SEEDS) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
