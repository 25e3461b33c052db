#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_supply_pins.py: abstract without its supply pins
# ----------------------------------------------------------------------------

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy a LEF abstract without its POWER and GROUND pins.")
parser.add_argument("lef")
parser.add_argument("output")
args = parser.parse_args()

text = Path(args.lef).read_text()
pins = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.M | re.S)
dropped = [match.group(1) for match in pins.finditer(text) if re.search(r"USE (POWER|GROUND) ;", match.group(0))]
if not dropped:
    raise SystemExit(f"{args.lef} has no supply pin to drop")

text = pins.sub(lambda match: "" if match.group(1) in dropped else match.group(0), text)
Path(args.output).parent.mkdir(parents=True, exist_ok=True)
Path(args.output).write_text(text)
print(f"dropped supply pins {' '.join(dropped)} into {args.output}")
