"""Scan chains of one level, stitched in placement order after global placement."""

import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
from openroad import Design, Tech

import plan

tech = Tech()
design = Design(tech)
design.readDb(plan.env("FLOW_IN"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
out = plan.env("OUT")

# chains as clock:bit, and flops that no chain may end on
chains = [(clock, int(bit)) for clock, bit in
          (item.split(":") for item in plan.env("SCAN_CHAINS").split())]
avoid_ends = plan.env("SCAN_AVOID_ENDS", "").split()
strip = plan.env_float("SCAN_STRIP", "5.4")


def is_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def driver(net):
    if net is None:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def clock_source(inst):
    """Input port that clocks a flop, traced back through buffers, inverters and gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        cell = source.getInst()
        name = cell.getMaster().getName()
        if name.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif name.startswith(("BUF", "HB", "INV", "CKINV")):
            net = [t for t in cell.getITerms() if t.isInputSignal()][0].getNet()
        else:
            return None
    return None


def avoided(inst):
    return any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in avoid_ends)


def centre(item):
    box = item.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def port(name, bit):
    bterm = block.findBTerm(f"{name}[{bit}]")
    if bterm is None:
        raise SystemExit(f"no port {name}[{bit}]")
    return bterm


# flops by clock domain
domains = {}
unknown = []
for inst in block.getInsts():
    if not is_flop(inst):
        continue
    source = clock_source(inst)
    if source is None:
        unknown.append(inst.getName())
    else:
        domains.setdefault(source, []).append(inst)
if unknown:
    raise SystemExit(f"{len(unknown)} flops with no clock port found, first {unknown[:3]}")
stray = set(domains) - {clock for clock, _ in chains}
if stray:
    raise SystemExit(f"flops clocked from {sorted(stray)}, which no chain serves")
for clock, members in sorted(domains.items()):
    print(f"domain {clock}: {len(members)} flops")


def serpentine(flops):
    """Horizontal strips, alternately left to right and right to left."""
    def key(inst):
        x, y = centre(inst)
        row = int(y // strip)
        return (row, x if row % 2 == 0 else -x)
    return sorted(flops, key=key)


def keep_ends_clear(order):
    """Move synchronizer first stages off both ends of a chain."""
    if len(order) < 3:
        return order
    for end in (-1, 0):
        if avoided(order[end]):
            index = next((i for i in (range(len(order) - 2, 0, -1) if end == -1 else range(1, len(order) - 1))
                          if not avoided(order[i])), None)
            if index is None:
                raise SystemExit("a chain holds only synchronizer first stages")
            order[end], order[index] = order[index], order[end]
    return order


# order each domain and cut it into balanced chains
planned = []
for clock in sorted({clock for clock, _ in chains}):
    bits = [bit for name, bit in chains if name == clock]
    order = serpentine(domains.get(clock, []))
    size, extra = divmod(len(order), len(bits))
    start = 0
    segments = []
    for index in range(len(bits)):
        length = size + (1 if index < extra else 0)
        segments.append(order[start:start + length])
        start += length
    # each segment to the bit whose pins are nearest, in order along the die
    for bit, segment in zip(bits, segments):
        if not segment:
            raise SystemExit(f"chain {bit} of {clock} has no flops")
        head = centre(port("scan_in", bit))
        tail = centre(port("scan_out", bit))
        if distance(head, centre(segment[-1])) + distance(tail, centre(segment[0])) < \
                distance(head, centre(segment[0])) + distance(tail, centre(segment[-1])):
            segment.reverse()
        planned.append((bit, clock, keep_ends_clear(segment)))


def qn_net(inst):
    term = inst.findITerm("QN")
    net = term.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_qn")
        term.connect(net)
    return net


def input_net(bterm):
    """Net of a scan input, past the port buffer if placement added one."""
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, bterm.getName())
        bterm.connect(net)
    loads = [t for t in net.getITerms() if t.isInputSignal()]
    if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
        outputs = [t for t in loads[0].getInst().getITerms() if t.isOutputSignal()]
        if outputs and outputs[0].getNet() is not None:
            return outputs[0].getNet()
    return net


ports_cut = 0
ties_cut = 0
output_buffer = tech.getDB().findMaster(plan.env("SCAN_OUT_BUFFER", "BUFx2_ASAP7_75t_L"))
if output_buffer is None:
    raise SystemExit("no scan output buffer master")


def unused_name(find, base):
    name = base
    index = 0
    while find(name) is not None:
        index += 1
        name = f"{base}_{index}"
    return name


def clear_port_name(net):
    """Rename a net that carries the name of a port it is not on."""
    if net is None:
        return
    other = block.findBTerm(net.getName())
    if other is not None and (other.getNet() is None or other.getNet().getId() != net.getId()):
        net.rename(unused_name(block.findNet, net.getName().replace("[", "_").replace("]", "") + "_tie"))


def only_port(net, bterm):
    loads = [t for t in net.getITerms() if t.isInputSignal()]
    return not loads and [b.getName() for b in net.getBTerms()] == [bterm.getName()]


def place_near(inst, bterm):
    """Put a new cell inside the core next to a port, for legalisation to finish."""
    core = block.getCoreArea()
    master = inst.getMaster()
    x, y = (int(v * dbu) for v in centre(bterm))
    x = min(max(x, core.xMin()), core.xMax() - master.getWidth())
    y = min(max(y, core.yMin()), core.yMax() - master.getHeight())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


def drive_output(bterm, net, bit):
    """Drive a scan output from net through a buffer, in place of the RTL's tie."""
    global ports_cut, ties_cut
    target = bterm.getNet()
    if target is None:
        raise SystemExit(f"{bterm.getName()} is not connected")
    source = driver(target)

    # A port buffer is reused only when the port is its single load.
    if source is not None and not isinstance(source, odb.dbBTerm) \
            and source.getInst().getMaster().getName().startswith("BUF") and only_port(target, bterm):
        buffer_in = [t for t in source.getInst().getITerms() if t.isInputSignal()][0]
        tie_net = buffer_in.getNet()
        buffer_in.disconnect()
        buffer_in.connect(net)
        clear_port_name(tie_net)
    else:
        # The tie net can also feed register inputs and other ports, and the
        # netlist writer merges any net named like a port into that port. The
        # port gets a net and a buffer of its own, and the tie net keeps its
        # loads under a name of its own.
        tie_net = target
        bterm.disconnect()
        clear_port_name(tie_net)
        clear_port_name(block.findNet(bterm.getName()))
        port_net = odb.dbNet_create(block, bterm.getName())
        bterm.connect(port_net)
        buffer = odb.dbInst_create(block, output_buffer, unused_name(block.findInst, f"scan_out_buffer_{bit}"))
        [t for t in buffer.getITerms() if t.isInputSignal()][0].connect(net)
        [t for t in buffer.getITerms() if t.isOutputSignal()][0].connect(port_net)
        place_near(buffer, bterm)

    tie = driver(tie_net)
    if tie is None or isinstance(tie, odb.dbBTerm) or not tie.getInst().getMaster().getName().startswith("TIELO"):
        raise SystemExit(f"{bterm.getName()} was driven by {tie.getInst().getName() if tie else 'nothing'}, not a tie")
    ports_cut += 1
    if not [t for t in tie_net.getITerms() if t.isInputSignal()] and not tie_net.getBTerms():
        odb.dbInst_destroy(tie.getInst())
        odb.dbNet_destroy(tie_net)
        ties_cut += 1


# stitch: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
for bit, clock, order in planned:
    previous = input_net(port("scan_in", bit))
    for inst in order:
        si = inst.findITerm("SI")
        old = si.getNet()
        si.disconnect()
        if old is not None and not old.getITerms() and not old.getBTerms():
            odb.dbNet_destroy(old)
        si.connect(previous)
        previous = qn_net(inst)
    drive_output(port("scan_out", bit), previous, bit)

# partitions keep their own chains, wired through on the bits the RTL gives them
through = plan.env("SCAN_THROUGH", "").split()
for name in through:
    inst = block.findInst(name)
    if inst is None:
        raise SystemExit(f"no partition {name}")
    for term in inst.getITerms():
        base = term.getMTerm().getName().partition("[")[0]
        if base in ("scan_in", "scan_out") and term.getNet() is None:
            raise SystemExit(f"{name}/{term.getMTerm().getName()} is not wired through")

# report: an SDFH inverts, so a chain of n flops inverts n times
lines = ["chain  clock      flops  inversions  parity  first_flop  last_flop"]
with open(os.path.join(out, "reports", "scan_order.txt"), "w") as order_file:
    for bit, clock, order in sorted(planned):
        parity = "odd" if len(order) % 2 else "even"
        lines.append(f"{bit:<6} {clock:<10} {len(order):<6} {len(order):<11} {parity:<7} "
                     f"{order[0].getName()}  {order[-1].getName()}")
        for position, inst in enumerate(order):
            order_file.write(f"{bit} {position} {inst.getName()}\n")
# a partition's chains count with its own flops, from its own report
through_report = plan.env("SCAN_THROUGH_REPORT", "")
bank_chains = {}
if through and through_report:
    for line in open(through_report):
        fields = line.split()
        if fields and fields[0].isdigit():
            bank_chains[int(fields[0])] = fields
for index, name in enumerate(through):
    for chain in (0, 1):
        fields = bank_chains.get(chain)
        if fields is None:
            raise SystemExit(f"no chain {chain} in {through_report or 'an unnamed partition report'}")
        lines.append(f"{2 * index + chain:<6} {fields[1]:<10} {fields[2]:<6} {fields[3]:<11} {fields[4]:<7} "
                     f"through {name} chain {chain}")
lines.append(f"ports taken off ties {ports_cut}")
lines.append(f"ties removed {ties_cut}")
with open(os.path.join(out, "reports", "scan_chains.txt"), "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))

design.writeDb(plan.env("FLOW_OUT"))
