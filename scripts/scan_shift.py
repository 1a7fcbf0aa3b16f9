#!/usr/bin/env python3
"""Prepares and judges the scan shift simulation of a layout's netlist."""

import argparse
import re
import sys
from pathlib import Path

VT_SUFFIXES = ("L", "SL")
SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+(\S+)\s*\(", re.M)
ENGINE_CHAINS = 10
ENGINE_LONGEST = 984
LONGEST = 1000


def cell_models(kit, out):
    """The kit models only its RVT cells, and the LVT and SLVT ones share their function."""
    out.mkdir(parents=True, exist_ok=True)
    files = sorted(Path(kit).glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        sys.exit(f"scan_shift: no cell models in {kit}")
    models = []
    # physical cells, which a netlist may still name, as empty modules
    files.append(Path(kit) / "empty.v")
    for path in files:
        text = path.read_text()
        models.append(str(path))
        # primitives are defined once, in the RVT files
        cells = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
        for vt in VT_SUFFIXES:
            copy = out / (path.name.replace("_RVT_", f"_{vt}VT_") if "_RVT_" in path.name else f"{path.stem}_{vt}.v")
            copy.write_text(cells.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"))
            models.append(str(copy.resolve()))
    return models


def prepare(args):
    out = Path(args.out)
    models = cell_models(args.kit, out / "cells")
    lines = [f"+define+SCAN_TOP={args.top}", f"+define+SCAN_CHAINS={args.chains}"]
    lines += models + [str(Path(path).resolve()) for path in args.macro_models]
    lines += [str(Path(path).resolve()) for path in args.netlist]
    lines.append(str(Path(args.bench).resolve()))
    (out / "files.f").write_text("\n".join(lines) + "\n")


def cut(args):
    """Copies a netlist with the scan input of one flop left open."""
    text = Path(args.netlist).read_text()
    flops = list(SCAN_FLOP.finditer(text))
    if len(flops) <= args.flop:
        sys.exit(f"scan_shift: {args.netlist} has only {len(flops)} scan flops")
    start = flops[args.flop].start()
    end = text.index(";", start)
    instance, count = re.subn(r"\.SI\([^()]*\)", ".SI()", text[start:end])
    if count != 1:
        sys.exit(f"scan_shift: flop {flops[args.flop].group(1)} has no scan input to cut")
    Path(args.copy).write_text(text[:start] + instance + text[end:])
    print(f"scan_shift: scan input of {flops[args.flop].group(1)} left open")


def scan_flops(path):
    return len(SCAN_FLOP.findall(Path(path).read_text()))


def judge(args):
    log = Path(args.log).read_text() if Path(args.log).exists() else ""
    lengths = {}
    for chain, length in re.findall(r"^CHAIN (\d+) (\d+|broken)$", log, re.M):
        lengths[int(chain)] = int(length) if length != "broken" else None
    failures = re.findall(r"^FAIL .*$", log, re.M)
    passed = re.search(r"^SCAN PASS$", log, re.M) is not None

    if args.level == "engine":
        flops = scan_flops(args.netlist)
        limits = {chain: ENGINE_LONGEST for chain in range(args.chains)}
    else:
        flops = scan_flops(args.netlist) + args.engines * scan_flops(args.engine_netlist)
        limits = {chain: ENGINE_LONGEST if chain < args.engines * ENGINE_CHAINS else LONGEST
                  for chain in range(args.chains)}

    for chain in range(args.chains):
        length = lengths.get(chain)
        if chain not in lengths:
            failures.append(f"chain {chain}: no length reported")
        elif length is None:
            failures.append(f"chain {chain}: broken")
        else:
            print(f"scan chain {chain}: {length} flops")
            if length > limits[chain]:
                failures.append(f"chain {chain}: {length} flops, over {limits[chain]}")
    shifted = sum(length for length in lengths.values() if length)
    print(f"scan flops: {shifted} shifted, {flops} in the netlist")
    if shifted != flops:
        failures.append(f"{flops} scan flops in the netlist, {shifted} in the chains")
    if not passed:
        failures.append("the simulation did not end in SCAN PASS")

    for failure in dict.fromkeys(failures):
        print(f"FAIL {failure.removeprefix('FAIL ')}")
    if failures:
        print(f"scan_shift: {args.level} fails")
        return 1
    print(f"scan_shift: {args.level} passes, {args.chains} chains")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare", help="cell models and the simulator's file list")
    command.add_argument("--kit", required=True, help="folder of the kit's cell models")
    command.add_argument("--out", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--chains", type=int, required=True)
    command.add_argument("--bench", required=True)
    command.add_argument("--macro-models", nargs="*", default=[])
    command.add_argument("--netlist", nargs="+", required=True)

    command = commands.add_parser("cut", help="a copy of a netlist with one chain broken")
    command.add_argument("netlist")
    command.add_argument("copy")
    command.add_argument("--flop", type=int, default=100, help="which scan flop, in the order of the netlist")

    command = commands.add_parser("judge", help="reads the simulation's log")
    command.add_argument("--log", required=True)
    command.add_argument("--level", choices=["engine", "cluster"], required=True)
    command.add_argument("--chains", type=int, required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--engine-netlist")
    command.add_argument("--engines", type=int, default=4)

    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
    elif args.command == "cut":
        cut(args)
    else:
        return judge(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
