"""Scan shift simulation of one level's final netlist against its scan chain report."""

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT).returncode


def netlist_of(build, out):
    netlist = os.path.join(build, "final.v")
    if os.path.isfile(netlist):
        return netlist
    database = os.path.join(build, "final.odb")
    if not os.path.isfile(database):
        fail(f"no final.v or final.odb in {build}")

    # Only the database is kept for this level, so the netlist is written from it.
    netlist = os.path.join(out, "final.v")
    script = os.path.join(out, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {os.path.abspath(database)}\nwrite_verilog {os.path.abspath(netlist)}\n")
    if run(["openroad", "-no_splash", "-no_init", "-exit", "-threads", "1", script],
           os.path.join(out, "write_netlist.log")) != 0 or not os.path.isfile(netlist):
        fail(f"could not write a netlist from {database}")
    return netlist


def chains_of(report):
    if not os.path.isfile(report):
        fail(f"no chain report {report}")
    chains = {}
    for line in open(report):
        fields = line.split()
        if not fields or not fields[0].isdigit():
            continue
        if len(fields) < 5 or "through" in fields:
            fail(f"chain {fields[0]} in {report} cannot be simulated from this netlist alone")
        chain, flops, inversions, parity = int(fields[0]), int(fields[2]), int(fields[3]), fields[4]
        if parity != ("odd" if inversions % 2 else "even"):
            fail(f"chain {chain} reports {inversions} inversions with {parity} parity")
        chains[chain] = (flops, inversions % 2)
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"chains in {report} are not numbered 0 to n-1")
    return chains


def order_problems(order, chains):
    if not os.path.isfile(order):
        fail(f"no chain order {order}")
    counts = {}
    for line in open(order):
        fields = line.split()
        if fields:
            counts[int(fields[0])] = counts.get(int(fields[0]), 0) + 1
    return [f"chain {chain} has {counts.get(chain, 0)} flops in the order file and {flops} in the report"
            for chain, (flops, _) in sorted(chains.items()) if counts.get(chain, 0) != flops]


def shift_period(level):
    sdc = os.path.join(ROOT, "constraints", level, "shift.sdc")
    if not os.path.isfile(sdc):
        fail(f"no shift constraints for {level}")
    match = re.search(r"create_clock\s+-name\s+core_clk\s+-period\s+([\d.]+)", open(sdc).read())
    if match is None:
        fail(f"no core_clk period in {sdc}")
    # SDC times are in ps, the kit's Liberty time unit
    return float(match.group(1)) / 1000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="level build folder, such as build/qm_bank")
    parser.add_argument("out", help="folder for the simulation's own files")
    parser.add_argument("--level", help="module name, by default the build folder's name")
    parser.add_argument("--netlist", help="netlist to use in place of the build folder's")
    parser.add_argument("--report", help="chain report to use in place of the build folder's")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    start = time.time()
    level = args.level or os.path.basename(os.path.normpath(args.build))
    os.makedirs(args.out, exist_ok=True)

    report = args.report or os.path.join(args.build, "reports", "scan_chains.txt")
    chains = chains_of(report)
    problems = order_problems(os.path.join(args.build, "reports", "scan_order.txt"), chains)
    netlist = args.netlist or netlist_of(args.build, args.out)
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    period = shift_period(level)

    # every scan flop of the netlist sits on a chain
    flops = sum(1 for line in open(netlist) if re.match(r"\s*SDFH\w+\s", line))
    listed = sum(length for length, _ in chains.values())
    if flops != listed:
        problems.append(f"netlist has {flops} scan flops and the chains hold {listed}")

    # cell models and compile
    models = os.path.join(args.out, "cells.v")
    if run([sys.executable, os.path.join(HERE, "liberty_models.py"), netlist, models],
           os.path.join(args.out, "models.log")) != 0:
        print(open(os.path.join(args.out, "models.log")).read(), end="")
        fail("cell models could not be built")
    image = os.path.join(args.out, "scan_shift.vvp")
    compile_log = os.path.join(args.out, "compile.log")
    sources = [os.path.join(HERE, "scan_shift_tb.sv"), models, netlist,
               "tb/models/qm_sram_fault_pkg.sv", "tb/models/fakeram7_256x32.sv", "tb/models/fakeram7_128x64.sv"]
    if run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", f"-DDUT={level}",
            f"-Pscan_shift_tb.CHAINS={len(chains)}"] + sources, compile_log) != 0:
        print(open(compile_log).read()[-4000:], end="")
        fail("compile failed")

    # shift
    plusargs = [f"+period={period}", f"+seed={args.seed}"]
    for chain, (length, invert) in sorted(chains.items()):
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={invert}"]
    log = os.path.join(args.out, "scan_shift.log")
    try:
        with open(log, "w") as out:
            status = subprocess.run(["vvp", "-n", image] + plusargs, stdout=out, stderr=subprocess.STDOUT,
                                    cwd=ROOT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    lines = [line.rstrip() for line in open(log) if line.startswith(("SCAN", "  chain"))]
    print("\n".join(lines))
    print(f"scan shift of {level}: {len(chains)} chains, {period:g} ns shift period, {time.time() - start:.0f} s")
    if status != 0 or not lines or not lines[-1].startswith("SCAN "):
        problems.append(f"simulation ended with status {status} and no verdict")
    for problem in problems:
        print(f"SCAN FAIL: {problem}")
    if problems or lines[-1] != "SCAN PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
