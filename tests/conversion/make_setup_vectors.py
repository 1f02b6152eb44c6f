#!/usr/bin/env python3
# Spoke setup test vectors

import argparse
import math
import random
from pathlib import Path

ATAN = [round(math.atan(2 ** -i) / (2 * math.pi) * 2 ** 24) for i in range(16)]
CORDIC_GAIN_START = 39797
RANGE_STEP_RESET = 0x4000
ACC_BITS = 28


def cos_table(delta):
    return round(math.cos(2 * math.pi * delta / 65536) * 65536)


def sin_table(delta):
    return round(math.sin(2 * math.pi * delta / 65536) * 65536)


def signed(value, bits=16):
    return value - (1 << bits) if value >> (bits - 1) else value


def cordic(bearing):
    quadrant = bearing >> 14
    x = CORDIC_GAIN_START
    y = 0
    z = (bearing & 0x3FFF) << 8
    for i in range(16):
        direction = 1 if z >= 0 else -1
        x, y, z = x - direction * (y >> i), y + direction * (x >> i), z - direction * ATAN[i]
    return [(x, y), (-y, x), (-x, -y), (y, -x)][quadrant]


def spoke(azimuth, heading=0, north_up=0, step=RANGE_STEP_RESET, offset_x=0, offset_y=0,
          translation_x=0, translation_y=0, gap=1024, threshold=16, standby=0):
    return dict(azimuth=azimuth & 0xFFFF, heading=heading & 0xFFFF, north_up=north_up, step=step,
                offset_x=offset_x & 0xFFFF, offset_y=offset_y & 0xFFFF,
                translation_x=translation_x & 0xFFFF, translation_y=translation_y & 0xFFFF,
                gap=gap, threshold=threshold, standby=standby)


def make_spokes():
    random.seed(7)
    spokes = [spoke(1000)]

    # recursion steps, seeds on large turns
    azimuth = 1000
    for delta in [5, 5, 5, -3, 0, 1, -1, 2, -2, 32, -32, 33, 16, -17, 31]:
        azimuth += delta
        spokes.append(spoke(azimuth))

    # quadrant edges
    for bearing in [0x3FFF, 0x4000, 0x4001, 0x7FFF, 0x8000, 0xBFFF, 0xC000, 0xFFFF, 0x0000, 0x2345, 0x9ABC, 0xE001]:
        azimuth = bearing
        spokes.append(spoke(azimuth))

    # north up, orientation and range changes, extreme settings
    azimuth = 0x1234
    spokes.append(spoke(azimuth, heading=0x4321, north_up=1))
    for delta in [7, -9, 20]:
        azimuth += delta
        spokes.append(spoke(azimuth, heading=0x4321, north_up=1, step=0x4000))
    spokes.append(spoke(azimuth + 3, heading=0x4330, north_up=0))
    spokes.append(spoke(azimuth + 6, heading=0x4330, north_up=0, step=0xFFFF, offset_x=-4000, offset_y=12345,
                        translation_x=-32768, translation_y=32767, gap=0, threshold=0))
    spokes.append(spoke(azimuth + 9, step=0x0001, offset_x=0x7FFF, offset_y=-1, translation_x=5, translation_y=-5,
                        gap=2047, threshold=255))
    spokes.append(spoke(azimuth + 40, step=0x8000, offset_x=-100, offset_y=-200, translation_x=300,
                        translation_y=-400, gap=100, threshold=200))

    # run on past the 64th and 128th spoke
    while len(spokes) < 140:
        azimuth += random.randint(-32, 32)
        spokes.append(spoke(azimuth, step=0x8000, offset_x=random.randint(-2048, 2047),
                            offset_y=random.randint(-2048, 2047), translation_x=random.randint(-500, 500),
                            translation_y=random.randint(-500, 500), gap=random.randint(0, 2047),
                            threshold=random.randint(0, 255)))

    # standby before the last two
    spokes.append(spoke(azimuth + 4, step=0x8000, standby=1))
    spokes.append(spoke(azimuth + 8, step=0x8000))
    return spokes


