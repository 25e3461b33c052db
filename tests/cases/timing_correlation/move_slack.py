#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_slack.py: sign-off timing reports with the worst setup slack moved
# ----------------------------------------------------------------------------
import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("source", help="sign-off run folder")
parser.add_argument("target")
parser.add_argument("--corner", default="slow", help="corner whose worst setup slack is moved")
parser.add_argument("--modes", default="func,capture", help="modes of the setup check")
parser.add_argument("--by", type=float, default=-0.3, help="ns added to the slack")
args = parser.parse_args()

timing = os.path.join(args.source, "timing")
reports = sorted(os.path.join(mode, corner) for mode in os.listdir(timing)
                 for corner in os.listdir(os.path.join(timing, mode)))
texts = {}
for report in reports:
    with open(os.path.join(timing, report, "sta.tsv")) as channel:
        texts[report] = channel.read().split("\n")

# Worst setup slack over the setup modes of the corner
worst = None
for report, lines in texts.items():
    mode, corner = report.split(os.sep)
    if mode not in args.modes.split(",") or not corner.startswith(args.corner + "_"):
        continue
    for number, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "max" and (worst is None or float(fields[4]) < worst[0]):
            worst = (float(fields[4]), report, number)
if worst is None:
    raise SystemExit(f"{timing} has no setup slack at the {args.corner} corner")

# The endpoint's line and the report's stated worst move together, as a
# sign-off run of a changed layout would give them.
slack, report, number = worst
moved = slack + args.by
lines = texts[report]
fields = lines[number].split("\t")
fields[4] = f"{moved:.6f}"
lines[number] = "\t".join(fields)
least = min(float(line.split("\t")[4]) for line in lines if line.startswith("slack\tmax\t"))
for at, line in enumerate(lines):
    if line.startswith("worst\tmax\t"):
        lines[at] = f"worst\tmax\t{least:.6f}"
print(f"moved the setup slack of {fields[5]} in {report} from {slack:+.3f} to {moved:+.3f} ns")

for report, lines in texts.items():
    os.makedirs(os.path.join(args.target, "timing", report), exist_ok=True)
    with open(os.path.join(args.target, "timing", report, "sta.tsv"), "w") as channel:
        channel.write("\n".join(lines))
