#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_reset_xcheck.py: reset from X on the RTL and the layout netlist
# ----------------------------------------------------------------------------
import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BENCH = os.path.join(ROOT, "scripts", "reset_xcheck", "reset_xcheck_tb.sv")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MODELS = [
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
]
TOPS = ("vgm_top", "vgm_top_w512")
CELL_MODELS = [
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]
GATE_MODEL = os.path.join("tb", "models", "sg13g2_slgcp_1.v")

passed = 0
failed = 0


class CheckError(Exception):
    pass


def item(good, text):
    global passed, failed
    if good:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if good else 'FAIL'} {text}", flush=True)


def layout_netlist(build, block):
    for stage in ("final.v", "3_place.v"):
        path = os.path.join(build, block, stage)
        if os.path.exists(path):
            return path
    raise CheckError(f"no layout netlist of {block} in {build}/{block}")


def read_design(design):
    if not os.path.exists(design):
        raise CheckError(f"missing {design}")
    with open(design) as channel:
        try:
            return json.load(channel)
        except ValueError as error:
            raise CheckError(f"{design}: {error}")


def rtl_files(design, source):
    """RTL files of the design description, relative ones under source."""
    files = read_design(design).get("files")
    if not files:
        raise CheckError(f"{design} lists no RTL files")
    return [os.path.join(source, path) for path in files]


def core_period(design):
    """Period of clk_core in the design description (ns)."""
    for clock in read_design(design).get("clocks", []):
        if clock.get("port") == "clk_core":
            return float(clock["period_ns"])
    raise CheckError(f"{design} gives no clk_core period")


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

def run(args, view, sources):
    out = os.path.join(args.out, view)
    os.makedirs(out, exist_ok=True)
    top = args.level in TOPS
    with open(os.path.join(out, "level.svh"), "w") as channel:
        channel.write(f"localparam bit  TOP_LEVEL = 1'b{int(top)};\n")
        channel.write(f"localparam real PERIOD_NS = {core_period(args.design):.3f};\n")
        channel.write(f"`define TOP_MODULE {args.level if top else 'vgm_top'}\n")

    files = os.path.join(out, "files.f")
    with open(files, "w") as channel:
        channel.write(f"+incdir+{os.path.abspath(out)}\n")
        for path in sources + [BENCH]:
            if not os.path.exists(path):
                raise CheckError(f"missing {path}")
            channel.write(os.path.abspath(path) + "\n")

    log = os.path.join(out, "simulation.log")
    start = time.time()
    status = subprocess.call(["bash", args.sim, view, files, "reset_xcheck_tb", log, str(args.timeout)])
    seconds = time.time() - start
    with open(log, errors="replace") as channel:
        lines = channel.read().splitlines()

    results = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
    done = [line for line in lines if line.startswith("RESET XCHECK DONE")]
    for line in results:
        item(line.startswith("PASS "), f"{view} {line[5:]}")
    # The bench ends with an error exactly when one of its items failed.
    expected = 1 if any(line.startswith("FAIL ") for line in results) else 0
    finished = bool(done) and status == expected and len(results) > 0
    detail = done[0][len("RESET XCHECK DONE "):] if done else "no end line"
    item(finished, f"{view} simulation finished with exit {status}, {detail}, {seconds:.1f} s, log {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("vgm_part",) + TOPS, required=True)
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                        help="design description that lists the RTL")
    parser.add_argument("--source", default=ROOT, help="root of the RTL paths and of tb/")
    parser.add_argument("--out")
    parser.add_argument("--sim", required=True, help="simulator wrapper script")
    parser.add_argument("--views", default="rtl,netlist")
    parser.add_argument("--netlist")
    parser.add_argument("--part-netlist")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    args.out = args.out or os.path.join(args.build, "checks", f"xreset_{args.level}")
    args.source = os.path.abspath(args.source)

    for view in args.views.split(","):
        try:
            if view == "rtl":
                sources = rtl_files(args.design, args.source)
                print(f"rtl of {args.level}, {len(sources)} files of {args.design} under {args.source}")
                run(args, view, sources + SRAM_MODELS + [os.path.join(args.source, GATE_MODEL)])
            elif view == "netlist":
                part = args.part_netlist or layout_netlist(args.build, "vgm_part")
                netlists = [part]
                if args.level in TOPS:
                    netlists.append(args.netlist or layout_netlist(args.build, args.level))
                print(f"netlist {' with partition '.join(reversed(netlists))}")
                run(args, view, CELL_MODELS + SRAM_MODELS + netlists)
            else:
                raise CheckError(f"unknown view {view}")
        except (CheckError, OSError) as error:
            item(False, f"{view} check could not run: {error}")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
