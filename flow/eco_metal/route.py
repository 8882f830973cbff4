# ==============================================================================
# route.py    Changed nets routed around the held wiring of all others
# ==============================================================================

import os
import sys
import time

import odb
from openroad import Design, Tech

build_dir = os.environ["FLOW_BUILD"]
step = os.environ["ECO_STEP"]
threads = int(os.environ.get("ECO_THREADS", "4"))

# A held net whose wiring leaves a changed pin no legal access is released
# and routed again with the changed nets in the next pass, once the router
# names it. A blocked pin keeps its violation however long the router
# works, so the first passes stop early.
route_pass = int(os.environ.get("ECO_ROUTE_PASS", "1"))
last_pass = 3
end_iteration = {1: 5, 2: 20}.get(route_pass, 64)
RELEASE = 3

edit_odb = f"{build_dir}/{step}_edit.odb"
edit_def = f"{build_dir}/{step}_edit.def"
net_list = f"{build_dir}/{step}_nets.txt"
routed_odb = f"{build_dir}/{step}.odb"
report_dir = f"{build_dir}/reports"

started = time.time()


def say(text):
    print(f"eco route: {text} ({time.time() - started:.0f} s)", flush=True)


# Opcodes of the raw wire data, for the patches that the decoder cannot give
RAW_RECT = 14
RAW_OPERAND = 11


def raw_rect(wire, index):
    if wire.getOpcode(index) & 0x1F != RAW_RECT:
        raise RuntimeError(f"no patch at index {index} of {wire.getNet().getName()}")
    values = [wire.getData(index)]
    for offset in (1, 2, 3):
        if wire.getOpcode(index + offset) & 0x1F != RAW_OPERAND:
            raise RuntimeError(f"patch at index {index} of {wire.getNet().getName()} is cut short")
        values.append(wire.getData(index + offset))
    return values


# ------------------------------------------------------------------------------
# Scratch design from the edited DEF
# ------------------------------------------------------------------------------

# A database read from the .odb stops the router once its nets are made
# special, so the scratch design is read from the DEF.
tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/settings.tcl")
tcl("read_lef $tech_lef")
tcl("read_lef $cell_lef")
tcl("foreach lef $macro_lefs { read_lef $lef }")
tcl(f"read_def {edit_def}")
block = design.getBlock()
say(f"read {edit_def}")

# Nets released by an earlier pass still have their wiring in the DEF.
with open(net_list) as stream:
    changed = [line.split()[0] for line in stream if line.strip()]
released = 0
for name in changed:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"eco route: changed net {name} is not in {edit_def}")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        released += 1
if released:
    say(f"pass {route_pass}, {released} released nets lose their wiring")

# ------------------------------------------------------------------------------
# Every other net held as special wiring
# ------------------------------------------------------------------------------

# Segments and vias come from the path iterator, which applies widths and
# end extensions as the database does. Patches are read from the raw data at
# the decoder's index, against the path's last point and current layer.
path_itr = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
decoder = odb.dbWireDecoder()


def hold_net(net, wire):
    swire = odb.dbSWire_create(net, "ROUTED")
    count = 0
    path_itr.begin(wire)
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(),
                                  box.xMax(), box.yMax(), "NONE")
            count += 1
    decoder.begin(wire)
    x = y = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            dx1, dy1, dx2, dy2 = raw_rect(wire, decoder.getJunctionId())
            odb.dbSBox_create(swire, decoder.getLayer(), x + dx1, y + dy1, x + dx2, y + dy2, "NONE")
            count += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    return count


changed_set = set(changed)
held = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed_set:
        continue
    wire = net.getWire()
    if wire is not None:
        shapes += hold_net(net, wire)
    else:
        net.setSpecial()
    held += 1
say(f"{held} nets held with {shapes} shapes, {len(changed)} nets to route")

# ------------------------------------------------------------------------------
# Route of the changed nets
# ------------------------------------------------------------------------------

# The held wiring already takes its tracks from the global router, so no
# further adjustment is given.
tcl(f"set_thread_count {threads}")
tcl("set_routing_layers -signal $signal_layers -clock Metal3-Metal5")
tcl(f"global_route -verbose -congestion_report_file {report_dir}/{step}_congestion.rpt")
say("global route")

# A net that the global route finds over the antenna rule first gets a
# layer jump near the gate. Diodes come from spare cells in the next round.
tcl("repair_antennas -jumper_only")
say("layer jumps")
drc_report = f"{report_dir}/{step}_drc.rpt"
tcl(f"detailed_route -output_drc {drc_report} -droute_end_iter {end_iteration} -verbose 1")
violations = int(tcl("drt::detailed_route_num_drvs"))
say(f"pass {route_pass}, detailed route, {violations} violations")

