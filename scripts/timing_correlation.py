# ----------------------------------------------------------------------------
# timing_correlation.py: the flow's endpoint slack against sign-off's
# ----------------------------------------------------------------------------

import argparse
import math
import os
import sys

CORNERS = ("slow", "fast")
SIDES = (("max", "setup"), ("min", "hold"))

# Setup is compared at the functional period, hold in every mode.
MODES = {"max": ("func", "capture"), "min": ("func", "capture", "shift")}


def fail(message):
    print(f"FAIL timing correlation: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Sign-off's slack by endpoint
# ----------------------------------------------------------------------------

def signoff_folder(run, mode, corner):
    timing = os.path.join(run, "timing", mode)
    if not os.path.isdir(timing):
        return None
    names = [name for name in sorted(os.listdir(timing)) if name.startswith(corner + "_")]
    if len(names) != 1:
        fail(f"{timing} holds {len(names)} folders of the {corner} corner")
    return os.path.join(timing, names[0])


def signoff_slack(run, corner):
    """{side: {endpoint: (slack, mode, startpoint)}}, the worst over the modes"""
    worst = {side: {} for side, _ in SIDES}
    for mode in ("func", "capture", "shift"):
        folder = signoff_folder(run, mode, corner)
        if folder is None:
            if mode == "func":
                fail(f"no func mode in {run}/timing")
            continue
        path = os.path.join(folder, "sta.tsv")
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        if not lines or lines[-1] != "end":
            fail(f"{path} is cut short")
        found = 0
        for line in lines:
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                fail(f"{path}: unreadable line '{line}'")
            side, slack, pin, start = fields[1], float(fields[4]), fields[5], fields[6]
            found += 1
            if mode in MODES[side] and (pin not in worst[side] or slack < worst[side][pin][0]):
                worst[side][pin] = (slack, mode, start)
        if found == 0:
            fail(f"{path} holds no slack")
    return worst


def signoff_worst(slacks, count):
    return sorted(slacks, key=lambda pin: (slacks[pin][0], pin))[:count]


# ----------------------------------------------------------------------------
# The flow's slack by endpoint
# ----------------------------------------------------------------------------

def flow_slack(folder, corner):
    path = os.path.join(folder, f"flow_{corner}.tsv")
    flow = {side: {} for side, _ in SIDES}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 8:
                    fail(f"{path}: unreadable line '{line.strip()}'")
                side, pin, start, slack, arrival, launch, capture, role = fields
                flow[side][pin] = (float(slack), start, float(arrival), float(launch), float(capture), role)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not flow["max"] or not flow["min"]:
        fail(f"{path} holds no setup or no hold endpoint")
    return flow


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def ends(arguments):
    for corner in CORNERS:
        slacks = signoff_slack(arguments.signoff, corner)
        for side, _ in SIDES:
            for pin in signoff_worst(slacks[side], arguments.count):
                print(f"{corner}\t{side}\t{pin}")


def number(value, sign=False):
    if math.isnan(value):
        return "-"
    return f"{value:+.3f}" if sign else f"{value:.3f}"


def table(arguments):
    print(f"Timing correlation of {arguments.level}")
    print(f"  flow:     {arguments.database}")
    print(f"  sign-off: {arguments.signoff}")
    summary = []
    for corner in CORNERS:
        slacks = signoff_slack(arguments.signoff, corner)
        flow = flow_slack(arguments.folder, corner)
        for side, check in SIDES:
            signoff = slacks[side]
            own = flow[side]
            worst = signoff_worst(signoff, arguments.count)
            print()
            print(f"{corner} {check}, the {len(worst)} worst endpoints of sign-off (ns)")
            print(f"  {'endpoint':<46} {'mode':<8} {'sign-off':>8} {'flow':>8} {'diff':>7} "
                  f"{'arrival':>8} {'launch':>7} {'capture':>8}")
            differences = []
            for pin in worst:
                slack, mode, _ = signoff[pin]
                if pin not in own:
                    print(f"  {pin:<46} {mode:<8} {slack:>+8.3f} {'-':>8}   not timed by the flow")
                    continue
                mine, _, arrival, launch, capture, _ = own[pin]
                differences.append(mine - slack)
                print(f"  {pin:<46} {mode:<8} {slack:>+8.3f} {mine:>+8.3f} {mine - slack:>+7.3f} "
                      f"{number(arrival):>8} {number(launch):>7} {number(capture):>8}")
            print()
            # The flow's own worst endpoints, and where sign-off's worst path
            # to each starts when that is elsewhere
            flow_worst = sorted(own, key=lambda pin: (own[pin][0], pin))[:arguments.count]
            print(f"{corner} {check}, the {len(flow_worst)} worst endpoints of the flow (ns)")
            print(f"  {'endpoint':<46} {'mode':<8} {'sign-off':>8} {'flow':>8} {'diff':>7}  start of the flow's path")
            elsewhere = 0
            for pin in flow_worst:
                mine, start = own[pin][0], own[pin][1]
                if pin not in signoff:
                    elsewhere += 1
                    print(f"  {pin:<46} {'-':<8} {'-':>8} {mine:>+8.3f} {'-':>7}  {start}, not timed by sign-off")
                    continue
                slack, mode, other = signoff[pin]
                note = start if other == start else f"{start}, sign-off's from {other}"
                elsewhere += other != start
                print(f"  {pin:<46} {mode:<8} {slack:>+8.3f} {mine:>+8.3f} {mine - slack:>+7.3f}  {note}")
            size = [abs(value) for value in differences]
            if size:
                summary.append((corner, check, len(size), max(size), sum(size) / len(size),
                                sum(differences) / len(differences), elsewhere))
    print()
    print(f"Summary of {arguments.level}: flow's slack less sign-off's over sign-off's worst endpoints, ns,")
    print("and the flow's worst endpoints whose path sign-off starts elsewhere or does not time")
    print(f"  {'corner':<6} {'check':<6} {'ends':>4} {'max |diff|':>10} {'mean |diff|':>11} {'mean diff':>9} "
          f"{'elsewhere':>9}")
    for corner, check, ends_count, largest, mean, bias, untimed in summary:
        print(f"  {corner:<6} {check:<6} {ends_count:>4} {largest:>10.3f} {mean:>11.3f} {bias:>+9.3f} "
              f"{untimed:>9}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("ends")
    listing.add_argument("signoff")
    listing.add_argument("--count", type=int, default=20)
    printing = commands.add_parser("table")
    printing.add_argument("level")
    printing.add_argument("database")
    printing.add_argument("signoff")
    printing.add_argument("folder")
    printing.add_argument("--count", type=int, default=20)
    arguments = parser.parse_args()
    if arguments.command == "ends":
        ends(arguments)
    else:
        table(arguments)


if __name__ == "__main__":
    main()
