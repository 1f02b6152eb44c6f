#!/usr/bin/env python3
# Sine and cosine error of the spoke setup

import argparse
import math
import random
import sys

# keep the source folder free of bytecode
sys.dont_write_bytecode = True

import ppi_model

LSB = 1 << ppi_model.TRIG_FRACTION

# CORDIC seed error in LSB. The angle left after 16 iterations is at most
# ATAN[15] (81 units of 2^24, 2.0 LSB). Each iteration floors both shifted
# terms, an error vector of at most sqrt(2) LSB that the later iterations
# carry with a gain below 1.17, so 16 iterations add at most 26.5 LSB.
# Together with the 0.3 LSB of the rounded start value 39797 the seed is
# within 29 LSB.
CORDIC_BOUND = 29

# Error added by one recursion step, as a vector norm in LSB. The floor of
# both products adds at most sqrt(2), and the table rounding (0.5 LSB in C
# and in S) adds at most sqrt(2) / 2 after rotation. The rotation itself
# scales the earlier error by at most 1 + 2^-16, so by 1 + 2^-10 over 64 steps.
STEP_BOUND = math.sqrt(2) + math.sqrt(2) / 2

# A seed is followed by at most 63 recursion steps, and the gap vector takes
# one more from the last of them.
STEPS_AFTER_SEED = ppi_model.SEED_INTERVAL

ERROR_BOUND = math.ceil(CORDIC_BOUND + STEPS_AFTER_SEED * STEP_BOUND * (1 + 2.0 ** -10))


def exact(bearing):
    angle = 2 * math.pi * bearing / ppi_model.ANGLE_COUNTS
    return math.cos(angle) * LSB, math.sin(angle) * LSB


class Worst:
    def __init__(self):
        self.cos = 0.0
        self.sin = 0.0
        self.where = ""

    def add(self, cos_value, sin_value, bearing, where):
        exact_cos, exact_sin = exact(bearing)
        cos_error = abs(cos_value - exact_cos)
        sin_error = abs(sin_value - exact_sin)
        if max(cos_error, sin_error) > max(self.cos, self.sin):
            self.where = "%s, bearing %d" % (where, bearing)
        self.cos = max(self.cos, cos_error)
        self.sin = max(self.sin, sin_error)

    def merge(self, other):
        if max(other.cos, other.sin) > max(self.cos, self.sin):
            self.where = other.where
        self.cos = max(self.cos, other.cos)
        self.sin = max(self.sin, other.sin)

    def largest(self):
        return max(self.cos, self.sin)


def run_sequence(name, bearings, table, atan):
    setup = ppi_model.SpokeSetup(table, atan)
    primary = Worst()
    gap = Worst()
    seeds = 0
    previous = None
    for index, bearing in enumerate(bearings):
        result = setup.trig(bearing)
        if result["seed"]:
            seeds += 1
        primary.add(result["cos"], result["sin"], bearing, "%s spoke %d" % (name, index))
        if result["gap_enable"]:
            half = ppi_model.signed_delta(bearing, previous) >> 1
            gap.add(result["gap_cos"], result["gap_sin"], (bearing - half) & 0xFFFF,
                    "%s gap lane of spoke %d" % (name, index))
        previous = bearing
    return primary, gap, seeds


def stepped(start, step, count):
    return [(start + step * n) & 0xFFFF for n in range(count)]


def with_jumps(seed, count):
    generator = random.Random(seed)
    bearing = generator.randrange(ppi_model.ANGLE_COUNTS)
    bearings = []
    for _ in range(count):
        bearings.append(bearing)
        choice = generator.random()
        if choice < 0.05:
            bearing += generator.choice([1, -1]) * generator.randrange(33, 32768)
        elif choice < 0.10:
            bearing += generator.choice([33, -33, 32, -32, 36, 16])
        else:
            bearing += generator.randrange(-32, 33)
        bearing &= 0xFFFF
    return bearings


def main():
    parser = argparse.ArgumentParser(
        description="Checks the sine and cosine of the spoke setup (CORDIC seed, recursion and gap vector) "
                    "against math.sin and math.cos over full revolutions and across bearing jumps. Exits 1 "
                    "when the largest error exceeds the bound.")
    parser.add_argument("--break-table", action="store_true",
                        help="add 3 LSB to the sine of recursion table entry +1, which the check must catch")
    parser.add_argument("--break-atan", action="store_true",
                        help="add 1,024 units of 2^24 to ATAN[4], which the check must catch")
    arguments = parser.parse_args()

    table = ppi_model.recursion_table()
    atan = list(ppi_model.ATAN_TABLE)
    if arguments.break_table:
        table_cos, table_sin = table[1]
        table[1] = (table_cos, table_sin + 3)
        print("table entry +1 altered to (%d, %d)" % table[1])
    if arguments.break_atan:
        atan[4] += 1 << 10
        print("ATAN[4] altered to %d" % atan[4])

    print("bound: CORDIC %d LSB + %d steps x %.3f LSB = %d LSB of 2^-16" %
          (CORDIC_BOUND, STEPS_AFTER_SEED, STEP_BOUND, ERROR_BOUND))
    failed = False

    # seed at every bearing
    seed_worst = Worst()
    for bearing in range(ppi_model.ANGLE_COUNTS):
        cos_value, sin_value = ppi_model.cordic(bearing, atan)
        seed_worst.add(cos_value, sin_value, bearing, "seed")
    print("CORDIC seed, all 65536 bearings: cos %.2f, sin %.2f LSB (%s)" %
          (seed_worst.cos, seed_worst.sin, seed_worst.where))
    if seed_worst.largest() > CORDIC_BOUND:
        print("FAIL: CORDIC seed error above %d LSB" % CORDIC_BOUND)
        failed = True

    # revolutions at fixed steps
    sequences = []
    for step in (1, 2, 17, 32, -1, -5, -32, 31, 3):
        count = math.ceil(ppi_model.ANGLE_COUNTS / abs(step)) + ppi_model.SEED_INTERVAL
        for start in (0, 16383, 40961):
            sequences.append(("step %+d from %d" % (step, start), stepped(start, step, count)))

    # dropped spokes and jumps
    for seed in range(4):
        sequences.append(("random walk %d" % seed, with_jumps(seed, 40000)))

    total_primary = Worst()
    total_gap = Worst()
    for name, bearings in sequences:
        primary, gap, seeds = run_sequence(name, bearings, table, atan)
        print("%-24s %6d spokes %5d seeds  primary cos %6.2f sin %6.2f  gap cos %6.2f sin %6.2f" %
              (name, len(bearings), seeds, primary.cos, primary.sin, gap.cos, gap.sin))
        total_primary.merge(primary)
        total_gap.merge(gap)

    print("largest error, primary lane: cos %.2f LSB, sin %.2f LSB (%s)" %
          (total_primary.cos, total_primary.sin, total_primary.where))
    print("largest error, gap lane:     cos %.2f LSB, sin %.2f LSB (%s)" %
          (total_gap.cos, total_gap.sin, total_gap.where))
    if max(total_primary.largest(), total_gap.largest()) > ERROR_BOUND:
        print("FAIL: error above the bound of %d LSB" % ERROR_BOUND)
        failed = True

    if failed:
        return 1
    print("PASS: every error within %d LSB" % ERROR_BOUND)
    return 0


if __name__ == "__main__":
    sys.exit(main())
