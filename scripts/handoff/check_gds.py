#!/usr/bin/env python3
"""Partition placements in the top's GDS."""

import argparse
import sys

import klayout.db as db

PLACEMENTS = 4


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_gds")
    parser.add_argument("bank_gds")
    args = parser.parse_args()
    failures = []

    # read both layouts
    print(f"check_gds: reading {args.bank_gds}")
    bank_layout = read(args.bank_gds)
    bank_tops = [cell.name for cell in bank_layout.top_cells()]
    print(f"check_gds: reading {args.top_gds}")
    top_layout = read(args.top_gds)
    top_tops = [cell.name for cell in top_layout.top_cells()]
    if bank_tops != ["ppi_bank"]:
        failures.append(f"the partition's GDS has top cells {bank_tops}, not ppi_bank")
    if top_tops != ["ppi_top"]:
        failures.append(f"the top's GDS has top cells {top_tops}, not ppi_top")

    # find the partition under the top
    # Every placement must be the drawn partition, not an abstract, so its outline, instances and shapes must
    # equal the partition's own GDS.
    top = top_layout.cell("ppi_top")
    bank_in_top = top_layout.cell("ppi_bank")
    if top is None or bank_in_top is None:
        failures.append("the top's GDS holds no ppi_bank cell")
    else:
        placements = [inst for inst in top.each_inst() if inst.cell.name == "ppi_bank"]
        print(f"check_gds: ppi_top places ppi_bank {len(placements)} times")
        if len(placements) != PLACEMENTS:
            failures.append(f"ppi_top places ppi_bank {len(placements)} times, not {PLACEMENTS}")
        bank = bank_layout.cell("ppi_bank")
        if bank is not None:
            expected = bank.dbbox()
            found = bank_in_top.dbbox()
            print(f"check_gds: ppi_bank outline {found} in the top, {expected} alone")
            if expected != found:
                failures.append(f"ppi_bank in the top spans {found}, the partition's GDS {expected}")
            count_alone = content(bank_layout, bank)
            count_in_top = content(top_layout, bank_in_top)
            print(f"check_gds: ppi_bank holds {count_in_top} instances and shapes in the top, {count_alone} alone")
            if count_in_top != count_alone or count_in_top == 0:
                failures.append(f"ppi_bank holds {count_in_top} instances and shapes in the top against {count_alone} alone")

    for failure in failures:
        print(f"FAIL check_gds: {failure}")
    if failures:
        return 1
    print(f"PASS check_gds: ppi_top holds {PLACEMENTS} placements of the drawn ppi_bank")
    return 0


def content(layout, cell):
    return cell.child_instances() + sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


if __name__ == "__main__":
    sys.exit(main())
