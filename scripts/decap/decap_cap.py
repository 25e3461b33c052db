#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# decap_cap.py: supply capacitance of the kit's decap cells
# ----------------------------------------------------------------------------
import argparse
import math
import os
import re
import shutil
import subprocess
import sys

FREQUENCY_HZ = 1e6


def cell_subckt(library, cell):
    with open(library) as handle:
        text = handle.read()
    match = re.search(rf"^\.subckt {cell} .*?^\.ends", text, re.M | re.S | re.I)
    if not match:
        raise SystemExit(f"decap_cap: {cell} not in {library}")
    return match.group(0)


def measure(args, cell):
    """Capacitance between VDD and VSS from the current of a small AC source."""
    deck = os.path.join(args.work, f"{cell}.sp")
    with open(deck, "w") as handle:
        handle.write(f"* {cell} between VDD and VSS, {args.corner}, {args.volts} V, {args.temp} C\n")
        handle.write(f".lib {args.models} {args.corner}\n")
        handle.write(cell_subckt(args.library, cell) + "\n")
        handle.write(f".temp {args.temp}\n")
        handle.write(f"VSUPPLY vdd 0 DC {args.volts} AC 1\n")
        handle.write(f"XCELL vdd 0 {cell}\n")
        handle.write(".control\n")
        handle.write(f"ac lin 1 {FREQUENCY_HZ} {FREQUENCY_HZ}\n")
        handle.write("let current = -i(VSUPPLY)\n")
        handle.write("print imag(current) real(current)\n")
        handle.write(".endc\n.end\n")
    result = subprocess.run(["ngspice", "-b", deck], cwd=args.work, capture_output=True, text=True,
                            env=dict(os.environ, PDK="ihp-sg13g2"), timeout=300)
    log = os.path.join(args.work, f"{cell}.log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    match = re.search(r"^imag\(current\) = (\S+)", result.stdout, re.M)
    if result.returncode != 0 or not match:
        raise SystemExit(f"decap_cap: ngspice failed on {cell}, see {log}")
    return float(match.group(1)) / (2 * math.pi * FREQUENCY_HZ)


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", nargs="+", default=["sg13g2_decap_8", "sg13g2_decap_4"])
    parser.add_argument("--library", default=os.path.join(kit, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"))
    parser.add_argument("--models", default=os.path.join(kit, "libs.tech/ngspice/models/cornerMOSlv.lib"))
    parser.add_argument("--spiceinit", default=os.path.join(kit, "libs.tech/ngspice/.spiceinit"))
    parser.add_argument("--corner", default="mos_tt")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--temp", type=float, default=25.0)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    shutil.copy(args.spiceinit, os.path.join(args.work, ".spiceinit"))
    print(f"{'cell':<18} {'capacitance_fF':>15}  ({args.corner}, {args.volts} V, {args.temp:g} C, "
          f"{FREQUENCY_HZ / 1e6:g} MHz)")
    print("-" * 34)
    for cell in args.cells:
        farads = measure(args, cell)
        if not 0 < farads < 1e-12:
            raise SystemExit(f"decap_cap: {cell} gives {farads:.3e} F")
        print(f"{cell:<18} {farads * 1e15:>15.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