def expected_descriptors(spokes):
    cosine = sine = 0
    bearing_previous = 0
    index = 0
    previous_scale = (RANGE_STEP_RESET, 0)
    rows = []
    for settings in spokes:
        bearing = (settings['azimuth'] + (settings['heading'] if settings['north_up'] else 0)) & 0xFFFF
        delta = signed((bearing - bearing_previous) & 0xFFFF)
        seed = settings['standby'] or index % 64 == 0 or abs(delta) > 32
        if seed:
            next_cosine, next_sine = cordic(bearing)
            gap_turn = 0
        else:
            next_cosine = (cosine * cos_table(delta) - sine * sin_table(delta)) >> 16
            next_sine = (sine * cos_table(delta) + cosine * sin_table(delta)) >> 16
            gap_turn = delta >> 1
        gap_cosine = (next_cosine * cos_table(-gap_turn) - next_sine * sin_table(-gap_turn)) >> 16
        gap_sine = (next_sine * cos_table(-gap_turn) + next_cosine * sin_table(-gap_turn)) >> 16

        step = settings['step']
        dx = (step * next_sine) >> 16
        dy = -((step * next_cosine) >> 16)
        gap_dx = (step * gap_sine) >> 16
        gap_dy = -((step * gap_cosine) >> 16)
        x0 = ((256 << 16) + (signed(settings['offset_x']) << 12) + (signed(settings['translation_x']) << 12)) % (1 << ACC_BITS)
        y0 = ((256 << 16) + (signed(settings['offset_y']) << 12) + (signed(settings['translation_y']) << 12)) % (1 << ACC_BITS)
        assert x0 & 0xFFF == 0 and y0 & 0xFFF == 0
        for value in (dx, dy, gap_dx, gap_dy, next_cosine, next_sine):
            assert -(1 << 17) <= value < (1 << 17)

        gap_enable = int((not seed) and gap_turn != 0)
        scale = (step, settings['north_up'])
        clear_first = int(scale != previous_scale)
        rows.append((settings, x0 >> 12, y0 >> 12, dx & 0x3FFFF, dy & 0x3FFFF, gap_dx & 0x3FFFF, gap_dy & 0x3FFFF,
                     gap_enable, clear_first, int(seed)))
        cosine, sine, bearing_previous, index, previous_scale = next_cosine, next_sine, bearing, index + 1, scale
    return rows


def pack(row):
    settings, x0, y0, dx, dy, gap_dx, gap_dy, gap_enable, clear_first, seeded = row
    fields = [(settings['azimuth'], 16), (settings['heading'], 16), (settings['north_up'], 1), (settings['step'], 16),
              (settings['offset_x'], 16), (settings['offset_y'], 16), (settings['translation_x'], 16),
              (settings['translation_y'], 16), (settings['gap'], 11), (settings['threshold'], 8),
              (settings['standby'], 1), (x0, 16), (y0, 16), (dx, 18), (dy, 18), (gap_dx, 18), (gap_dy, 18),
              (gap_enable, 1), (clear_first, 1), (seeded, 1)]
    value = 0
    width = 0
    for field, bits in fields:
        value = (value << bits) | field
        width += bits
    return value, width


def main():
    parser = argparse.ArgumentParser(
        description="Write the spoke setup testbench's table of spoke headers, settings and expected descriptors, "
                    "computed with the conversion arithmetic of the interface specification.")
    parser.add_argument("--output", type=Path, default=Path(__file__).resolve().parent / "setup_vectors.svh",
                        help="SystemVerilog include to write (default: setup_vectors.svh beside this script)")
    arguments = parser.parse_args()

    rows = expected_descriptors(make_spokes())
    packed = [pack(row) for row in rows]
    lines = [
        "// Spoke setup expected descriptors",
        "// Generated by tests/conversion/make_setup_vectors.py, do not edit.",
        "",
        f"localparam int SPOKES = {len(rows)};",
        "",
        "// azimuth heading north_up step offset_x offset_y translation_x translation_y gap threshold standby",
        "// x0 y0 dx dy gap_dx gap_dy gap_enable clear_first seeded",
        "localparam logic [255:0] VECTORS [SPOKES] = '{",
        ",\n".join(f"  256'h{value:064x}" for value, _ in packed),
        "};",
    ]
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"make_setup_vectors: {len(rows)} spokes of {packed[0][1]} bits, "
          f"{sum(row[9] for row in rows)} seeded, {sum(row[7] for row in rows)} with the gap lane, "
          f"{sum(row[8] for row in rows)} clears, written to {arguments.output}")


if __name__ == "__main__":
    main()
