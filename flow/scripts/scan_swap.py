"""Swap every DFFHQN flop for its SDFH scan twin, ahead of placement.

DFFHQN and SDFH both hold the inverse of D and drive it on QN, so the swap
keeps the logic. SE goes to scan_en and SI to the flop's own QN until the
chains are stitched, which keeps each flop holding its value while shifting.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
from openroad import Design, Tech

import plan

tech = Tech()
design = Design(tech)
design.readDb(plan.env("FLOW_IN"))
block = design.getBlock()
db = tech.getDB()

scan_port = block.findBTerm("scan_en")
if scan_port is None:
    raise SystemExit("no scan_en port on the level")
scan_net = scan_port.getNet()
if scan_net is None:
    scan_net = odb.dbNet_create(block, "scan_en")
    scan_port.connect(scan_net)

flop = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$")
swapped = 0
kept = []
for inst in list(block.getInsts()):
    match = flop.match(inst.getMaster().getName())
    if not match:
        if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith("ICG"):
            kept.append(inst.getMaster().getName())
        continue
    master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    if master is None:
        raise SystemExit(f"no scan twin for {inst.getMaster().getName()}")

    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms()}
    name = inst.getName()
    status = inst.getPlacementStatus()
    location = inst.getLocation()
    odb.dbInst_destroy(inst)
    scan = odb.dbInst_create(block, master, name)
    for pin in ("CLK", "D", "QN"):
        if nets.get(pin) is not None:
            scan.findITerm(pin).connect(nets[pin])
    scan.findITerm("SE").connect(scan_net)
    own_output = nets.get("QN")
    if own_output is None:
        own_output = odb.dbNet_create(block, f"{name}_qn")
        scan.findITerm("QN").connect(own_output)
    scan.findITerm("SI").connect(own_output)
    if status != "NONE":
        scan.setLocation(*location)
    swapped += 1

print(f"scan flops swapped {swapped}")
if kept:
    raise SystemExit(f"flops without a scan twin remain: {sorted(set(kept))}")
design.writeDb(plan.env("FLOW_OUT"))
