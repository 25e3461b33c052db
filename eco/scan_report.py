#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_report.py: chain report of an ECO'd layout
# ----------------------------------------------------------------------------
"""Writes the chain report of a level after the ECO: the release's report
with each chain lengthened by the flops that the ECO stage stitched into it,
as its change record lists them ('chain FLOP INDEX LENGTH BEFORE AFTER', one
line a flop, LENGTH being the chain's length after that flop). The own scan
shift check then holds the ECO'd netlist to these lengths.

Usage: scan_report.py RELEASE_REPORT CHANGE_RECORD OUT
"""

import re
import sys

ROW = re.compile(r"^(\d+)(\s+)(\S+)(\s+)(\d+)(\s+.*)$")


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    release, record, out = argv[1:]

    with open(release) as channel:
        lines = channel.read().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "clock", "length"]:
        sys.exit(f"scan_report: {release}: no header line")
    rows = {}
    for line in lines[1:]:
        if not line.strip():
            continue
        match = ROW.match(line)
        if not match:
            sys.exit(f"scan_report: {release}: cannot read '{line}'")
        rows[int(match.group(1))] = match

    added = {}
    last = {}
    with open(record) as channel:
        for line in channel:
            fields = line.split()
            if not fields or fields[0] != "chain":
                continue
            if len(fields) != 6 or not fields[2].isdigit() or not fields[3].isdigit():
                sys.exit(f"scan_report: {record}: cannot read '{line.strip()}'")
            index, length = int(fields[2]), int(fields[3])
            if index not in rows:
                sys.exit(f"scan_report: {record}: chain {index} is not in {release}")
            added[index] = added.get(index, 0) + 1
            last[index] = length

    text = [lines[0]]
    for index, match in sorted(rows.items()):
        length = int(match.group(5)) + added.get(index, 0)
        if index in last and last[index] != length:
            sys.exit(f"scan_report: chain {index}: the record ends at {last[index]} flops, "
                     f"the release's {match.group(5)} and {added[index]} added make {length}")
        width = len(match.group(5))
        text.append(f"{match.group(1)}{match.group(2)}{match.group(3)}{match.group(4)}"
                    f"{length:>{width}}{match.group(6)}")
    with open(out, "w") as channel:
        channel.write("\n".join(text) + "\n")
    for index in sorted(added):
        print(f"scan_report: chain {index} {added[index]} flops longer")
    print(f"scan_report: wrote {out}")


if __name__ == "__main__":
    main(sys.argv)
