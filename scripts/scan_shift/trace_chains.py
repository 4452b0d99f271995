#!/usr/bin/env python3
import math
import re
import sys

if len(sys.argv) < 3:
    sys.exit("usage: trace_chains.py TOP NETLIST... (prints each chain's shift latency and inversion as plusargs)")
top, netlists = sys.argv[1], sys.argv[2:]

BUFFERS = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTERS = re.compile(r"sg13g2_inv\w*$")
SCAN_FLOPS = re.compile(r"sg13g2_sdf\w*$")
LOCKUPS = re.compile(r"sg13g2_dll\w*$")
CELL_OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
CLOCK_GATES = re.compile(r"sg13g2_\w*lgcp\w*$")


def fail(message):
    print(f"trace_chains: FAIL: {message}")
    sys.exit(1)


# PARSING
def name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_top(text, separator):
    """Split at separators outside parentheses, braces and escaped names."""
    parts, depth, start, index = [], 0, 0, 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return parts


def bits(expression, width):
    """Nets of a connection, least significant bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        nets = [name(part) for part in split_top(expression[1:-1], ",")]
        return list(reversed(nets))
    if width == 1:
        return [name(expression)]
    return [f"{name(expression)}[{bit}]" for bit in range(width)]


modules = {}
for netlist in netlists:
    text = open(netlist).read()
    text = re.sub(r"//[^\n]*", "", text)
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", text, re.S | re.M):
        module = {"ports": {}, "outputs": set(), "instances": [], "assigns": []}
        for statement in split_top(match.group(2).split(";", 1)[1], ";"):
            statement = " ".join(statement.split())
            declaration = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                width = abs(int(high) - int(low)) + 1 if high else 1
                for port in split_top(names, ","):
                    if kind in ("input", "output"):
                        module["ports"][name(port)] = width
                    if kind == "output":
                        module["outputs"].add(name(port))
                continue
            if statement.startswith("assign "):
                left, right = statement[len("assign "):].split("=", 1)
                module["assigns"].append((name(left), name(right)))
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not instance:
                if statement:
                    fail(f"{netlist}: cannot parse '{statement[:120]}'")
                continue
            cell, instance_name, body = instance.groups()
            pins = {}
            for connection in split_top(body, ","):
                pin = re.match(r"^\s*\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
                if pin:
                    pins[pin.group(1)] = pin.group(2)
            module["instances"].append((cell, name(instance_name), pins))
        modules[match.group(1).lstrip("\\")] = module

if top not in modules:
    fail(f"no module {top} in {' '.join(netlists)}")


# TRACING
def clock_edge(module_name, drivers, inputs, net):
    """(inverted, port) of a clock net: traced back through buffers, inverters and clock gates to a port."""
    module = modules[module_name]
    inverted, path = 0, set()
    while net not in module["ports"]:
        if net in path or net not in drivers:
            fail(f"{module_name}: clock net {net} does not trace back to a port")
        path.add(net)
        cell, instance, pin, bit = drivers[net]
        if cell == "assign":
            net = instance
        elif BUFFERS.match(cell):
            net = inputs[(instance, "A", 0)]
        elif INVERTERS.match(cell):
            inverted ^= 1
            net = inputs[(instance, "A", 0)]
        elif CLOCK_GATES.match(cell) and pin == "GCLK":
            net = inputs[(instance, "CLK", 0)]
        else:
            fail(f"{module_name}: clock net {net} passes through {cell} {instance}")
    return inverted, net


def trace(module_name, memo={}):
    """{chain: (edges, inverted)} of a module, traced back from each scan_out bit to scan_in. edges lists,
    from scan_out back to scan_in, each scan flop's clock as (inverted, clock port of the module)."""
    if module_name in memo:
        return memo[module_name]
    module = modules[module_name]
    chains = module["ports"].get("scan_out")
    if chains is None or module["ports"].get("scan_in") != chains:
        fail(f"{module_name} has no scan_in and scan_out of one width")

    drivers, inputs = {}, {}
    for left, right in module["assigns"]:
        drivers[left] = ("assign", right, None, None)
    for cell, instance, pins in module["instances"]:
        ports = modules[cell]["ports"] if cell in modules else None
        for pin, expression in pins.items():
            width = ports.get(pin, 1) if ports else 1
            nets = bits(expression, width)
            for bit, net in enumerate(nets):
                inputs[(instance, pin, bit)] = net
                output = (pin in modules[cell]["outputs"]) if ports else pin in CELL_OUTPUTS
                if output:
                    drivers[net] = (cell, instance, pin, bit)

    flops_total = sum(1 for cell, _, _ in module["instances"] if SCAN_FLOPS.match(cell))
    result, seen_flops = {}, set()
    for chain in range(chains):
        net, edges, inverted, path = f"scan_out[{chain}]", [], 0, set()
        while net != f"scan_in[{chain}]":
            if net in path:
                fail(f"{module_name} chain {chain} loops at {net}")
            path.add(net)
            if re.match(r"scan_in\[\d+\]$", net):
                fail(f"{module_name} chain {chain} starts at {net}")
            if net not in drivers:
                fail(f"{module_name} chain {chain}: net {net} has no driver")
            cell, instance, pin, bit = drivers[net]
            if cell == "assign":
                net = instance
            elif cell in modules:
                if pin != "scan_out":
                    fail(f"{module_name} chain {chain} leaves {instance} through {pin}")
                inner_edges, inner_inverted = trace(cell)[bit]
                for inner_clock_inverted, port in inner_edges:
                    outer_inverted, outer_port = clock_edge(module_name, drivers, inputs, inputs[(instance, port, 0)])
                    edges.append((inner_clock_inverted ^ outer_inverted, outer_port))
                inverted ^= inner_inverted
                net = inputs[(instance, "scan_in", bit)]
            elif BUFFERS.match(cell):
                net = inputs[(instance, "A", 0)]
            elif INVERTERS.match(cell):
                inverted ^= 1
                net = inputs[(instance, "A", 0)]
            elif SCAN_FLOPS.match(cell):
                edges.append(clock_edge(module_name, drivers, inputs, inputs[(instance, "CLK", 0)]))
                seen_flops.add(instance)
                inverted ^= pin == "Q_N"
                net = inputs[(instance, "SCD", 0)]
            elif LOCKUPS.match(cell):
                net = inputs[(instance, "D", 0)]
            else:
                fail(f"{module_name} chain {chain} passes through {cell} {instance}")
        result[chain] = (edges, inverted)
    if len(seen_flops) != flops_total:
        fail(f"{module_name}: {flops_total - len(seen_flops)} of {flops_total} scan flops are in no chain")
    memo[module_name] = result
    return result


# SHIFT LATENCY
# The bench drives scan_in a quarter period after each rising edge of the shift clock and samples
# scan_out 5 ns before the next rising edge. A flop on the rising edge takes a value at the first rising
# edge after it arrives, one on the falling edge (its clock inverted from the port) at the first falling
# edge. The latency in cycles is the whole part of the last capture time, in periods.
def latency(edges):
    time = 0.25
    for clock_inverted, port in reversed(edges):
        time = math.floor(time) + 1 if not clock_inverted else math.floor(time - 0.5) + 1.5
    return math.floor(time)


chains = trace(top)
plusargs = [f"+chains={len(chains)}"]
for chain, (edges, inverted) in chains.items():
    falling = sum(1 for clock_inverted, port in edges if clock_inverted)
    ports = sorted({port for clock_inverted, port in edges})
    print(f"# chain {chain}: {len(edges)} scan flops{', inverted' if inverted else ''}"
          f"{f', {falling} on the falling edge' if falling else ''}, clock {' '.join(ports)}, shift latency {latency(edges)} cycles")
    plusargs += [f"+length{chain}={latency(edges)}", f"+inverted{chain}={inverted}"]
print(" ".join(plusargs))
