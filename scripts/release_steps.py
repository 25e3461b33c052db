#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release_steps.py: failed steps of a rebuilt release against its record
# ----------------------------------------------------------------------------
import re
import sys

if len(sys.argv) < 3:
    print("usage: release_steps.py SIGNOFF_LOG STEP...", file=sys.stderr)
    sys.exit(2)

log_path, expected = sys.argv[1], set(sys.argv[2:])
try:
    with open(log_path) as handle:
        lines = handle.read().splitlines()
except OSError as error:
    print(f"release_steps: cannot read {log_path}: {error.strerror}")
    sys.exit(1)

# The last line of make signoff counts the steps and names the failed ones.
summary = None
for line in lines:
    match = re.match(r"^(\d+) passed, (\d+) failed(?:: (.*))?$", line)
    if match:
        summary = match
if summary is None:
    print(f"release_steps: {log_path} has no summary line, so make signoff did not finish")
    sys.exit(1)

failed = set(summary.group(3).split()) if summary.group(3) else set()
if int(summary.group(2)) != len(failed):
    print(f"release_steps: unreadable summary '{summary.group(0)}'")
    sys.exit(1)
if failed != expected:
    print(f"release_steps: failed {' '.join(sorted(failed)) or 'none'}, "
          f"the record lists {' '.join(sorted(expected))}")
    sys.exit(1)
print(f"release_steps: {summary.group(1)} passed, failed only {' '.join(sorted(failed))} as recorded")
