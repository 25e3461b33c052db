#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release_compare.py: rebuilt sign-off figures against the record
# ----------------------------------------------------------------------------
import argparse
import csv
import glob
import json
import os
import sys

TOLERANCE = 0.02


def fail(message):
    print(f"release_compare: {message}", file=sys.stderr)
    sys.exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("--record", required=True)
parser.add_argument("--names", nargs="+", required=True)
parser.add_argument("--build", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Recorded figures
if not os.path.isfile(args.record):
    fail(f"no record {args.record}")
recorded = {}
with open(args.record, newline="") as handle:
    for row in csv.DictReader(handle):
        if row["name"] in args.names:
            recorded.setdefault(row["name"], {})[row["figure"]] = row["value"]
for name in args.names:
    if name not in recorded:
        fail(f"the record holds no rows of {name}")

# Rebuilt figures, by the name of each sign-off run
reports = {}
# From release 2.0 on, the runs with the release bars (release_*) repeat a
# configuration under its own name, and only the recorded runs are compared.
paths = sorted(glob.glob(os.path.join(args.build, "signoff", "*", "report.json"))
               + glob.glob(os.path.join(args.build, "eco", "signoff", "*", "report.json")))
paths = [path for path in paths
         if not os.path.basename(os.path.dirname(path)).startswith("release_")]
# Release 2.2's tree links the partition's runs into its ECO folder, so a
# report reached twice is read once.
seen = set()
for path in paths:
    if os.path.realpath(path) in seen:
        continue
    seen.add(os.path.realpath(path))
    with open(path) as handle:
        report = json.load(handle)
    if report["name"] in reports:
        fail(f"two reports of {report['name']}: {reports[report['name']][0]} and {path}")
    reports[report["name"]] = (path, report)

# Comparison
lines = [f"{'name':<14}{'figure':<30}{'recorded':>14}{'rebuilt':>16}  result"]
counts = {"equal": 0, "within": 0, "DIFFERS": 0, "MISSING": 0}
for name in args.names:
    figures = reports[name][1]["figures"] if name in reports else {}
    period = float(recorded[name].get("period_ns", figures.get("period_ns", 0)))
    for figure, text in sorted(recorded[name].items()):
        value = float(text)
        if figure not in figures:
            result, rebuilt = "MISSING", "-"
        else:
            rebuilt = f"{figures[figure]:g}"
            limit = TOLERANCE * (period if "slack" in figure else abs(value))
            if float(rebuilt) == value:
                result = "equal"
            elif abs(figures[figure] - value) <= limit:
                result = "within"
            else:
                result = "DIFFERS"
        counts[result] += 1
        lines.append(f"{name:<14}{figure:<30}{text:>14}{rebuilt:>16}  {result}")

verdicts = [f"{name}: {reports[name][1].get('verdict', '?')}" if name in reports
            else f"{name}: no report" for name in args.names]
summary = (f"{sum(counts.values())} recorded figures: {counts['equal']} equal, "
           f"{counts['within']} within 2%, {counts['DIFFERS']} differ, "
           f"{counts['MISSING']} missing")
lines += ["", "verdicts: " + ", ".join(verdicts), summary]
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")

for line in lines:
    if not line.endswith(("equal", "within")):
        print(line)
sys.exit(1 if counts["DIFFERS"] or counts["MISSING"] else 0)
