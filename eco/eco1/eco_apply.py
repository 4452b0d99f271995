# ECO STAGE 3: ROUTES INTO THE DATABASE
# New nets and nets that lost a pin get their new route whole. A branch is encoded on a scratch net
# and appended to its net's wire, so the old wire stays as it was, opcode for opcode.
import csv
import json
import os
import sys

import odb
from openroad import Design, Tech

build = os.environ["ECO1_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/eco_netlist.odb")
block = design.getBlock()
db_tech = block.getDataBase().getTech()
routes = json.load(open(f"{build}/eco_routes.json"))["routes"]
changes = {row["net"]: row["change"] for row in csv.DictReader(open(f"{build}/eco_nets.csv"))}


def encode(wire, ops):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    for op in ops:
        kind = op[0]
        if kind == "PATH":
            encoder.newPath(db_tech.findLayer(op[1]), op[2])
        elif kind == "JUNCTION":
            encoder.newPath(junctions[op[3]], op[2])
        elif kind == "SHORT":
            encoder.newPathShort(junctions[op[3]], db_tech.findLayer(op[1]), op[2])
        elif kind == "VWIRE":
            encoder.newPathVirtualWire(junctions[op[3]], db_tech.findLayer(op[1]), op[2])
        elif kind == "POINT":
            junctions[op[-1]] = encoder.addPoint(op[1], op[2])
        elif kind == "POINT_EXT":
            junctions[op[-1]] = encoder.addPoint(op[1], op[2], op[3])
        elif kind == "TECH_VIA":
            via = db_tech.findVia(op[1])
            if via is None:
                sys.exit(f"eco_apply: no technology via {op[1]}")
            junctions[op[2]] = encoder.addTechVia(via)
        elif kind == "VIA":
            via = db_tech.findVia(op[1])
            if via is not None:
                junctions[op[2]] = encoder.addTechVia(via)
                continue
            via = block.findVia(op[1])
            if via is None:
                sys.exit(f"eco_apply: no via {op[1]}")
            junctions[op[2]] = encoder.addVia(via)
        elif kind == "RECT":
            encoder.addRect(op[1], op[2], op[3], op[4])
        else:
            sys.exit(f"eco_apply: opcode {kind}")
    encoder.end()


def shape_list(wire):
    shapes = []
    if wire is None:
        return shapes
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(shape):
            item = shape.shape
            box = item.getBox()
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                shapes.append(("via", via.getName(), shape.point.getX(), shape.point.getY()))
            else:
                shapes.append((item.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


missing = sorted(set(changes) - set(routes))
for name in missing:
    net = block.findNet(name)
    if net.getITermCount() + net.getBTermCount() >= 2:
        sys.exit(f"eco_apply: no route for {name}")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    print(f"{name}: fewer than two pins, its wires are removed")

# BRANCHES AND NEW ROUTES
report = []
for name, route in sorted(routes.items()):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"eco_apply: no net {name}")
    if route["kind"] == "branch":
        start = shape_list(net.getWire())
        scratch = odb.dbNet_create(block, "eco1_scratch_branch")
        encode(odb.dbWire_create(scratch), route["ops"])
        net.getWire().append(scratch.getWire())
        odb.dbNet_destroy(scratch)
        end = shape_list(net.getWire())
        kept = sum(1 for shape in start if shape in end)
        status = "kept" if kept == len(start) and end[:len(start)] == start else "CHANGED"
        report.append(f"{name}: branch, {kept} of {len(start)} start shapes {status}, "
                      f"{len(end) - len(start)} shapes added")
        if status != "kept":
            sys.exit(f"eco_apply: {name} lost start shapes")
    else:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        encode(odb.dbWire_create(net), route["ops"])
        report.append(f"{name}: {route['kind']}, routed whole, {len(shape_list(net.getWire()))} shapes")

with open(f"{build}/eco_apply.txt", "w") as out:
    out.write("\n".join(report) + "\n")
print("\n".join(report))
print(f"nets changed: {len(report) + len(missing)}")
design.writeDb(f"{build}/eco_routed.odb")
