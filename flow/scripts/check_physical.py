"""Macros where the plan puts them and every supply pin on its rail, ahead of placement."""

import itertools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from openroad import Design, Tech

import plan

tech = Tech()
design = Design(tech)
design.readDb(plan.env("FLOW_IN"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
level = plan.env("LEVEL")
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


# macros: inside the core, apart, on the site and track grid, fixed as planned
macros = sorted((i for i in block.getInsts() if i.getMaster().isBlock()),
                key=lambda i: plan.natural_key(i.getName()))
if not macros:
    fail("no macros found")
core = block.getCoreArea()
site_step = int(round(plan.SITE_W * dbu))
track_step = int(round(plan.TRACK * dbu))
grid = tech.getDB().getTech().getManufacturingGrid() if tech.getDB().getTech().hasManufacturingGrid() else 1

if level == "qm_bank":
    planned = {m.getName(): plan.BANK_MACRO_ORIENT for m in macros}
else:
    banks = [m for m in macros if m.getMaster().getName() == plan.env("TOP_BANK_MASTER")]
    planned = {m.getName(): plan.TABLE_ORIENT for m in macros}
    planned.update(zip([m.getName() for m in banks], plan.TOP_BANK_ORIENTS))

for macro in macros:
    name = macro.getName()
    box = macro.getBBox()
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() \
            or box.yMax() > core.yMax():
        fail(f"macro {name} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) "
             f"to ({box.xMax() / dbu:.3f}, {box.yMax() / dbu:.3f}) leaves the core")
    if box.xMin() % site_step or box.yMin() % track_step or box.xMin() % grid or box.yMin() % grid:
        fail(f"macro {name} at ({box.xMin() / dbu:.4f}, {box.yMin() / dbu:.4f}) is off the "
             f"{plan.SITE_W} x {plan.TRACK} um grid")
    # OpenDB's FIRM is DEF's FIXED
    if macro.getPlacementStatus() != "FIRM":
        fail(f"macro {name} is {macro.getPlacementStatus()}, not FIXED")
    if macro.getOrient() != planned[name]:
        fail(f"macro {name} is {macro.getOrient()}, planned {planned[name]}")

for first, second in itertools.combinations(macros, 2):
    a = first.getBBox()
    b = second.getBBox()
    if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
        fail(f"macros {first.getName()} and {second.getName()} overlap")

print(f"macros checked {len(macros)}")

# supply pins: power on VDD, ground on VSS, cells and macros alike
rails = {"POWER": "VDD", "GROUND": "VSS"}
loose = []
for inst in block.getInsts():
    for term in inst.getITerms():
        kind = term.getSigType()
        if kind not in rails:
            continue
        net = term.getNet()
        if net is None or net.getName() != rails[kind]:
            loose.append(f"{inst.getName()}/{term.getMTerm().getName()} on "
                         f"{net.getName() if net else 'no net'}")
if loose:
    fail(f"{len(loose)} supply pins off their rail, first {loose[:5]}")
for name in rails.values():
    net = block.findNet(name)
    if net is None or not net.isSpecial() or not net.getBTerms():
        fail(f"supply net {name} is missing, not special or has no pin")
print(f"supply pins checked on {len(block.getInsts())} instances")

if failures:
    print(f"{len(failures)} physical checks failed")
    sys.exit(1)
print("physical checks passed")
