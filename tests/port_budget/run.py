"""Bank port budgets checked against the top's own paths to and from every bank pin."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

BUDGETS = "signoff/qm_bank.budgets.toml"
BANK_CONSTRAINTS = "constraints/common/qm_bank.tcl"
TOP_SETTINGS = "flow/revati_qm.cfg"
TOP_SDC = "constraints/revati_qm/func.sdc"
BUILT_TREE_STAGES = ("cts", "grt", "route", "final")

CHECKS = {
    "input_max": ("input", "latest arrival", "max"),
    "input_min": ("input", "earliest arrival", "min"),
    "output_max": ("output", "outside path", "max"),
    "output_min": ("output", "outside hold", "min"),
}


def fail(message):
    print(f"PORT BUDGET FAIL: {message}")
    sys.exit(1)


def read_file(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} {path}")
    return open(path).read()


def setting(text, name):
    match = re.search(rf"^{name}\s*=\s*(.+)$", text, re.M)
    if match is None:
        fail(f"no {name} in {TOP_SETTINGS}")
    return match.group(1).strip()


def budget_entries(mode):
    try:
        entries = tomllib.loads(read_file(os.path.join(ROOT, BUDGETS), "budget file"))["timing"]["port"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{BUDGETS} cannot be read: {error}")
    return [entry for entry in entries if mode in entry.get("modes", [mode])]


def budget_of(entries, port, direction):
    # The first entry that names the port and gives the delay binds, as in the sign-off rules.
    key = f"{direction}_ns"
    for entry in entries:
        if key in entry and any(fnmatch.fnmatchcase(port, pattern) for pattern in entry["name"]):
            low, high = entry[key]
            return low * 1000, high * 1000
    return None


def uncertainties():
    text = read_file(os.path.join(ROOT, BANK_CONSTRAINTS), "bank constraints")
    values = {}
    for side in ("setup", "hold"):
        match = re.search(rf"set_clock_uncertainty\s+-{side}\s+([\d.]+)\s+\[get_clocks core_clk\]", text)
        if match is None:
            fail(f"no core_clk {side} uncertainty in {BANK_CONSTRAINTS}")
        values[side] = float(match.group(1))
    return values


def bank_latency(bank):
    # The final report measures the routed bank, the one from clock tree synthesis an estimate.
    report = os.path.join(bank, "reports", "final_port_registers.txt")
    if not os.path.isfile(report):
        report = os.path.join(bank, "reports", "cts_port_registers.txt")
    latency = {}
    for line in read_file(report, "port register report").splitlines():
        match = re.match(r"core_clk\s+(slow|fast)\s+mean\s+([\d.]+) ps", line)
        if match:
            latency[match.group(1)] = float(match.group(2))
    if sorted(latency) != ["fast", "slow"]:
        fail(f"no slow and fast core_clk mean in {report}")
    return latency, os.path.basename(report)


def liberty_tree(path):
    text = read_file(path, "bank timing view")
    delays = {}
    for kind in ("min", "max"):
        match = re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{{\s*"
                          r"values\(\"([\d.]+)\"\)", text)
        if match is None:
            fail(f"no {kind}_clock_tree_path on core_clk in {path}")
        delays[kind] = float(match.group(1))
    return delays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", nargs="?", default="build", help="build folder holding qm_bank/ and revati_qm/")
    parser.add_argument("--out", help="folder for the run's own files, by default BUILD/own/port_budget")
    parser.add_argument("--stage", default="final", help="top database to time (final, cts, place, ...)")
    parser.add_argument("--tighten", type=float, default=0.0,
                        help="take this many ps off every maximum budget, to see the check fail")
    parser.add_argument("--clocks", choices=("ideal", "propagated"),
                        help="clock model, by default propagated from the clock tree stage on")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    start = time.time()
    out = args.out or os.path.join(args.build, "own", "port_budget")
    os.makedirs(out, exist_ok=True)
    top = os.path.join(args.build, "revati_qm")
    bank = os.path.join(args.build, "qm_bank")

    database = os.path.join(top, f"{args.stage}.odb")
    if not os.path.isfile(database):
        fail(f"no top database {database}")
    spef = os.path.join(top, "final.spef") if args.stage == "final" else ""
    if spef and not os.path.isfile(spef):
        fail(f"no {spef} beside the final database")
    bank_lib = os.path.join(bank, "views", "qm_bank_slow.lib")
    for corner in ("slow", "fast"):
        read_file(bank_lib.replace("_slow.lib", f"_{corner}.lib"), "bank timing view")
    propagated = args.clocks == "propagated" if args.clocks else args.stage in BUILT_TREE_STAGES
    latency, latency_report = bank_latency(bank)
    tree = liberty_tree(bank_lib)
    margins = uncertainties()
    settings = read_file(os.path.join(ROOT, TOP_SETTINGS), "top settings")
    entries = budget_entries("func")

    # timing session
    results = os.path.join(out, "bank_pins.txt")
    if os.path.exists(results):
        os.remove(results)
    env = dict(os.environ,
               PLATFORM_DIR=os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""),
                                                                        "platforms", "asap7")),
               BUDGET_THREADS=str(args.threads),
               BUDGET_DB=os.path.abspath(database),
               BUDGET_SPEF=os.path.abspath(spef) if spef else "",
               BUDGET_VT=setting(settings, "PLACE_VT"),
               BUDGET_MACROS=setting(settings, "SYNTH_MACROS"),
               BUDGET_BANK_LIB=os.path.abspath(bank_lib),
               BUDGET_SDC=TOP_SDC,
               BUDGET_PROPAGATED="1" if propagated else "0",
               BUDGET_SETUP_UNCERTAINTY=str(margins["setup"]),
               BUDGET_HOLD_UNCERTAINTY=str(margins["hold"]),
               BUDGET_BANK_LATENCY=f"slow {latency['slow']} fast {latency['fast']}",
               BUDGET_OUT=os.path.abspath(results))
    log = os.path.join(out, "port_budget.log")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", "-threads", str(args.threads),
                                 os.path.join(HERE, "port_budget.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, env=env).returncode
    lines = open(results).read().splitlines() if os.path.isfile(results) else []
    if status != 0 or not lines or lines[-1] != "done":
        print("\n".join([line for line in open(log).read().splitlines() if "STA-1111" not in line
                         and "STA-1212" not in line][-15:]))
        fail(f"timing session ended with status {status} and no complete result ({log})")
    errors = [line[6:] for line in lines if line.startswith("error ")]
    if errors:
        fail("; ".join(errors))

    # results
    info = dict(line.split(None, 1) for line in lines if line.split()[0] in ("clock_model", "parasitics", "period"))
    references = [line.split()[1:] for line in lines if line.startswith("reference ")]
    far_ends = {(fields[1], fields[2]): fields[3] for fields in (line.split() for line in lines)
                if fields[0] == "path"}
    worst = {}
    unbudgeted = set()
    idle = set()
    missing = {}
    measured = 0
    for line in lines:
        fields = line.split()
        if fields[0] != "pin":
            continue
        check, pin = fields[1], fields[2]
        port = pin.split("/")[-1]
        group = re.sub(r"\[\d+\]$", "", port)
        direction, _, side = CHECKS[check]
        budget = budget_of(entries, port, direction)
        if budget is None:
            (unbudgeted if fields[3] != "none" else idle).add(group)
            continue
        if fields[3] == "none":
            missing.setdefault((check, group), 0)
            missing[(check, group)] += 1
            continue
        measured += 1
        value = float(fields[3])
        if side == "max":
            limit = budget[1] - args.tighten
            margin = limit - value
        elif direction == "input":
            limit = budget[0]
            margin = value - limit
        else:
            # an output minimum delay D lets the outside need the data held until D before the edge
            limit = 0.0 - budget[0]
            margin = limit - value
        key = (check, group)
        if key not in worst or margin < worst[key][2]:
            worst[key] = (pin, value, margin, limit)

    if propagated:
        model = "clock tree delays, bank registers at the pin's arrival plus the bank's insertion delay"
        if args.stage not in BUILT_TREE_STAGES:
            model += f", although stage {args.stage} has no clock tree"
    else:
        model = "no clock tree, bank registers at the ideal edge"
    print(f"clock model: {info.get('clock_model')} ({model})")
    print(f"parasitics: {'SPEF of the routed top' if info.get('parasitics') == 'spef' else 'estimated from placement'}")
    print(f"bank insertion delay ({latency_report} mean): slow {latency['slow']:.1f} ps, fast {latency['fast']:.1f} ps; "
          f"timing view clock tree path at slow {tree['min']:.1f} to {tree['max']:.1f} ps")
    for name, corner, pin_arrival, reference in references if propagated else []:
        print(f"  {name} {corner}: clock pin {float(pin_arrival):.1f} ps, bank registers {float(reference):.1f} ps")
    problems = []
    print(f"{'check':<10} {'group':<18} {'limit':>7} {'worst':>8} {'margin':>8}  pin, far end")
    for (check, group), (pin, value, margin, limit) in sorted(worst.items(), key=lambda item: (item[0][0], item[0][1])):
        direction, what, side = CHECKS[check]
        relation = "<=" if (side == "max" or direction == "output") else ">="
        print(f"{check:<10} {group:<18} {relation}{limit:>5.0f} {value:>8.1f} {margin:>8.1f}  {pin}, "
              f"{far_ends.get((check, pin), '-')}")
        if margin < 0:
            problems.append(f"{pin} {what} {value:.1f} ps against {relation} {limit:.0f} ps")
    if idle:
        print(f"pins with neither a budget nor a core_clk path (constant or supply): {', '.join(sorted(idle))}")
    if unbudgeted:
        problems.append(f"pins with core_clk paths but no budget in {BUDGETS}: {', '.join(sorted(unbudgeted))}")
    if missing:
        print("pins with no core_clk path: " + ", ".join(f"{group} {check} {count}"
                                                         for (check, group), count in sorted(missing.items())))
    other = [line for line in lines if line.startswith("other_clocks")]
    if other:
        print(f"paths of other clocks left out: {other[0].split(None, 1)[1]}")
    if not worst or not any(check.startswith("input") for check, _ in worst) \
            or not any(check.startswith("output") for check, _ in worst):
        problems.append("no bank pin paths were measured")
    groups_without_path = {group for (check, group) in missing} - {group for (check, group) in worst}
    if groups_without_path:
        problems.append(f"no path at all to or from {', '.join(sorted(groups_without_path))}")

    print(f"port budgets of {len(references) // 2} banks: {measured} pin checks, stage {args.stage}, "
          f"{time.time() - start:.0f} s")
    for problem in problems:
        print(f"PORT BUDGET FAIL: {problem}")
    if problems:
        sys.exit(1)
    print("PORT BUDGET PASS")


if __name__ == "__main__":
    main()
