#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_scan_shift.py: trace and shift every scan chain of one level
# ----------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlists  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BENCH = os.path.join(ROOT, "scripts", "scan_shift", "scan_shift_tb.sv")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODELS = [
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
]
TOPS = ("vgm_top", "vgm_top_w512")
PARTS = 4
PART_CHAINS = 4
TOP_CHAINS = 20
ROW = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s*/\s*(\S+)\s*$")


class CheckError(Exception):
    pass


passed = 0
failed = 0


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


def read_report(path):
    if not os.path.exists(path):
        raise CheckError(f"no chain report {path}")
    chains = {}
    with open(path) as channel:
        lines = channel.read().splitlines()
    if not lines or not lines[0].split()[:3] == ["chain", "clock", "length"]:
        raise CheckError(f"{path}: no header line")
    for line in lines[1:]:
        if not line.strip():
            continue
        match = ROW.match(line)
        if not match:
            raise CheckError(f"{path}: cannot read '{line}'")
        chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return chains


# ----------------------------------------------------------------------------
# Chains of the level
# ----------------------------------------------------------------------------

def expected_chains(args):
    """Chain number to (clock, length) from the chain reports."""
    part = read_report(args.part_report)
    if sorted(part) != list(range(PART_CHAINS)):
        raise CheckError(f"{args.part_report}: chains {sorted(part)}, not 0 to {PART_CHAINS - 1}")
    if args.level == "vgm_part":
        return part
    chains = {}
    for index in range(PARTS * PART_CHAINS):
        chains[index] = part[index % PART_CHAINS]
    top = read_report(args.report)
    for index, row in top.items():
        if index in chains:
            raise CheckError(f"{args.report}: chain {index} is a partition chain")
        chains[index] = row
    if sorted(chains) != list(range(TOP_CHAINS)):
        raise CheckError(f"chains {sorted(chains)}, not 0 to {TOP_CHAINS - 1}")
    return chains


def trace(args, chains):
    """Follows each chain in the netlist from its scan input to its scan
    output, one line a chain."""
    part = netlists.Netlist(args.part_netlist)
    part_lengths = []
    for index in range(PART_CHAINS):
        try:
            length, _, _, _ = netlists.trace_chain(part, f"scan_in[{index}]", "scan_out", {})
        except netlists.NetlistError as error:
            length = -1
            if args.level == "vgm_part":
                item(False, f"chain {index} traced: {error}")
        part_lengths.append(length)

    if args.level == "vgm_part":
        design, blocks = part, {}
    else:
        design, blocks = netlists.Netlist(args.netlist), {"vgm_part": part_lengths}
        args.parts = sorted(name for name, (cell, _) in design.instances.items() if cell == "vgm_part")
        if len(args.parts) != PARTS:
            raise CheckError(f"{args.netlist}: {len(args.parts)} instances of vgm_part, not {PARTS}")

    for index, (clock, length) in sorted(chains.items()):
        if args.level == "vgm_part" and part_lengths[index] < 0:
            continue
        try:
            traced, out_net, parity, members = netlists.trace_chain(design, f"scan_in[{index}]", "scan_out", blocks)
            roots = {}
            for member in members:
                root = netlists.element_clock(design, member)
                weight = 1
                if ".scan_in[" in member:
                    weight = part_lengths[int(member.rsplit("[", 1)[1].rstrip("]"))]
                roots[root] = roots.get(root, 0) + weight
        except netlists.NetlistError as error:
            item(False, f"chain {index} traced: {error}")
            continue
        good = (traced == length and out_net == f"scan_out[{index}]" and parity == 0
                and list(roots) == [clock])
        polarity = "inverted" if parity else "true"
        clocks = ", ".join(f"{root} {count}" for root, count in roots.items())
        item(good, f"chain {index} traced: {traced} flops to {out_net}, {polarity}, "
                   f"flops by clock {clocks}, report {length} on {clock}")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Hierarchical name of a pin of a netlist instance, escaped names ending in
