#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cut_report.py: sign-off timing reports with one cut short
# ----------------------------------------------------------------------------
import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("source", help="sign-off run folder")
parser.add_argument("target")
parser.add_argument("--cut", default="func/slow_1p08V_125C", help="MODE/CORNER whose report is cut")
args = parser.parse_args()

timing = os.path.join(args.source, "timing")
reports = sorted(os.path.join(mode, corner) for mode in os.listdir(timing)
                 for corner in os.listdir(os.path.join(timing, mode)))
if args.cut not in reports:
    raise SystemExit(f"{timing} has no {args.cut}")

# The cut report stops in the middle of a line, as a killed timer leaves it.
for report in reports:
    with open(os.path.join(timing, report, "sta.tsv")) as channel:
        text = channel.read()
    if report == args.cut:
        text = text[:len(text) // 2]
    os.makedirs(os.path.join(args.target, "timing", report), exist_ok=True)
    with open(os.path.join(args.target, "timing", report, "sta.tsv"), "w") as channel:
        channel.write(text)
