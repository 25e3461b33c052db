#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# decap_report.py: decap capacitance by region beside the virus current
# ----------------------------------------------------------------------------
import argparse
import collections
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spares"))
import check_spares  # noqa: E402

BIN_UM = 40.0


def region_of(name, prefix=""):
    """Top module of an instance name, after the prefix of the top's units:
    registers keep it, gates that synthesis named afresh have none."""
    name = name[len(prefix):] if prefix and name.startswith(prefix) else name
    head = name.split(".", 1)[0]
    return head if head.startswith("u_") and "." in name else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--power", required=True, help="instance power of the sign-off run (tsv)")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--capacitance", nargs="+", required=True, help="cell=fF pairs")
    parser.add_argument("--prefix", default="decap_")
    parser.add_argument("--instance-prefix", default="", help="prefix of the top's units, such as u_top.")
    args = parser.parse_args()

    try:
        masters = check_spares.read_lefs(args.lefs)
        units, components, _ = check_spares.read_def(args.def_file)
    except (check_spares.SpareError, OSError, ValueError) as error:
        sys.exit(f"decap_report: {error}")
    farads = {cell: float(value) * 1e-15 for cell, value in (pair.split("=") for pair in args.capacitance)}

    # Area of each region's named cells in each bin
    bins = collections.defaultdict(collections.Counter)
    bin_of = {}
    decaps = []
    for name, (master, location) in components.items():
        if location is None or master not in masters or masters[master]["size"] is None:
            continue
        width, height = masters[master]["size"]
        x = location[0] / units + width / 2
        y = location[1] / units + height / 2
        key = (int(x // BIN_UM), int(y // BIN_UM))
        bin_of[name.replace("\\", "")] = key
        if name.startswith(args.prefix):
            if master not in farads:
                sys.exit(f"decap_report: no capacitance given for {master}")
            decaps.append((key, master))
        elif masters[master]["class"] == "CORE" and region_of(name, args.instance_prefix):
            bins[key][region_of(name, args.instance_prefix)] += width * height

    # A bin belongs to the region with the most named cells in it, and each
    # decap and each instance's virus current count to its bin's region.
    def bin_region(key):
        return bins[key].most_common(1)[0][0] if bins[key] else "other"

    capacitance = collections.Counter()
    count = collections.Counter()
    for key, master in decaps:
        capacitance[bin_region(key)] += farads[master]
        count[bin_region(key)] += 1

    current = collections.Counter()
    if not os.path.exists(args.power):
        sys.exit(f"decap_report: missing {args.power}")
    unplaced = 0
    with open(args.power, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = bin_of.get(row["instance"].replace("\\", ""))
            if key is None:
                unplaced += 1
                continue
            current[bin_region(key)] += float(row["total_w"]) / args.volts
    if unplaced:
        sys.exit(f"decap_report: {unplaced} instances of {args.power} are not in {args.def_file}")

    print(f"{'region':<16} {'decaps':>7} {'capacitance_pF':>15} {'virus_current_mA':>17}")
    print("-" * 58)
    for region in sorted(set(current) | set(capacitance), key=lambda name: (name == "other", name)):
        print(f"{region:<16} {count[region]:>7} {capacitance[region] * 1e12:>15.2f} {current[region] * 1e3:>17.2f}")
    print("-" * 58)
    print(f"{'total':<16} {sum(count.values()):>7} {sum(capacitance.values()) * 1e12:>15.2f} "
          f"{sum(current.values()) * 1e3:>17.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