# a space
def instance_pin(name, pin):
    return f"dut.{name} .{pin}" if name.startswith("\\") else f"dut.{name}.{pin}"


def write_bench_inputs(args, chains):
    os.makedirs(args.out, exist_ok=True)
    count = len(chains)
    lengths = ", ".join(str(chains[index][1]) for index in range(count))
    clocks = ", ".join(f'"{chains[index][0]}"' for index in range(count))
    top = args.level in TOPS
    resets = ", ".join(instance_pin(name, "rst_n") for name in reversed(args.parts)) if top else "1'b1"
    with open(os.path.join(args.out, "chains.svh"), "w") as channel:
        channel.write(f"localparam int    CHAINS    = {count};\n")
        channel.write(f"localparam int    PARTS     = {PARTS if top else 0};\n")
        channel.write(f"localparam bit    TOP_LEVEL = 1'b{int(top)};\n")
        channel.write(f"localparam int    CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        channel.write(f"localparam string CHAIN_CLOCK  [CHAINS] = '{{{clocks}}};\n")
        channel.write(f"`define TOP_MODULE {args.level if top else 'vgm_top'}\n")
        channel.write(f"`define PART_RESETS {{{resets}}}\n")

    files = os.path.join(args.out, "files.f")
    with open(files, "w") as channel:
        channel.write(f"+incdir+{os.path.abspath(args.out)}\n")
        for path in MODELS + [args.part_netlist] + ([args.netlist] if top else []) + [BENCH]:
            if not os.path.exists(path):
                raise CheckError(f"missing {path}")
            channel.write(os.path.abspath(path) + "\n")
    return files


def simulate(args, files, count):
    log = os.path.join(args.out, "simulation.log")
    command = ["bash", args.sim, files, "scan_shift_tb", log, str(args.timeout)]
    start = time.time()
    status = subprocess.call(command)
    seconds = time.time() - start
    with open(log, errors="replace") as channel:
        lines = channel.read().splitlines()

    results = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
    done = [line for line in lines if line.startswith("SCAN SHIFT DONE")]
    for line in results:
        item(line.startswith("PASS "), line[5:])
    chain_lines = [line for line in results if line[5:].startswith("chain ")]
    # The bench ends with an error exactly when one of its items failed.
    expected = 1 if any(line.startswith("FAIL ") for line in results) else 0
    finished = bool(done) and status == expected and len(chain_lines) == count
    detail = done[0][len("SCAN SHIFT DONE "):] if done else "no end line"
    item(finished, f"simulation finished with exit {status}, {detail}, {seconds:.1f} s, log {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("vgm_part",) + TOPS, required=True)
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--out")
    parser.add_argument("--sim", required=True, help="simulator wrapper script")
    parser.add_argument("--netlist")
    parser.add_argument("--part-netlist")
    parser.add_argument("--report")
    parser.add_argument("--part-report")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    args.out = args.out or os.path.join(args.build, "checks", f"scan_{args.level}")
    args.part_report = args.part_report or os.path.join(args.build, "vgm_part", "3_place_scan.txt")
    args.report = args.report or os.path.join(args.build, args.level, "3_2_scan_chains.txt")
    args.parts = []
    try:
        args.part_netlist = args.part_netlist or layout_netlist(args.build, "vgm_part")
        if args.level in TOPS:
            args.netlist = args.netlist or layout_netlist(args.build, args.level)
        print(f"netlist {args.netlist or args.part_netlist}"
              + (f" with partition {args.part_netlist}" if args.level in TOPS else ""))
        chains = expected_chains(args)
        trace(args, chains)
        files = write_bench_inputs(args, chains)
        simulate(args, files, len(chains))
    except (CheckError, netlists.NetlistError, OSError) as error:
        item(False, f"check could not run: {error}")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
