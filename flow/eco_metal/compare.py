# ==============================================================================
# compare.py    Held wiring and cells of an ECO against its start
# ==============================================================================

import glob
import os
import sys
import time

import odb

build_dir = os.environ["FLOW_BUILD"]
start_odb = os.environ["ECO_START"]
result_odb = os.environ["ECO_RESULT"]
report = os.environ.get("ECO_COMPARE_REPORT", f"{build_dir}/reports/compare.rpt")

# The nets that the ECO may change: every step's list in the build folder,
# unless a list is given
lists = os.environ.get("ECO_NET_LISTS")
lists = lists.split() if lists else sorted(glob.glob(f"{build_dir}/*_nets.txt"))
changed = set()
for path in lists:
    with open(path) as stream:
        changed.update(line.split()[0] for line in stream if line.strip())

started = time.time()


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


start = read(start_odb)
result = read(result_odb)

# ------------------------------------------------------------------------------
# Cells: masters, places and fill
# ------------------------------------------------------------------------------


def cells(block):
    table = {}
    for inst in block.getInsts():
        x, y = inst.getLocation()
        table[inst.getName()] = (inst.getMaster().getName(), x, y, inst.getOrient(),
                                 inst.getPlacementStatus())
    return table


faults = []
start_cells = cells(start)
result_cells = cells(result)
for name in sorted(start_cells.keys() | result_cells.keys()):
    before = start_cells.get(name)
    after = result_cells.get(name)
    if before != after:
        faults.append(f"cell {name}: {before} became {after}")

# ------------------------------------------------------------------------------
# Wiring of every net, raw data word by word
# ------------------------------------------------------------------------------


def wire_data(net):
    wire = net.getWire()
    if wire is None:
        return None
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def special_data(net):
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            via = box.getTechVia() or box.getBlockVia()
            boxes.append((box.getTechLayer().getName() if via is None else via.getName(),
                          box.xMin(), box.yMin(), box.xMax(), box.yMax(), box.getWireShapeType()))
    return boxes


def pins(net):
    return sorted(f"{term.getInst().getName()}/{term.getMTerm().getName()}" for term in net.getITerms())


held = 0
rerouted = 0
result_nets = {net.getName(): net for net in result.getNets()}
for net in start.getNets():
    name = net.getName()
    other = result_nets.pop(name, None)
    if other is None:
        if name not in changed:
            faults.append(f"net {name} is gone")
        continue
    if name in changed:
        rerouted += 1
        continue
    held += 1
    if wire_data(net) != wire_data(other):
        faults.append(f"net {name}: wiring differs")
    if special_data(net) != special_data(other):
        faults.append(f"net {name}: special wiring differs")
    if pins(net) != pins(other):
        faults.append(f"net {name}: pins differ")
for name in result_nets:
    if name not in changed:
        faults.append(f"net {name} is new but in no list of changed nets")
    else:
        rerouted += 1

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

os.makedirs(os.path.dirname(report), exist_ok=True)
with open(report, "w") as stream:
    stream.write(f"start   {start_odb}\nresult  {result_odb}\n")
    stream.write(f"cells   {len(start_cells)} in the start, {len(result_cells)} in the result\n")
    stream.write(f"nets    {held} held, {rerouted} changed ({len(lists)} lists)\n")
    stream.write(f"faults  {len(faults)}\n")
    for fault in faults:
        stream.write(f"  {fault}\n")
print(f"eco compare: {len(start_cells)} cells, {held} nets held, {rerouted} changed, "
      f"{len(faults)} faults ({time.time() - started:.0f} s), see {report}")
for fault in faults[:20]:
    print(f"eco compare: {fault}")
sys.exit(1 if faults else 0)
