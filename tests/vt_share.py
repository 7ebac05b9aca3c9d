# Vt mix and standard-cell utilisation of a database (openroad -python tests/vt_share.py DATABASE)
import argparse
import collections
import os
import re
import sys

import odb

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LEFT_OUT_TYPES = {"CORE_SPACER", "CORE_WELLTAP"}
LEFT_OUT_NAMES = re.compile(r"^(DECAP|FILLER|TAPCELL)")
WARN_PERCENT = 30.0


def leave(status):
    # openroad's interpreter reports every SystemExit as an error with status 1, so we flush and
    # leave through os._exit to keep the status we mean.
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)


def fail(message):
    print(f"VT FAIL: {message}")
    leave(1)


parser = argparse.ArgumentParser(prog="vt_share.py")
parser.add_argument("database")
parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
try:
    args = parser.parse_args()
except SystemExit as request:
    leave(request.code if isinstance(request.code, int) else 2)

if not 0.0 <= args.limit <= 100.0:
    fail(f"limit {args.limit}% is not a percentage")

# read_db aborts the whole process on a missing file, so we look first.
if not os.path.isfile(args.database) or not os.access(args.database, os.R_OK):
    fail(f"cannot read {args.database}")

database = odb.dbDatabase.create()
if odb.read_db(database, args.database) is None:
    fail(f"{args.database} is not a database")
chip = database.getChip()
block = chip.getBlock() if chip else None
if block is None:
    fail(f"{args.database} holds no block")

# count by flavour
dbu = block.getDbUnitsPerMicron()
counts = collections.Counter()
unknown = collections.Counter()
cell_area = 0
macro_area = 0
macros = 0
left_out = 0
for instance in block.getInsts():
    master = instance.getMaster()
    name = master.getName()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macros += 1
        macro_area += area
        continue
    if master.getType() in LEFT_OUT_TYPES or LEFT_OUT_NAMES.match(name):
        left_out += 1
        continue
    match = re.search(r"_(R|L|SL)$", name)
    if match is None:
        unknown[name] += 1
        continue
    counts[FLAVOURS[match.group(1)]] += 1
    cell_area += area

total = sum(counts.values())
if total == 0:
    fail(f"no standard cells in {args.database}")

# Vt table
print(f"{block.getName()}: {total} standard cells, {left_out} fill, tap and decap cells and {macros} macros left out")
print(f"{'flavour':8} {'cells':>8} {'share':>7}")
for flavour in FLAVOURS.values():
    print(f"{flavour:8} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.2f}%")

# Utilisation is taken over the core outside the macros, so it compares with the row area that
# placement could fill. Taps, fill and decap are not counted as cells.
core = block.getCoreArea()
core_area = core.dx() * core.dy()
free_area = core_area - macro_area
if core_area == 0:
    print("note: no core area before the floorplan, so no utilisation")
elif free_area <= 0:
    fail(f"core area {core_area / dbu**2:.1f} um2 leaves no room outside the macros")
else:
    utilisation = 100.0 * cell_area / free_area
    print(f"standard-cell utilisation {utilisation:.1f}% ({cell_area / dbu**2:.1f} um2 of cells over {free_area / dbu**2:.1f} um2 of core outside macros)")

# verdict
slvt = 100.0 * counts["SLVT"] / total
print(f"SLVT share {slvt:.2f}% against a limit of {args.limit:g}%")
if unknown:
    names = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items()))
    fail(f"masters of unknown flavour: {names}")
if slvt > args.limit:
    fail(f"SLVT share {slvt:.2f}% is above {args.limit:g}%")
if slvt > WARN_PERCENT:
    print(f"note: SLVT share is above {WARN_PERCENT:g}%, to be treated as a timing problem")
print(f"VT PASS: SLVT share {slvt:.2f}% within {args.limit:g}%")
leave(0)
