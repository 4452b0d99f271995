# ECO STAGE 2: ROUTE OF THE CHANGED NETS IN A SCRATCH COPY
# Every net that the change leaves alone, and every existing net that only gains a branch, becomes a
# special net whose wires are special wires, so the router sees them as fixed shapes of their own net
# and can neither move nor reroute them. A branch is routed as a net of its own, from the new pins to
# a pin cut out of its net's existing wire, and is added to that net's wire when the route is applied.
import csv
import json
import os
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

build = os.environ["ECO1_BUILD"]
threads = os.environ.get("ECO1_THREADS", "4")
branch_layers = ["Metal2", "Metal3", "Metal4", "Metal5"]
window_um = 1.2      # shortest cut-out pin
longest_um = 12.0    # longest cut-out pin
margin_um = 0.4      # from the cut-out to any other shape of the net on its layer

tech = Tech()
design = Design(tech)
lefs = os.environ["ECO1_LEFS"].split()
design.evalTclString("\n".join(f"read_lef {lef}" for lef in lefs))
design.evalTclString(f"read_def {build}/eco_netlist.def")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
window = int(window_um * dbu)
longest = int(longest_um * dbu)
margin = int(margin_um * dbu)

changes = {row["net"]: row["change"] for row in csv.DictReader(open(f"{build}/eco_nets.csv"))}
added = defaultdict(list)
for row in csv.DictReader(open(f"{build}/eco_pins.csv")):
    if row["change"] == "added":
        added[row["net"]].append(row["pin"])


def find_iterm(pin):
    inst_name, _, mterm = pin.rpartition("/")
    inst = block.findInst(inst_name)
    if inst is None:
        sys.exit(f"eco_route: no instance {inst_name}")
    return inst.findITerm(mterm)