# Held nets named in the violations left are released, and the next pass
# routes again with every iteration. Power and ground are never released.
if violations > 0 and route_pass < last_pass:
    changed_set = set(changed)
    blockers = []
    with open(drc_report) as stream:
        for line in stream:
            if not line.strip().startswith("srcs:"):
                continue
            for source in line.split()[1:]:
                if not source.startswith("net:"):
                    continue
                name = source[4:]
                net = block.findNet(name)
                if name in changed_set or name in blockers or net is None:
                    continue
                if net.getSigType() in ("POWER", "GROUND"):
                    continue
                blockers.append(name)
    with open(net_list, "a") as stream:
        for name in blockers:
            stream.write(f"{name} released\n")
    for name in blockers:
        say(f"pass {route_pass}, {name} released")
    sys.exit(RELEASE)

# Each net over the antenna rule, with the gate pins that break it, for the
# next round. The report names a net, then each pin with its layers.
antenna_report = f"{report_dir}/{step}_antenna.rpt"
if os.path.exists(antenna_report):
    os.remove(antenna_report)
tcl(f"check_antennas -report_file {antenna_report}")
antenna_nets = int(tcl("ant::antenna_violation_count"))
lines = open(antenna_report).readlines() if os.path.exists(antenna_report) else []
if antenna_nets > 0 and not lines:
    sys.exit(f"eco route: {antenna_nets} antenna nets, and no report in {antenna_report}")
breaks = []
net_name = pin_name = None
for line in lines:
    words = line.split()
    if line.startswith("Net:"):
        net_name = words[1]
    elif words[:1] == ["Pin:"]:
        pin_name = words[1]
    elif "(VIOLATED)" in line and (net_name, pin_name) not in breaks:
        breaks.append((net_name, pin_name))
with open(f"{build_dir}/{step}_antennas.txt", "w") as stream:
    for net_name, pin_name in breaks:
        stream.write(f"{net_name} {pin_name}\n")
if antenna_nets != len({net_name for net_name, pin_name in breaks}):
    sys.exit(f"eco route: {antenna_nets} antenna nets, but {antenna_report} names {len(breaks)} pins")
say(f"{antenna_nets} antenna nets")

# ------------------------------------------------------------------------------
# Wiring spliced into the edited database
# ------------------------------------------------------------------------------

target_db = odb.dbDatabase.create()
odb.read_db(target_db, edit_odb)
target_block = target_db.getChip().getBlock()
target_tech = target_db.getTech()


# A via that the router made in the scratch design is made again from its
# parameters, or else from its boxes.
def target_via(via):
    found = target_block.findVia(via.getName())
    if found is not None:
        return found
    found = odb.dbVia_create(target_block, via.getName())
    if via.hasParams():
        found.setViaParams(via.getViaParams())
    else:
        for box in via.getBoxes():
            layer = target_tech.findLayer(box.getTechLayer().getName())
            odb.dbBox_create(found, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return found


def terminals(net):
    return len(net.getITerms()) + len(net.getBTerms())


def splice(net, target):
    wire = net.getWire()
    if wire is None and terminals(net) < 2:
        return
    if wire is None:
        raise RuntimeError(f"{net.getName()} was not routed")
    if target.getWire() is not None:
        odb.dbWire_destroy(target.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target))
    junctions = {}
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        source_id = decoder.getJunctionId()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = target_tech.findLayer(decoder.getLayer().getName())
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                rule = target_block.findNonDefaultRule(decoder.getRule().getName())
                encoder.newPath(layer, decoder.getWireType(), rule)
            else:
                encoder.newPath(layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[source_id] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[source_id] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[source_id] = encoder.addTechVia(target_tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[source_id] = encoder.addVia(target_via(decoder.getVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*raw_rect(wire, source_id))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            instance = target_block.findInst(iterm.getInst().getName())
            encoder.addITerm(instance.findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        else:
            raise RuntimeError(f"{net.getName()}: wire opcode {opcode} is not spliced")
    encoder.end()


for name in changed:
    target = target_block.findNet(name)
    if target is None:
        sys.exit(f"eco route: changed net {name} is not in {edit_odb}")
    splice(block.findNet(name), target)
say(f"{len(changed)} nets spliced into {edit_odb}")

odb.write_db(target_db, routed_odb + ".tmp")
os.replace(routed_odb + ".tmp", routed_odb)
say(f"{routed_odb} written")

if violations > 0:
    sys.exit(f"eco route: {violations} routing violations, see {report_dir}/{step}_drc.rpt")
