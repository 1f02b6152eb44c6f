#!/usr/bin/env python3
"""TopMetal2 wide-line spacing check."""

# A TopMetal2 line wider than 5 um must keep 5 um from any TopMetal2 line beside it over a run of more than
# 50 um, power straps and rings included. The input is a GDS (TopMetal2 on 134/0 and its pin purposes) or a
# DEF read with the technology LEF. Every violation is listed and the script exits 1 if there is any.

import argparse
import os
import sys

import klayout.db as db

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
GDS_LAYERS = [(134, 0), (134, 2)]


def read_layout(path, lef_files):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.endswith(".def"):
        config = db.LEFDEFReaderConfiguration()
        config.lef_files = [os.path.abspath(name) for name in lef_files]
        config.map_file = os.path.join(
            os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
        config.produce_cell_outlines = False
        options.lefdef_config = config
    layout.read(path, options)
    return layout


def topmetal2(layout):
    cell = layout.top_cell()
    region = db.Region()
    for layer, datatype in GDS_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(db.Region(cell.begin_shapes_rec(index)))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="GDS or DEF file")
    parser.add_argument("--lef", action="append", default=[], help="LEF file for a DEF input")
    args = parser.parse_args()

    print(f"check_tm2_spacing: reading {args.layout}")
    layout = read_layout(args.layout, args.lef)
    dbu = layout.dbu
    lines = topmetal2(layout)
    if lines.is_empty():
        print("FAIL no TopMetal2 shapes found")
        return 1

    # find lines wider than the limit
    half = int(round(WIDE_UM / 2 / dbu)) + 1
    wide = lines.sized(-half).sized(half) & lines
    wide_lines = lines.interacting(wide)
    print(f"check_tm2_spacing: {lines.count()} TopMetal2 lines, {wide_lines.count()} wider than {WIDE_UM} um")

    # check the space beside each wide line over long runs
    pairs = lines.space_check(int(round(SPACE_UM / dbu)), False, db.Metrics.Projection, None,
                              int(round(RUN_UM / dbu)) + 1, None, False)
    violations = []
    for pair in pairs.each():
        first = db.Region(pair.first.bbox().enlarged(1))
        second = db.Region(pair.second.bbox().enlarged(1))
        if wide_lines.interacting(first).is_empty() and wide_lines.interacting(second).is_empty():
            continue
        violations.append(pair)

    for pair in violations[:50]:
        box = pair.bbox()
        print("FAIL space %.2f um over %.1f um at (%.2f, %.2f) to (%.2f, %.2f)" % (
            pair.distance() * dbu, max(pair.first.length(), pair.second.length()) * dbu,
            box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    if violations:
        print(f"check_tm2_spacing: {len(violations)} violations")
        return 1
    print(f"PASS no TopMetal2 line beside a line wider than {WIDE_UM} um is closer than {SPACE_UM} um "
          f"over more than {RUN_UM} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