def wire_shapes(wire):
    shapes = []
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                shapes.append(("via", via, shape.point.getX(), shape.point.getY()))
            else:
                box = item.getBox()
                shapes.append(("wire", item.getTechLayer(),
                               box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def layer_boxes(shapes, layer_name):
    boxes = []
    for shape in shapes:
        if shape[0] == "wire":
            if shape[1].getName() == layer_name:
                boxes.append(shape[2:])
        else:
            _, via, x, y = shape
            for box in via.getBoxes():
                if box.getTechLayer().getName() == layer_name:
                    boxes.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


# Picks the cut-out on a straight wire of the net nearest the new pins, clear of the net's other shapes.
def choose_window(net, shapes, pins):
    xs = []
    ys = []
    for pin in pins:
        box = find_iterm(pin).getBBox()
        xs.append((box.xMin() + box.xMax()) / 2)
        ys.append((box.yMin() + box.yMax()) / 2)
    target = (sum(xs) / len(xs), sum(ys) / len(ys))
    best = None
    for index, shape in enumerate(shapes):
        if shape[0] != "wire" or shape[1].getName() not in branch_layers:
            continue
        layer = shape[1]
        x1, y1, x2, y2 = shape[2:]
        horizontal = x2 - x1 > y2 - y1
        low, high = (x1, x2) if horizontal else (y1, y2)
        others = [box for box in layer_boxes(shapes[:index] + shapes[index + 1:], layer.getName())]
        along = target[0] if horizontal else target[1]
        step = int(0.2 * dbu)
        starts = range(low + margin, high - margin - window + 1, step)
        for start in sorted(starts, key=lambda s: abs(s + window / 2 - along)):
            cut = (start, y1, start + window, y2) if horizontal else (x1, start, x2, start + window)
            if any(overlaps(grow(cut, margin), box) for box in others):
                continue
            # The cut-out grows along the wire while it stays clear, so that a route can land anywhere on it
            # without touching what is left of the net.
            grown = list(cut)
            first, last = (0, 2) if horizontal else (1, 3)
            for end, sign in ((first, -1), (last, 1)):
                while abs(grown[last] - grown[first]) < longest:
                    trial = list(grown)
                    trial[end] += sign * step
                    if trial[first] < low + margin or trial[last] > high - margin or \
                            any(overlaps(grow(tuple(trial), margin), box) for box in others):
                        break
                    grown = trial
            cut = tuple(grown)
            centre = ((cut[0] + cut[2]) / 2, (cut[1] + cut[3]) / 2)
            distance = abs(centre[0] - target[0]) + abs(centre[1] - target[1])
            if best is None or distance < best[0]:
                best = (distance, index, layer, cut)
            break
    if best is None:
        sys.exit(f"eco_route: no wire of {net.getName()} on Metal2 to Metal5 takes a branch")
    return best


def make_special(net, shapes, cut_index=None, cut=None):
    swire = odb.dbSWire_create(net, "ROUTED")
    for index, shape in enumerate(shapes):
        if shape[0] == "via":
            _, via, x, y = shape
            odb.dbSBox_create(swire, via, x, y, "STRIPE")
            continue
        layer = shape[1]
        x1, y1, x2, y2 = shape[2:]
        pieces = [(x1, y1, x2, y2)]
        if index == cut_index:
            if x2 - x1 > y2 - y1:
                pieces = [(x1, y1, cut[0], y2), (cut[2], y1, x2, y2)]
            else:
                pieces = [(x1, y1, x2, cut[1]), (x1, cut[3], x2, y2)]
        for piece in pieces:
            if piece[2] > piece[0] and piece[3] > piece[1]:
                odb.dbSBox_create(swire, layer, *piece, "STRIPE")
    odb.dbWire_destroy(net.getWire())
    net.setSpecial()


# SCRATCH NETLIST
# The release's global-route guides are dropped, since they use TopMetal1.
for net in block.getNets():
    net.clearGuides()
branches = {}
routed = []
for net in list(block.getNets()):
    name = net.getName()
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    change = changes.get(name)
    wire = net.getWire()
    if change in ("new", "rerouted"):
        if wire is not None:
            odb.dbWire_destroy(wire)
        routed.append(name)
        continue
    if wire is None:
        net.setSpecial()
        continue
    shapes = wire_shapes(wire)
    if change == "branch":
        distance, index, layer, cut = choose_window(net, shapes, added[name])
        branch = odb.dbNet_create(block, f"eco1_branch_{len(branches)}")
        term = odb.dbBTerm_create(branch, f"eco1_branch_pin_{len(branches)}")
        term.setIoType("INOUT")
        term.setSigType("SIGNAL")
        pin = odb.dbBPin_create(term)
        odb.dbBox_create(pin, layer, *cut)
        pin.setPlacementStatus("FIRM")
        for pin_name in added[name]:
            iterm = find_iterm(pin_name)
            iterm.disconnect()
            iterm.connect(branch)
        make_special(net, shapes, index, cut)
        branches[branch.getName()] = {"net": name, "layer": layer.getName(), "cut": cut,
                                      "distance_um": distance / dbu}
        routed.append(branch.getName())
        print(f"branch of {name}: cut-out on {layer.getName()} at "
              f"({cut[0] / dbu:.2f}, {cut[1] / dbu:.2f}), {distance / dbu:.1f} um from its new pins")
        continue
    make_special(net, shapes)

print(f"scratch copy: {len(routed)} nets to route, {len(branches)} of them branches")

# ROUTE
# Only Metal1 to Metal5 may change, and the flow's global-route adjustments apply. The database keeps
# the release's routing range, which both routers read, so it is narrowed on the block too.
db_tech = block.getDataBase().getTech()
block.setMinRoutingLayer(db_tech.findLayer("Metal2").getRoutingLevel())
block.setMaxRoutingLayer(db_tech.findLayer("Metal5").getRoutingLevel())
commands = f"""
set_thread_count {threads}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose
detailed_route -verbose 1 -droute_end_iter $::env(ECO1_ROUTE_ITERATIONS) \
  -output_drc {build}/eco_route_drc.rpt
"""
design.evalTclString(commands)

# ROUTES OUT
# The routes are read back from the scratch copy's DEF, since the decoder's patch rectangles are not
# reachable from Python.
design.evalTclString(f"write_def {build}/eco_scratch.def")


def def_routes(path, wanted):
    text = open(path).read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    found = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        if name not in wanted or "+ ROUTED" not in entry:
            continue
        body = " ".join(entry[entry.index("+ ROUTED") + len("+ ROUTED"):].split())
        body = body.split(" + ")[0].rstrip(";").rstrip()
        ops = []
        for part in body.split(" NEW "):
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            ops.append(["PATH", tokens[0], "ROUTED"])
            index = 1
            x = y = None
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = x if values[0] == "*" else int(values[0])
                    y = y if values[1] == "*" else int(values[1])
                    if len(values) > 2:
                        ops.append(["POINT_EXT", x, y, int(values[2]), len(ops)])
                    else:
                        ops.append(["POINT", x, y, len(ops)])
                    index = close + 1
                elif token == "RECT":
                    close = tokens.index(")", index)
                    ops.append(["RECT", *[int(value) for value in tokens[index + 2:close]]])
                    index = close + 1
                elif token in ("MASK", "STYLE", "TAPERRULE"):
                    sys.exit(f"eco_route: {name}: DEF keyword {token} is not handled")
                elif token == "TAPER":
                    index += 1
                else:
                    ops.append(["VIA", token, len(ops)])
                    index += 1
        found[name] = ops
    return found


scratch_routes = def_routes(f"{build}/eco_scratch.def", set(routed))
routes = {}
for name in routed:
    net = block.findNet(name)
    if name not in scratch_routes:
        if net.getITermCount() + net.getBTermCount() >= 2:
            sys.exit(f"eco_route: {name} has no route")
        continue
    target = branches[name]["net"] if name in branches else name
    routes[target] = {"kind": "branch" if name in branches else changes[name], "ops": scratch_routes[name]}

with open(f"{build}/eco_routes.json", "w") as out:
    json.dump({"routes": routes, "branches": branches}, out, indent=1)

# MARKERS
# A marker between a branch and what is left of its own net lies between two shapes of one net in the
# database, so it is counted apart. Every other marker counts.
parent = {name: branch["net"] for name, branch in branches.items()}
own = 0
markers = []
lines = open(f"{build}/eco_route_drc.rpt").read().split("\n")
for index, line in enumerate(lines):
    if not line.startswith("violation type"):
        continue
    sources = [word[4:] for word in lines[index + 1].split() if word.startswith("net:")]
    owners = {parent.get(source, source) for source in sources}
    if len(owners) == 1 and len(sources) > 1:
        own += 1
    else:
        markers.append(f"{line.split(': ', 1)[1]}: {' '.join(sources)} {lines[index + 2].strip()}")
with open(f"{build}/eco_route_markers.txt", "w") as out:
    out.write("\n".join(markers) + "\n")
print(f"router markers between a branch and its own net: {own}")
print(f"router markers {len(markers)}")
for marker in markers:
    print(f"  {marker}")
print(f"routes written for {len(routes)} nets")
