# ----------------------------------------------------------------------------
# signal_on_topmetal1.py: routed DEF with one signal segment on TopMetal1
# ----------------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# The first routed segment of the first signal net moves to TopMetal1,
# above the highest signal layer that the floorplan check allows.
start = text.index("\nNETS ")
match = re.compile(r"(ROUTED|NEW) +Metal[2-5] ").search(text, start)
if match is None:
    sys.exit("signal_on_topmetal1: no routed segment in the NETS section")
text = text[:match.start()] + match.group(1) + " TopMetal1 " + text[match.end():]

with open(target, "w") as handle:
    handle.write(text)
