#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# report.py: flat IR drop summary and its pass or fail
# ----------------------------------------------------------------------------
import argparse
import csv
import os
import re
import sys

results = []


def item(good, text):
    results.append(f"{'PASS' if good else 'FAIL'} {text}")


def table(path):
    with open(path) as channel:
        return list(csv.DictReader(channel, delimiter="\t"))


def read_facts(path):
    facts = {}
    with open(path) as channel:
        for line in channel:
            key, _, value = line.rstrip("\n").partition("\t")
            facts[key] = value
    return facts


# solve log, wall time and peak memory
def run_figures(folder, rail):
    figures = {"done": False, "connected": False}
    log = os.path.join(folder, f"{rail}.log")
    if os.path.exists(log):
        with open(log) as channel:
            for line in channel:
                if line.startswith("flat_ir: done"):
                    figures["done"] = True
                elif "All shapes on net" in line and "are connected" in line:
                    figures["connected"] = True
                elif line.startswith("Total power"):
                    figures["psm_watts"] = float(line.split(":")[1].split()[0])
                elif line.startswith("Number of resistors"):
                    figures["resistors"] = int(line.split(":")[1])
                elif line.startswith("flat_ir: probes"):
                    match = re.search(r"probes (\d+) placed, (\d+) on no", line)
                    figures["probes_placed"], figures["probes_skipped"] = map(int, match.groups())
                elif line.startswith("flat_ir:") and "um square" in line:
                    figures["tap_um"] = float(re.search(r"([\d.]+) um square", line).group(1))
                elif line.startswith("flat_ir: solve of"):
                    figures["solve_s"] = float(line.split("took")[1].split()[0])
                elif "Error" in line or "ERROR" in line:
                    figures.setdefault("errors", []).append(line.strip())
    timing = os.path.join(folder, f"{rail}.time")
    if os.path.exists(timing):
        with open(timing) as channel:
            for line in channel:
                if "Elapsed (wall clock)" in line:
                    clock = line.rsplit(" ", 1)[1].strip().split(":")
                    figures["wall_s"] = sum(float(part) * 60 ** index for index, part in enumerate(reversed(clock)))
                elif "Maximum resident set size" in line:
                    figures["peak_mb"] = int(line.split(":")[1]) / 1024
                elif "Exit status" in line:
                    figures["exit"] = int(line.split(":")[1])
    return figures


# worst drop by region, probe drops by copy
def drops(folder, rail, nominal, divider, copies, probe_copy):
    path = os.path.join(folder, f"{rail}.voltage.csv")
    worst = {}
    probes = {}
    overall = None
    total = 0.0
    count = 0
    with open(path) as channel:
        reader = csv.reader(channel)
        next(reader)
        for row in reader:
            name = row[0].replace("\\", "")
            drop = abs(nominal - float(row[5]))
            if name in probe_copy:
                probes.setdefault(probe_copy[name], []).append(drop)
                continue
            head = name.split(divider, 1)[0] if divider in name else ""
            region = head if head in copies else "top"
            entry = (drop, name, float(row[3]), float(row[4]))
            if region not in worst or drop > worst[region][0]:
                worst[region] = entry
            if overall is None or drop > overall[0]:
                overall = entry
            total += drop
            count += 1
    if count == 0:
        raise ValueError(f"{path} holds no instance")
    return overall, total / count, worst, probes


def run_clock(facts, level):
    period = facts[f"{level}_period_ns"]
    if not period:
        return f"no {facts['clock']} period beside it"
    return f"{facts['clock']} {period} ns, {1000 / float(period):.0f} MHz"


def tap_current(path, taps, half):
    """Sum of the currents of the branches with one node in a tap square."""
    boxes = [(row["layer"], float(row["x"]), float(row["y"])) for row in taps]
    sums = [0.0] * len(boxes)

    def inside(layer, x, y):
        for index, (tap_layer, tap_x, tap_y) in enumerate(boxes):
            if layer == tap_layer and abs(x - tap_x) <= half and abs(y - tap_y) <= half:
                return index
        return None

    with open(path) as channel:
        header = channel.readline()
        if not header.startswith("Node0 Layer"):
            raise ValueError(f"{path}: no current table")
        for line in channel:
            layer0, x0, y0, layer1, x1, y1, current = line.strip().split(",")
            first = inside(layer0, float(x0), float(y0))
            second = inside(layer1, float(x1), float(y1))
            if (first is None) != (second is None):
                sums[first if first is not None else second] += abs(float(current))
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--unmatched-limit", type=int, required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    try:
        summary(args, lines)
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        item(False, f"report: {error}")

    failed = [line for line in results if line.startswith("FAIL")]
    results.append(f"{'FAIL' if failed else 'PASS'} flat IR drop: {len(results) - len(failed)} of {len(results)} checks passed")
    with open(args.out, "w") as channel:
        channel.write("\n".join(lines + [""] + results) + "\n")
    print("\n".join(lines + [""] + results))
    sys.exit(1 if failed else 0)


