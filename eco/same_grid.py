#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# same_grid.py: power grid and macros of two layouts compared
# ----------------------------------------------------------------------------
import argparse
import re
import sys


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if match is None:
        sys.exit(f"FAIL {path} has no {name} section")
    return match.group(1)


# Macros are the components whose master is not a standard cell of the kit.
def macros(text, path):
    placed = {}
    for line in section(text, "COMPONENTS", path).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", line, re.S)
        if match is None:
            if line.strip():
                sys.exit(f"FAIL unparsed component in {path}: {line.strip()[:80]}")
            continue
        name, master, rest = match.groups()
        if not master.startswith("sg13g2_"):
            placed[name] = (master, " ".join(rest.split()))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()

    start = open(args.start).read()
    final = open(args.final).read()
    failed = 0

    # supply nets
    if section(start, "SPECIALNETS", args.start) == section(final, "SPECIALNETS", args.final):
        print("PASS supply nets: every shape and via as at the start")
    else:
        print("FAIL supply nets differ from the start")
        failed += 1

    # macros
    before = macros(start, args.start)
    after = macros(final, args.final)
    if not before:
        print(f"FAIL {args.start} holds no macro")
        failed += 1
    elif before == after:
        print(f"PASS macros: {len(before)} in the same places")
    else:
        changed = sorted(set(before.items()) ^ set(after.items()))
        print(f"FAIL macros differ: {changed[:4]}")
        failed += 1

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
