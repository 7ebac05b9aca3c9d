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


def netlist_of(build, out, level):
    netlist = os.path.join(build, "final.v")
    if os.path.isfile(netlist):
        return netlist
    database = os.path.join(build, "final.odb")
    if not os.path.isfile(database):
        fail(f"no final.v or final.odb in {build}")

    # Only the database is kept for this level, so the netlist is written from it.
    netlist = os.path.join(out, f"{level}_final.v")
    script = os.path.join(out, f"write_{level}.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {os.path.abspath(database)}\nwrite_verilog {os.path.abspath(netlist)}\n")
    if run(["openroad", "-no_splash", "-no_init", "-exit", "-threads", "1", script],
           os.path.join(out, f"write_{level}.log")) != 0 or not os.path.isfile(netlist):
        fail(f"could not write a netlist from {database}")
    return netlist


def chains_of(report):
    if not os.path.isfile(report):
        fail(f"no chain report {report}")
    chains = {}
    through = {}
    for line in open(report):
        fields = line.split()
        if not fields or not fields[0].isdigit():
            continue
        if len(fields) < 5:
            fail(f"chain {fields[0]} in {report} has no flop count and parity")
        chain, flops, inversions, parity = int(fields[0]), int(fields[2]), int(fields[3]), fields[4]
        if parity != ("odd" if inversions % 2 else "even"):
            fail(f"chain {chain} reports {inversions} inversions with {parity} parity")
        chains[chain] = (flops, inversions % 2)

        # a partition's chain, as "through u_bank0 chain 1"
        if "through" in fields:
            tail = fields[fields.index("through") + 1:]
            if len(tail) != 3 or tail[1] != "chain" or not tail[2].isdigit():
                fail(f"chain {chain} in {report} names no partition chain")
            through[chain] = (tail[0], int(tail[2]))
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"chains in {report} are not numbered 0 to n-1")
    return chains, through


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


def scan_flops(netlist):
    return sum(1 for line in open(netlist) if re.match(r"\s*SDFH\w+\s", line))


def scan_width(netlist):
    match = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", open(netlist).read(), re.M)
    return int(match.group(1)) + 1 if match else 0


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
    parser.add_argument("--bank-build", help="the bank's build folder, by default qm_bank beside the top's")
    parser.add_argument("--bank-netlist", help="bank netlist to use in place of the bank build folder's")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    start = time.time()
    level = args.level or os.path.basename(os.path.normpath(args.build))
    os.makedirs(args.out, exist_ok=True)

    report = args.report or os.path.join(args.build, "reports", "scan_chains.txt")
    chains, through = chains_of(report)
    own = {chain: chains[chain] for chain in chains if chain not in through}
    problems = order_problems(os.path.join(args.build, "reports", "scan_order.txt"), own)
    netlist = args.netlist or netlist_of(args.build, args.out, level)
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    period = shift_period(level)
    netlists = [netlist]

    # every scan flop of the netlist sits on a chain
    flops = scan_flops(netlist)
    listed = sum(length for length, _ in own.values())
    if flops != listed:
        problems.append(f"netlist has {flops} scan flops and the chains hold {listed}")
    if scan_width(netlist) != len(chains):
        problems.append(f"netlist has {scan_width(netlist)} scan inputs for {len(chains)} chains")

    # Chains through a bank are shifted with the bank's own netlist, and are
    # expected to hold exactly the bank chain's flops and parity.
    if through:
        bank_build = args.bank_build or os.path.join(os.path.dirname(os.path.normpath(args.build)), "qm_bank")
        bank_chains, bank_through = chains_of(os.path.join(bank_build, "reports", "scan_chains.txt"))
        if bank_through:
            fail(f"chains of {bank_build} pass through a further partition")
        problems += order_problems(os.path.join(bank_build, "reports", "scan_order.txt"), bank_chains)
        bank_netlist = args.bank_netlist or netlist_of(bank_build, args.out, "qm_bank")
        if not os.path.isfile(bank_netlist):
            fail(f"no netlist {bank_netlist}")
        netlists.append(bank_netlist)
        flops = scan_flops(bank_netlist)
        listed = sum(length for length, _ in bank_chains.values())
        if flops != listed:
            problems.append(f"bank netlist has {flops} scan flops and its chains hold {listed}")
        for chain, (instance, bank_chain) in sorted(through.items()):
            if bank_chain not in bank_chains:
                fail(f"chain {chain} passes through {instance} chain {bank_chain}, which the bank has not")
            if chains[chain] != bank_chains[bank_chain]:
                problems.append(f"chain {chain} is reported with {chains[chain][0]} flops through {instance}, "
                                f"and the bank's chain {bank_chain} holds {bank_chains[bank_chain][0]}")
            chains[chain] = bank_chains[bank_chain]

    # cell models and compile
    models = os.path.join(args.out, "cells.v")
    if run([sys.executable, os.path.join(HERE, "liberty_models.py")] + netlists + [models],
           os.path.join(args.out, "models.log")) != 0:
        print(open(os.path.join(args.out, "models.log")).read(), end="")
        fail("cell models could not be built")
    image = os.path.join(args.out, "scan_shift.vvp")
    compile_log = os.path.join(args.out, "compile.log")
    sources = [os.path.join(HERE, "scan_shift_tb.sv"), models] + netlists + \
              ["tb/models/qm_sram_fault_pkg.sv", "tb/models/fakeram7_256x32.sv", "tb/models/fakeram7_128x64.sv"]
    defines = [f"-DDUT={level}"] + (["-DSCAN_TOP"] if through else [])
    if run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", f"-Pscan_shift_tb.CHAINS={len(chains)}"]
           + defines + sources, compile_log) != 0:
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
    partitions = sorted({instance for instance, _ in through.values()})
    print(f"scan shift of {level}: {len(chains)} chains"
          + (f", {len(through)} of them through {' '.join(partitions)}" if through else "")
          + f", {period:g} ns shift period, {time.time() - start:.0f} s")
    if status != 0 or not lines or not lines[-1].startswith("SCAN "):
        problems.append(f"simulation ended with status {status} and no verdict")
    for problem in problems:
        print(f"SCAN FAIL: {problem}")
    if problems or lines[-1] != "SCAN PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
