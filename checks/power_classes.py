#!/usr/bin/env python3
# Power of one level by class of cell, from the per-instance table that the
# sign-off's power check writes (power/instances.tsv of a sign-off run)
import argparse
import csv
import re
import sys

NAME = "power_classes"

# First match wins: (class, pattern on the instance name, pattern on the cell)
CLASSES = [
    ("macros", None, r"^(fakeram|rdo_lane$)"),
    ("fill and taps", r"^(FILLER|TAP_|PHY_EDGE)", None),
    ("clock tree", r"(^|/)(clkbuf|clkload)", None),
    ("clock gates", None, r"^ICG"),
    ("flops", None, r"^(SDF|DFF)"),
    ("hold buffers", r"(^|/)hold[0-9]+$", None),
    ("logic and other buffers", None, None),
]

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(reason):
    print(f"CHECK {NAME} FAIL: {reason}")
    sys.exit(1)


def classify(instance, cell):
    for name, instance_pattern, cell_pattern in CLASSES:
        if instance_pattern and not re.search(instance_pattern, instance):
            continue
        if cell_pattern and not re.search(cell_pattern, cell):
            continue
        return name
    return CLASSES[-1][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    args = parser.parse_args()

    try:
        with open(args.table, newline="") as stream:
            rows = list(csv.reader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {args.table}: {error}")
    if not rows or rows[0] != COLUMNS:
        fail(f"{args.table} does not start with the columns {' '.join(COLUMNS)}")
    if len(rows) < 2:
        fail(f"{args.table} lists no instance")

    watts = {name: 0.0 for name, _, _ in CLASSES}
    counts = {name: 0 for name, _, _ in CLASSES}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            fail(f"line {number} has {len(row)} fields, not {len(COLUMNS)}")
        try:
            total = float(row[5])
        except ValueError:
            fail(f"line {number}: total '{row[5]}' is not a number")
        name = classify(row[0], row[1])
        watts[name] += total
        counts[name] += 1

    for name, _, _ in CLASSES:
        print(f"{NAME}: {name}: {counts[name]} instances, {watts[name] * 1e3:.3f} mW")
    print(f"{NAME}: cells of the table: {sum(watts.values()) * 1e3:.3f} mW "
          "(the sign-off's figure adds power.macro_mw for each macro: SRAM or lane)")
    print(f"CHECK {NAME} PASS")


if __name__ == "__main__":
    main()
