#!/usr/bin/env python3
"""Strict antenna check of a GDS."""

# The kit's antenna deck lets a gate pass when any diffusion on its net counts as a diode, which includes a
# driver that only a higher metal joins, so a net into a partition or an SRAM can break the ratio while the
# deck passes. The strict copy, written at run time into the work folder, gives no gate that credit. The
# kit's ratio is 200; an item up to 220 is listed and allowed, since the strict copy takes every diode away,
# also those that do protect, and anything above 220 fails.

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

ALLOWANCE = 1.1

# property that each ratio rule compares, by the layer in its name
RATIO_PROPERTIES = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
RATIO_RULE = re.compile(r"^Ant\.[bdef]_(\w+)$")

# Each edit must match the kit's deck exactly once, or the strict copy would silently equal the kit's.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]


def write_deck(kit_deck, deck):
    with open(kit_deck) as source:
        text = source.read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            print(f"FAIL strict_antenna: '{pattern}' matched {count} times in {kit_deck}")
            return False

    # point the copy at the kit's own rule files
    kit_folder = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{kit_folder}'", text, flags=re.M)
    if count != 1:
        print(f"FAIL strict_antenna: script_dir matched {count} times in {kit_deck}")
        return False
    with open(deck, "w") as target:
        target.write(text)
    return True


def read_items(report):
    """Return (rule, limit, ratio, polygon) for each item, or None if the report cannot be read."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL strict_antenna: cannot read {report}: {error}")
        return None
    if root.find("categories") is None or root.find("items") is None:
        print(f"FAIL strict_antenna: {report} has no categories or items section")
        return None

    # take each rule's ratio from the last figure of its description
    limits = {}
    for category in root.find("categories"):
        match = re.search(r"([0-9]+(?:\.[0-9]+)?)\.?$", (category.findtext("description") or "").strip())
        limits[category.findtext("name")] = float(match.group(1)) if match else None

    items = []
    for item in root.find("items"):
        rule = (item.findtext("category") or "").strip("'")
        values = {}
        polygon = ""
        for value in item.find("values") if item.find("values") is not None else []:
            text = value.text or ""
            if text.startswith(("polygon:", "box:")):
                polygon = text
            match = re.match(r"\[#(\w+)\] float: ([0-9.eE+-]+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
        match = RATIO_RULE.match(rule)
        ratio = values.get(RATIO_PROPERTIES.get(match.group(1), "")) if match else None
        items.append((rule, limits.get(rule), ratio, polygon))
    return items


def judge(items):
    failed = 0
    allowed = 0
    for rule, limit, ratio, polygon in items:
        if not RATIO_RULE.match(rule):
            print(f"FAIL strict_antenna: {rule or 'an item without a rule'} at {polygon}")
            failed += 1
        elif ratio is None or limit is None:
            print(f"FAIL strict_antenna: {rule} at {polygon} carries no ratio or its rule no limit")
            failed += 1
        elif ratio > limit * ALLOWANCE:
            print(f"FAIL strict_antenna: {rule} ratio {ratio:.1f} over {limit * ALLOWANCE:.0f} at {polygon}")
            failed += 1
        else:
            print(f"strict_antenna: {rule} ratio {ratio:.1f} over {limit:.0f}, allowed up to "
                  f"{limit * ALLOWANCE:.0f}, at {polygon}")
            allowed += 1
    return failed, allowed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="?", help="GDS file")
    parser.add_argument("--top", help="top cell")
    parser.add_argument("--work", default="build/own/antenna", help="work folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="judge this report database and run nothing")
    args = parser.parse_args()

    report = args.report
    if report is None:
        if not args.gds or not args.top:
            print("FAIL strict_antenna: give a GDS and its top cell, or --report")
            return 1
        if not os.path.isfile(args.gds):
            print(f"FAIL strict_antenna: no GDS at {args.gds}")
            return 1

        # write the strict copy of the kit's deck
        os.makedirs(args.work, exist_ok=True)
        kit_deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
        deck = os.path.abspath(os.path.join(args.work, "strict_antenna.drc"))
        if not os.path.isfile(kit_deck) or not write_deck(kit_deck, deck):
            print(f"FAIL strict_antenna: no usable kit deck at {kit_deck}")
            return 1

        # run the deck, with the report given as an absolute path since the deck resolves it beside the GDS
        report = os.path.abspath(os.path.join(args.work, f"{args.top}.lyrdb"))
        log = os.path.join(args.work, f"{args.top}.log")
        if os.path.exists(report):
            os.remove(report)
        print(f"strict_antenna: running the strict deck on {args.gds} with {args.threads} threads, log {log}")
        started = time.time()
        with open(log, "w") as output:
            status = subprocess.call(
                ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd",
                 f"topcell={args.top}", "-rd", f"report={report}", "-rd", f"threads={args.threads}"],
                stdout=output, stderr=subprocess.STDOUT)
        print(f"strict_antenna: deck finished in {time.time() - started:.0f} s with status {status}")
        if status != 0:
            print(f"FAIL strict_antenna: klayout exited with {status}")
            return 1

    items = read_items(report)
    if items is None:
        return 1
    failed, allowed = judge(items)
    if failed:
        print(f"FAIL strict_antenna: {failed} of {len(items)} items fail")
        return 1
    print(f"PASS strict_antenna: {len(items)} items, {allowed} within a tenth over the ratio, none further")
    return 0


if __name__ == "__main__":
    sys.exit(main())
