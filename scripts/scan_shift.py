#!/usr/bin/env python3
"""Scan flush through every chain of the scanned asrc netlist, in Verilator."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
KIT_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
BENCH = ["tests/scan/sram_monitors.sv", "tests/scan/sg13g2_slgcp_1.sv", "tests/scan/scan_shift_tb.sv"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def run(step, command, log, timeout=1800):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{step} did not finish in {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{step} stopped with exit code {result.returncode}, see {log}")


def chain_lengths(report):
    if not report.is_file():
        fail(f"missing chain report {report}")
    lengths = {}
    for line in report.read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"chain (\d+) length (\d+) ", line)
        if not match:
            fail(f"unread line in {report}: {line}")
        chain, length = int(match.group(1)), int(match.group(2))
        if chain in lengths or chain >= CHAINS:
            fail(f"chain {chain} is listed twice or out of range in {report}")
        lengths[chain] = length
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{report} lists chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", nargs="?", default="build/asrc/results/6_final.odb",
                        help="placed or final database, from which the netlist is written")
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from the database")
    parser.add_argument("--chains", default="build/asrc/reports/3_scan_chains.txt", help="the flow's chain report")
    parser.add_argument("--out", default="build/own/scan", help="work folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--spare-prefix", default="", help="spare registers, which are on no chain")
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for old in ("obj", "asrc.v", "sim.log"):
        if (out / old).is_dir():
            shutil.rmtree(out / old)
        elif (out / old).exists():
            (out / old).unlink()
    lengths = chain_lengths(ROOT / args.chains)

    # Netlist
    if args.netlist:
        netlist = (ROOT / args.netlist).resolve()
        if not netlist.is_file():
            fail(f"missing netlist {netlist}")
    else:
        database = (ROOT / args.database).resolve()
        if not database.is_file():
            fail(f"missing database {database}")
        netlist = out / "asrc.v"
        script = out / "write_netlist.tcl"
        script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
        run("openroad", ["openroad", "-no_init", "-no_splash", "-exit", str(script)], out / "write_netlist.log")
        if not netlist.is_file():
            fail(f"openroad wrote no netlist, see {out / 'write_netlist.log'}")
        print(f"netlist {netlist} from {database}")

    flops = re.findall(r"^\s*sg13g2_sdf\w+\s+\\?(\S+)", netlist.read_text(), re.MULTILINE)
    spares = [name for name in flops if args.spare_prefix and name.startswith(args.spare_prefix)]
    scan_flops = len(flops) - len(spares)
    if spares:
        print(f"{len(spares)} spare registers left out, on no chain by design")
    print(f"{scan_flops} scan flops in the netlist, {sum(lengths.values())} on the reported chains")
    if scan_flops != sum(lengths.values()):
        fail("the chain report does not account for every scan flop of the netlist")

    # Cell models from the kit's Liberty
    liberty = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / KIT_LIBERTY
    if not liberty.is_file():
        fail(f"missing Liberty {liberty}")
    models = out / "cells.v"
    run("yosys", ["yosys", "-q", "-l", str(out / "cells.log"), "-p",
                  f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"], out / "cells.out")

    # Build
    objects = out / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.threads),
               "--top-module", "scan_shift_tb", "-Wno-lint", "-Wno-style",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--Mdir", str(objects),
               str(models), *[str(ROOT / path) for path in BENCH], str(netlist)]
    run("verilator", command, out / "build.log")
    binary = objects / "Vscan_shift_tb"
    if not binary.is_file():
        fail(f"verilator built no simulator, see {out / 'build.log'}")

    # Flush
    plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    try:
        result = subprocess.run([str(binary), *plusargs], cwd=ROOT, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail("the simulation did not finish in 600 s")
    (out / "sim.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    for line in lines:
        print(line)
    verdict = [line for line in lines if line.startswith("SCAN ")]
    chain_lines = [line for line in lines if line.startswith("chain ")]
    if result.returncode != 0 or len(verdict) != 1 or len(chain_lines) != CHAINS:
        fail(f"the simulation ended without a complete result, see {out / 'sim.log'}")
    if not verdict[0].startswith("SCAN PASS"):
        misses = [line for line in lines if line.startswith("chain ") and not line.endswith("as expected")]
        misses += [line for line in lines if line.startswith(("A_MEN high at", "expected 8 macros"))]
        fail(", ".join(misses) or verdict[0])
    print(f"PASS: {CHAINS} chains of {min(lengths.values())} to {max(lengths.values())} flops shift with "
          "exactly their length, and no SRAM was enabled in test mode or at its exit")


if __name__ == "__main__":
    main()
