#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# shift_strap.py: one supply strap and one macro moved by a pitch
# ----------------------------------------------------------------------------
import re
import sys

source, target, what = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

if what == "strap":
    start = text.index("\nSPECIALNETS")
    match = re.compile(r"\+ SHAPE STRIPE \( (\d+) (\d+) \)").search(text, start)
    moved = f"+ SHAPE STRIPE ( {int(match.group(1)) + 480} {match.group(2)} )"
else:
    start = text.index("\nCOMPONENTS")
    match = re.compile(r"- \S+ RM_IHPSG13\S+ .*?\( (\d+) (\d+) \)").search(text, start)
    moved = match.group(0).replace(f"( {match.group(1)} ", f"( {int(match.group(1)) + 480} ")

open(target, "w").write(text[:match.start()] + moved + text[match.end():])
