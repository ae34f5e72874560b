#!/usr/bin/env python3
import argparse
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import amc_model as model

HIGH_SNR = 45


def measure(order, snr_db, blocks, seed, table, thr):
    rng = random.Random(seed)
    nearest = 0
    retained = 0
    decided = 0
    for tag in range(blocks):
        symbols, v = model.make_block(order, snr_db, rng)
        decision = model.classify(symbols, v, tag & 0xFF, table, thr)
        if decision.nosig:
            continue
        nearest += decision.order_a == order
        retained += decision.order_a == order or (decision.two and decision.order_b == order)
        decided += decision.winner == order
    return nearest, retained, decided


def main():
    parser = argparse.ArgumentParser(description="Pruning retention and decision rate per order")
    parser.add_argument("--blocks", type=int, default=100, help="blocks per order and SNR point")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    table = model.default_table()
    thr = [model.THR_DEFAULT] * model.ORDERS
    start = time.time()

    print(f"blocks per point {args.blocks}, seed {args.seed}, default table and thresholds")
    print(f"{'order':<10} {'SNR dB':>6} {'order A %':>10} {'retained %':>11} {'decided %':>10}")
    for order in range(model.ORDERS):
        for point, snr_db in enumerate((model.OPERATING_SNR[order], HIGH_SNR)):
            seed = args.seed * 1000 + order * 10 + point
            counts = measure(order, snr_db, args.blocks, seed, table, thr)
            rates = [100.0 * count / args.blocks for count in counts]
            print(f"{model.ORDER_NAMES[order]:<10} {snr_db:>6} {rates[0]:>10.1f} {rates[1]:>11.1f} {rates[2]:>10.1f}")
    print(f"run time {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
