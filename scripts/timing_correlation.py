# ----------------------------------------------------------------------------
# timing_correlation.py: the flow's endpoint slack against sign-off's
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
from dataclasses import dataclass

CORNERS = ("slow", "fast")
SIDES = (("max", "setup"), ("min", "hold"))
CHECKS = dict((check, side) for side, check in SIDES)

# Setup is compared at the functional period, hold in every mode.
MODES = {"max": ("func", "capture"), "min": ("func", "capture", "shift")}

# Largest difference of the flow's slack from sign-off's (ns), and the
# worst endpoints of each side that are held to it
LIMIT = 0.1
CHECKED = 10


def fail(message):
    print(f"FAIL timing correlation: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def numbers(path, line, fields):
    try:
        return [float(field) for field in fields]
    except ValueError:
        fail(f"{path}: unreadable line '{line}'")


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


@dataclass
class Signoff:
    paths: dict        # {side: {endpoint: {mode: (slack, start)}}}
    references: list   # [(mode, clock, register pin, latency)]

    def worst(self, side, pin):
        """(slack, mode, start) of the worst mode at an endpoint, the first
        mode on a tie"""
        return min(((slack, mode, start) for mode, (slack, start) in self.paths[side][pin].items()),
                   key=lambda path: path[0])

    def ranked(self, side):
        return sorted(self.paths[side], key=lambda pin: (self.worst(side, pin)[0], pin))


def signoff_slack(run, corner):
    signoff = Signoff({side: {} for side, _ in SIDES}, [])
    for mode in ("func", "capture", "shift"):
        folder = signoff_folder(run, mode, corner)
        if folder is None:
            if mode == "func":
                fail(f"no func mode in {run}/timing")
            continue
        path = os.path.join(folder, "sta.tsv")
        lines = read_lines(path)
        if not lines or lines[-1] != "end":
            fail(f"{path} is cut short")
        stated = {}
        least = {}
        for line in lines:
            fields = line.split("\t")
            if fields[0] == "worst":
                if len(fields) != 3:
                    fail(f"{path}: unreadable line '{line}'")
                stated[fields[1]] = numbers(path, line, fields[2:])[0]
            elif fields[0] == "reference":
                if len(fields) != 4:
                    fail(f"{path}: unreadable line '{line}'")
                latency = numbers(path, line, fields[3:])[0]
                signoff.references.append((mode, fields[1], fields[2], latency))
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in MODES:
                    fail(f"{path}: unreadable line '{line}'")
                side, pin, start = fields[1], fields[5], fields[6]
                slack = numbers(path, line, fields[4:5])[0]
                least[side] = min(slack, least.get(side, slack))
                if mode in MODES[side]:
                    signoff.paths[side].setdefault(pin, {})[mode] = (slack, start)
        if not least:
            fail(f"{path} holds no slack")
        for side, worst in stated.items():
            if side not in least or abs(worst - least[side]) > 1e-6:
                fail(f"{path} states a worst {side} slack of {worst} that no endpoint has")
    return signoff


# ----------------------------------------------------------------------------
# The flow's slack by endpoint
# ----------------------------------------------------------------------------

def flow_slack(folder, corner):
    """{side: {endpoint: (slack, start, arrival, launch, capture, role)}}"""
    path = os.path.join(folder, f"flow_{corner}.tsv")
    flow = {side: {} for side, _ in SIDES}
    for line in read_lines(path):
        fields = line.split("\t")
        if len(fields) != 8 or fields[0] not in flow:
            fail(f"{path}: unreadable line '{line.strip()}'")
        side, pin, start, role = fields[0], fields[1], fields[2], fields[7]
        slack, arrival, launch, capture = numbers(path, line, fields[3:7])
        flow[side][pin] = (slack, start, arrival, launch, capture, role)
    if not flow["max"] or not flow["min"]:
        fail(f"{path} holds no setup or no hold endpoint")
    return flow


def flow_references(folder):
    """{corner: [(clock, register pin, early, late)]}"""
    path = os.path.join(folder, "references.tsv")
    references = {corner: [] for corner in CORNERS}
    for line in read_lines(path):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in references:
            fail(f"{path}: unreadable line '{line}'")
        early, late = numbers(path, line, fields[3:])
        references[fields[0]].append((fields[1], fields[2], early, late))
    return references


# ----------------------------------------------------------------------------
# Written explanations
# ----------------------------------------------------------------------------

@dataclass
class Explanation:
    line: int
    corner: str
    check: str
    start: str
    pattern: str
    limit: float
    reason: str
    matched: int = 0
    used: int = 0

    def matches(self, corner, check, starts, pin):
        # The start pattern must match the start of every path that the item
        # compares, and an item with a side that times no path matches none.
        if corner != self.corner or check != self.check or not starts or None in starts:
            return False
        return (all(wildcard(self.start, start) for start in starts)
                and wildcard(self.pattern, pin))

    def label(self):
        return f"line {self.line} ({self.corner} {self.check} from {self.start} to {self.pattern})"


def wildcard(pattern, name):
    # Only * and ? are wildcards, because pin names hold brackets.
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


def read_explanations(path):
    """Entries of CORNER CHECK START ENDPOINT LIMIT REASON, the reason going
    on in indented lines below"""
    explanations = []
    for number, line in enumerate(read_lines(path), 1):
        text = line.split("#", 1)[0].rstrip()
        if not text:
            continue
        if line[0].isspace():
            if not explanations:
                fail(f"{path}:{number}: reason without an entry")
            explanations[-1].reason += " " + text.strip()
            continue
        fields = text.split(None, 5)
        if len(fields) < 5 or fields[0] not in CORNERS or fields[1] not in CHECKS:
            fail(f"{path}:{number}: unreadable explanation '{line}'")
        try:
            limit = float(fields[4])
        except ValueError:
            fail(f"{path}:{number}: unreadable limit '{fields[4]}'")
        if limit <= 0:
            fail(f"{path}:{number}: limit {fields[4]} ns is not positive")
        reason = fields[5] if len(fields) == 6 else ""
        explanations.append(Explanation(number, fields[0], fields[1], fields[2], fields[3], limit, reason))
    for explanation in explanations:
        if not explanation.reason.strip():
            fail(f"{path}:{explanation.line}: explanation without a reason")
        explanation.reason = explanation.reason.strip()
    return explanations


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

@dataclass
class Item:
    corner: str
    check: str
    name: str          # worst, sign-off N or flow N
    endpoint: str      # endpoint that an explanation must name
    starts: tuple      # starts of the compared paths, None for a side without one
    signoff: float
    flow: float
    note: str
    broken: bool
    result: str = ""

    def difference(self):
        return self.flow - self.signoff

    def judge(self, explanations):
        self.result = "PASS"
        if not self.broken:
            return
        self.result = "FAIL"
        for explanation in explanations:
            if not explanation.matches(self.corner, self.check, self.starts, self.endpoint):
                continue
            explanation.matched += 1
            if math.isnan(self.difference()) or abs(self.difference()) > explanation.limit:
                self.note += f"; beyond the {explanation.limit:.3f} ns of {explanation.label()}"
                continue
            explanation.used += 1
            self.result = "EXPLAINED"
            self.note += f"; within {explanation.limit:.3f} ns by {explanation.label()}"
            return


def check_items(corner, check, signoff, flow):
    side = CHECKS[check]
    own = flow[side]
    items = []

    # Worst slack, named by the endpoint of the worse of the two
    flow_pin = min(own, key=lambda pin: (own[pin][0], pin))
    signoff_pin = signoff.ranked(side)[0]
    flow_worst = own[flow_pin][0]
    signoff_worst = signoff.worst(side, signoff_pin)[0]
    starts = (own[flow_pin][1], signoff.worst(side, signoff_pin)[2])
    if flow_worst < signoff_worst:
        endpoint, note = flow_pin, f"sign-off's worst at {signoff_pin}"
    else:
        endpoint, note = signoff_pin, f"flow's worst at {flow_pin}"
    items.append(Item(corner, check, "worst", endpoint, starts, signoff_worst, flow_worst, note,
                      abs(flow_worst - signoff_worst) > LIMIT))

    # Sign-off's worst endpoints, each timed alike by the flow
    for rank, pin in enumerate(signoff.ranked(side)[:CHECKED], 1):
        slack, mode, start = signoff.worst(side, pin)
        if pin not in own:
            items.append(Item(corner, check, f"sign-off {rank}", pin, (start, None), slack, math.nan,
                              f"{mode}, not timed by the flow", True))
            continue
        mine, begin = own[pin][0], own[pin][1]
        note = mode if begin == start else f"{mode}, the flow's from {begin}"
        items.append(Item(corner, check, f"sign-off {rank}", pin, (start, begin), slack, mine, note,
                          abs(mine - slack) > LIMIT))

    # The flow's worst endpoints, each timed by sign-off from the same start
    for rank, pin in enumerate(sorted(own, key=lambda pin: (own[pin][0], pin))[:CHECKED], 1):
        mine, start = own[pin][0], own[pin][1]
        if pin not in signoff.paths[side]:
            items.append(Item(corner, check, f"flow {rank}", pin, (start, None), math.nan, mine,
                              f"from {start}, not timed by sign-off", True))
            continue
        slack, mode, other = signoff.worst(side, pin)
        modes = [name for name, (_, begin) in signoff.paths[side][pin].items() if begin == start]
        if modes:
            note = f"from {start} ({', '.join(modes)})"
        else:
            note = f"from {start}, sign-off's from {other} ({mode})"
        items.append(Item(corner, check, f"flow {rank}", pin, (start, other), slack, mine, note, not modes))
    return items


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def number(value, sign=False):
    if math.isnan(value):
        return "-"
    return f"{value:+.3f}" if sign else f"{value:.3f}"


def print_tables(corner, check, signoff, flow, count):
    side = CHECKS[check]
    own = flow[side]
    worst = signoff.ranked(side)[:count]
    print()
    print(f"{corner} {check}, the {len(worst)} worst endpoints of sign-off (ns)")
    print(f"  {'endpoint':<46} {'mode':<8} {'sign-off':>8} {'flow':>8} {'diff':>7} "
          f"{'arrival':>8} {'launch':>7} {'capture':>8}")
    differences = []
    for pin in worst:
        slack, mode, _ = signoff.worst(side, pin)
        if pin not in own:
            print(f"  {pin:<46} {mode:<8} {slack:>+8.3f} {'-':>8}   not timed by the flow")
            continue
        mine, _, arrival, launch, capture, _ = own[pin]
        differences.append(mine - slack)
        print(f"  {pin:<46} {mode:<8} {slack:>+8.3f} {mine:>+8.3f} {mine - slack:>+7.3f} "
              f"{number(arrival):>8} {number(launch):>7} {number(capture):>8}")
    print()

    # The flow's own worst endpoints, and where sign-off's worst path to each
    # starts when that is elsewhere
    flow_worst = sorted(own, key=lambda pin: (own[pin][0], pin))[:count]
    print(f"{corner} {check}, the {len(flow_worst)} worst endpoints of the flow (ns)")
    print(f"  {'endpoint':<46} {'mode':<8} {'sign-off':>8} {'flow':>8} {'diff':>7}  start of the flow's path")
    elsewhere = 0
    for pin in flow_worst:
        mine, start = own[pin][0], own[pin][1]
        if pin not in signoff.paths[side]:
            elsewhere += 1
            print(f"  {pin:<46} {'-':<8} {'-':>8} {mine:>+8.3f} {'-':>7}  {start}, not timed by sign-off")
            continue
        slack, mode, other = signoff.worst(side, pin)
        note = start if other == start else f"{start}, sign-off's from {other}"
        elsewhere += other != start
        print(f"  {pin:<46} {mode:<8} {slack:>+8.3f} {mine:>+8.3f} {mine - slack:>+7.3f}  {note}")
    size = [abs(value) for value in differences]
    if not size:
        return None
    return (corner, check, len(size), max(size), sum(size) / len(size),
            sum(differences) / len(differences), elsewhere)


def print_references(corner, signoff, references):
    if not references and not signoff.references:
        return
    pins = [pin for _, pin, _, _ in references] + [pin for _, _, pin, _ in signoff.references]
    width = max(len(pin) for pin in pins)
    print()
    print(f"{corner}, reference registers of the port delays and their rising clock arrival (ns)")
    print(f"  {'clock':<9} {'timer':<8} {'modes':<19} {'register clock pin':<{width}} "
          f"{'early':>6} {'late':>6} {'middle':>6}")
    for clock, pin, early, late in references:
        print(f"  {clock:<9} {'flow':<8} {'flow':<19} {pin:<{width}} "
              f"{early:>6.3f} {late:>6.3f} {(early + late) / 2:>6.3f}")
    seen = {}
    for mode, clock, pin, latency in signoff.references:
        seen.setdefault((clock, pin, latency), []).append(mode)
    for (clock, pin, latency), modes in sorted(seen.items()):
        print(f"  {clock:<9} {'sign-off':<8} {','.join(modes):<19} {pin:<{width}} "
              f"{'-':>6} {'-':>6} {latency:>6.3f}")


def print_items(items):
    width = max([46] + [len(item.endpoint) for item in items])
    print(f"  {'result':<10} {'corner':<6} {'check':<6} {'item':<11} {'endpoint':<{width}} "
          f"{'sign-off':>8} {'flow':>8} {'diff':>7}  note")
    for item in items:
        print(f"  {item.result:<10} {item.corner:<6} {item.check:<6} {item.name:<11} {item.endpoint:<{width}} "
              f"{number(item.signoff, True):>8} {number(item.flow, True):>8} "
              f"{number(item.difference(), True):>7}  {item.note}")


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def ends(arguments):
    for corner in CORNERS:
        signoff = signoff_slack(arguments.signoff, corner)
        for side, _ in SIDES:
            for pin in signoff.ranked(side)[:arguments.count]:
                print(f"{corner}\t{side}\t{pin}")


def check(arguments):
    explanations = read_explanations(arguments.differences)
    title = f"{arguments.level} at {arguments.grade} MHz"
    print(f"Timing correlation of {title}")
    print(f"  flow:         {arguments.database}")
    print(f"  constraints:  {arguments.constraints}")
    print(f"  sign-off:     {arguments.signoff}")
    print(f"  explanations: {arguments.differences}, {len(explanations)} "
          f"{'entry' if len(explanations) == 1 else 'entries'}")
    references = flow_references(arguments.folder)
    summary = []
    items = []
    for corner in CORNERS:
        signoff = signoff_slack(arguments.signoff, corner)
        flow = flow_slack(arguments.folder, corner)
        for _, name in SIDES:
            if not signoff.paths[CHECKS[name]]:
                fail(f"{arguments.signoff} holds no {name} slack at the {corner} corner")
            row = print_tables(corner, name, signoff, flow, arguments.count)
            if row:
                summary.append(row)
            items += check_items(corner, name, signoff, flow)
        print_references(corner, signoff, references[corner])
    print()
    print(f"Summary of {arguments.level}: flow's slack less sign-off's over sign-off's worst endpoints, ns,")
    print("and the flow's worst endpoints whose path sign-off starts elsewhere or does not time")
    print(f"  {'corner':<6} {'check':<6} {'ends':>4} {'max |diff|':>10} {'mean |diff|':>11} {'mean diff':>9} "
          f"{'elsewhere':>9}")
    for corner, name, ends_count, largest, mean, bias, untimed in summary:
        print(f"  {corner:<6} {name:<6} {ends_count:>4} {largest:>10.3f} {mean:>11.3f} {bias:>+9.3f} "
              f"{untimed:>9}")

    # Worst slack, sign-off's worst endpoints and the flow's, each within the
    # limit or accepted by a written explanation
    for item in items:
        item.judge(explanations)
    print()
    print(f"Checks of {title}: worst slack, and the {CHECKED} worst endpoints of sign-off and of the flow,")
    print(f"within {LIMIT:.3f} ns of sign-off's slack and, for the flow's, from sign-off's start point (ns)")
    print_items(items)
    unused = [explanation for explanation in explanations if not explanation.matched]
    for explanation in unused:
        print(f"  {'UNUSED':<10} {explanation.label()} matches no failing item")
    if explanations:
        print()
        print("Explanations")
        for explanation in explanations:
            print(f"  {explanation.label()}, up to {explanation.limit:.3f} ns, {explanation.used} items: "
                  f"{explanation.reason}")
    print()
    counts = {result: sum(item.result == result for item in items) for result in ("PASS", "EXPLAINED", "FAIL")}
    verdict = "FAIL" if counts["FAIL"] else "PASS"
    print(f"{verdict} timing correlation of {title}: {counts['PASS']} PASS, {counts['EXPLAINED']} EXPLAINED, "
          f"{counts['FAIL']} FAIL of {len(items)} items, {len(unused)} unused "
          f"{'explanation' if len(unused) == 1 else 'explanations'}")
    if counts["FAIL"]:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("ends")
    listing.add_argument("signoff")
    listing.add_argument("--count", type=int, default=20)
    checking = commands.add_parser("check")
    checking.add_argument("level")
    checking.add_argument("grade")
    checking.add_argument("--database", required=True)
    checking.add_argument("--signoff", required=True)
    checking.add_argument("--constraints", required=True)
    checking.add_argument("--differences", required=True)
    checking.add_argument("--folder", required=True)
    checking.add_argument("--count", type=int, default=20)
    arguments = parser.parse_args()
    if arguments.command == "ends":
        ends(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
