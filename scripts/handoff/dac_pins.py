#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# dac_pins.py: DAC pin order as CSV for the DAC interface
# ----------------------------------------------------------------------------
import csv
import sys

HEADER = ["order", "pin", "x_um", "y_um", "layer"]


def fail(message):
    sys.exit(f"dac pins: {message}")


def read_order(path):
    with open(path) as file:
        lines = [line.split() for line in file if line.strip()]
    if not lines or lines[0] != HEADER:
        fail(f"{path} does not begin with the header '{' '.join(HEADER)}'")
    rows = []
    for number, fields in enumerate(lines[1:], start=2):
        if len(fields) != len(HEADER):
            fail(f"{path} line {number}: {len(fields)} fields, expected {len(HEADER)}")
        order, pin, x, y, layer = fields
        try:
            row = [int(order), pin, float(x), float(y), layer]
        except ValueError:
            fail(f"{path} line {number}: order, x_um or y_um is not a number")
        if row[0] != len(rows):
            fail(f"{path} line {number}: order {row[0]}, expected {len(rows)}")
        rows.append([order, pin, x, y, layer])
    if not rows:
        fail(f"{path} lists no pins")
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: dac_pins.py PIN_ORDER_TXT OUTPUT_CSV")
    source, target = sys.argv[1:]
    rows = read_order(source)
    with open(target, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(HEADER)
        writer.writerows(rows)
    print(f"dac pins: {len(rows)} pins in {target}")


if __name__ == "__main__":
    main()