def summary(args, lines):
    folder = args.dir
    facts = read_facts(os.path.join(folder, "merge.txt"))
    copies = [row["copy"] for row in table(os.path.join(folder, "copies.tsv"))]
    probe_table = table(os.path.join(folder, "probes.tsv"))
    probe_copy = {row["name"]: row["copy"] for row in probe_table}
    pin_layers = "/".join(sorted({row["layer"] for row in probe_table}))
    power = table(os.path.join(folder, "power.tsv"))
    rails = facts["rails"].split()
    supply = float(facts["supply_v"])
    factor = float(facts["factor"])
    limit_mv = supply * args.limit_pct * 10
    divider = facts["divider"]

    # inputs and merge
    lines += [
        f"Flat static IR drop of {facts['top_design']}",
        "=" * (23 + len(facts["top_design"])),
        "",
        "Inputs",
        f"  top DEF              {facts['top_def']}",
        f"  partition DEF        {facts['part_def']}",
        f"  top power            {facts['top_power']} ({run_clock(facts, 'top')})",
        f"  partition power      {facts['part_power']} ({run_clock(facts, 'part')}, each of the"
        f" {facts['copies']} copies)",
        f"  supply               {supply:.3f} V, power times {factor:g}",
        "",
        "Merge",
        f"  components           {facts['flat_components']} = {facts['top_components']} - {facts['copies']}"
        f" + {facts['copies']} x {facts['part_components']}",
    ]
    for rail in rails:
        lines.append(f"  {rail:<20} {facts[f'{rail}_taps']} taps, {facts[f'{rail}_part_wiring_groups']} partition"
                     f" wiring groups, {facts[f'{rail}_pin_boxes_as_wire']} of {facts[f'{rail}_pin_boxes']}"
                     " pin shapes added as wire")

    # The power must be that of the sign-off runs of the grade that the limit
    # names, because a slower clock draws less and hides drop.
    periods = [facts[f"{level}_period_ns"] for level in ("top", "part")]
    good = all(period and abs(float(period) - args.period_ns) < 0.0005 for period in periods)
    item(good, f"power grade: {facts['clock']} {periods[0] or 'unknown'} ns in the top's power run,"
         f" {periods[1] or 'unknown'} ns in the partition's, {args.period_ns:.3f} ns"
         f" ({1000 / args.period_ns:.0f} MHz) expected")

    good = facts["flat_components"] == facts["expected_components"]
    item(good, f"merge: {facts['flat_components']} components, {facts['expected_components']} expected")

    # unmatched power
    kinds = ("no_power", "not_placed", "cell_differs")
    unmatched = sum(int(facts[f"{level}_{kind}"]) for level in ("top", "part") for kind in kinds)
    lines += ["", "Unmatched instance power (partition counted once)",
              f"  {'level':<10} {'no power':>10} {'not placed':>12} {'cell differs':>14}"]
    for level in ("top", "part"):
        lines.append(f"  {level:<10} {facts[f'{level}_no_power']:>10} {facts[f'{level}_not_placed']:>12}"
                     f" {facts[f'{level}_cell_differs']:>14}")
    item(unmatched <= args.unmatched_limit,
         f"power match: {unmatched} unmatched instances, at most {args.unmatched_limit} allowed")

    # power by region
    by_region = {}
    for row in power:
        by_region[row["region"]] = by_region.get(row["region"], 0.0) + float(row["watts"])
    total_watts = sum(by_region.values())
    lines += ["", f"Power at {factor:g} times the virus window",
              f"  {'region':<10} {'power mW':>10} {'current mA':>12}"]
    for region in ["top"] + copies:
        watts = by_region.get(region, 0.0)
        lines.append(f"  {region:<10} {watts * 1e3:>10.2f} {watts / supply * 1e3:>12.2f}")
    lines.append(f"  {'total':<10} {total_watts * 1e3:>10.2f} {total_watts / supply * 1e3:>12.2f}")

    # rails
    rail_rows = []
    region_rows = {}
    probe_rows = {}
    for rail in rails:
        figures = run_figures(folder, rail)
        ran = figures["done"] and figures.get("exit", 0) == 0
        detail = "; ".join(figures.get("errors", [])[:2])
        item(ran, f"{rail} solve: {'finished' if ran else 'did not finish'}"
             + (f" ({detail})" if detail and not ran else ""))
        expected_probes = sum(1 for row in probe_table if row["net"] == rail)
        item(figures.get("probes_skipped", 1) == 0 and figures.get("probes_placed") == expected_probes,
             f"{rail} partition pins: {figures.get('probes_placed', 0)} of {expected_probes} probe points on wire")
        if not ran:
            continue
        item(figures["connected"], f"{rail} grid: every shape connected")
        psm_watts = figures.get("psm_watts", 0.0)
        item(abs(psm_watts - total_watts) <= 0.01 * total_watts,
             f"{rail} power: solver took {psm_watts * 1e3:.1f} mW of the table's {total_watts * 1e3:.1f} mW")

        nominal = 0.0 if facts[f"{rail}_use"] == "GROUND" else supply
        overall, mean, worst, probes = drops(folder, rail, nominal, divider, copies, probe_copy)
        drop_mv = overall[0] * 1e3
        rail_rows.append((rail, drop_mv, drop_mv / supply / 10, overall, mean * 1e3, figures))
        for region, entry in worst.items():
            region_rows.setdefault(region, {})[rail] = entry
        for copy, values in probes.items():
            probe_rows.setdefault(copy, {})[rail] = (max(values), sum(values) / len(values), min(values))
        item(drop_mv <= limit_mv, f"{rail} drop: {drop_mv:.2f} mV ({drop_mv / supply / 10:.3f}%), limit"
             f" {limit_mv:.1f} mV ({args.limit_pct:g}%), at {overall[1]}")

    lines += ["", "Worst drop by rail",
              f"  {'rail':<5} {'mV':>7} {'%':>7} {'mean mV':>8} {'x um':>9} {'y um':>9}  instance"]
    for rail, drop_mv, percent, overall, mean_mv, figures in rail_rows:
        lines.append(f"  {rail:<5} {drop_mv:>7.2f} {percent:>7.3f} {mean_mv:>8.2f} {overall[2]:>9.2f}"
                     f" {overall[3]:>9.2f}  {overall[1]}")

    lines += ["", "Worst drop by region (mV)", f"  {'region':<10}" + "".join(f" {rail:>8}" for rail in rails)
              + "  worst instance of the first rail"]
    for region in ["top"] + copies:
        entries = region_rows.get(region, {})
        values = "".join(f" {entries[rail][0] * 1e3:>8.2f}" if rail in entries else f" {'-':>8}" for rail in rails)
        first = entries.get(rails[0])
        lines.append(f"  {region:<10}{values}  {first[1] if first else '-'}")

    lines += ["", f"Drop on the {pin_layers} supply pins of each copy (mV, worst / mean / best)",
              f"  {'copy':<10}" + "".join(f" {rail:>22}" for rail in rails)]
    for copy in copies:
        entries = probe_rows.get(copy, {})
        values = "".join(f" {entries[rail][0] * 1e3:>8.2f}{entries[rail][1] * 1e3:>7.2f}{entries[rail][2] * 1e3:>7.2f}"
                         if rail in entries else f" {'-':>22}" for rail in rails)
        lines.append(f"  {copy:<10}{values}")

    # current of each tap: every branch that leaves the tap square, whose
    # nodes the source feeds
    tap_rows = table(os.path.join(folder, "taps.tsv"))
    lines += ["", f"Current of each tap at {factor:g} times the virus power (mA)",
              f"  {'tap x um':<10}" + "".join(f" {rail:>8}" for rail in rails)]
    tap_currents = {}
    for rail, _, _, _, _, figures in rail_rows:
        half = figures.get("tap_um", 0.0) / 2.0
        taps = [row for row in tap_rows if row["net"] == rail]
        sums = tap_current(os.path.join(folder, f"{rail}.current.csv"), taps, half)
        tap_currents[rail] = sums
        total_ma = total_watts / supply * 1e3
        item(half > 0 and abs(sum(sums) * 1e3 - total_ma) <= 0.02 * total_ma,
             f"{rail} tap currents: {sum(sums) * 1e3:.1f} mA in all, {total_ma:.1f} mA drawn")
    for index, row in enumerate(row for row in tap_rows if row["net"] == rails[0]):
        values = "".join(f" {tap_currents[rail][index] * 1e3:>8.2f}" if rail in tap_currents
                         and index < len(tap_currents[rail]) else f" {'-':>8}" for rail in rails)
        lines.append(f"  {float(row['x']):<10.2f}{values}")

    lines += ["", "Runs", f"  {'rail':<5} {'resistors':>10} {'solve s':>8} {'session s':>10} {'peak MB':>8}"]
    for rail, _, _, _, _, figures in rail_rows:
        lines.append(f"  {rail:<5} {figures.get('resistors', 0):>10} {figures.get('solve_s', 0):>8.1f}"
                     f" {figures.get('wall_s', 0):>10.1f} {figures.get('peak_mb', 0):>8.0f}")


if __name__ == "__main__":
    main()
