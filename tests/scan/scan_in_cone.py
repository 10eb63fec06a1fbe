#!/usr/bin/env python3
"""Proof behind the top's setup false path to the slices' scan inputs.

In function and capture modes the top's SDC holds scan_en at 0. A slice's
scan inputs can then change no register if

- in the slice's netlist, each scan_in bit reaches, through buffers and
  inverters only, nothing but SI pins of scan flops, and the SE pin of each
  such flop is driven from the slice's scan_en port through buffers and an
  even number of inverters (slice mode), and
- in the top's netlist, each slice's scan_en pin is driven from the top's
  scan_en port the same way (top mode).

Usage: scan_in_cone.py slice NETLIST [MODULE]
       scan_in_cone.py top NETLIST [MODULE]
Prints PASS or FAIL lines and exits non-zero on any FAIL or on a netlist it
cannot read.
"""
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_bits(expression, width_of):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"unparsed concatenation {expression[:60]}")
        parts = []
        for part in expression[1:-1].split(","):
            parts.extend(split_bits(part, width_of))
        return parts
    name = net_name(expression)
    if name in width_of:
        width = width_of[name]
        return [f"{name}[{i}]" for i in range(width - 1, -1, -1)]
    return [name]


def read_module(path, module):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not start:
        fail(f"module {module} not in {path}")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"module {module} has no endmodule in {path}")
    body = text[start.end():end]
    header_end = body.find(";")
    statements = body[header_end + 1:].split(";")
    ports = {}
    widths = {}
    instances = []
    assigns = []
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            for name in declaration.group(5).split(","):
                name = net_name(name)
                if declaration.group(2):
                    widths[name] = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1
                if kind != "wire":
                    ports[name] = kind
            continue
        assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            assigns.append((net_name(assign.group(1)), net_name(assign.group(2))))
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            fail(f"unparsed statement: {statement[:80]}")
        cell, name, body_pins = instance.group(1), net_name(instance.group(2)), instance.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()])*)\)", body_pins):
            if expression.strip():
                pins[pin] = expression
        instances.append((cell, name, pins))
    return ports, widths, instances, assigns


def build_graph(ports, widths, instances, assigns, block_outputs):
    loads = {}
    driver = {}
    for cell, name, pins in instances:
        for pin, expression in pins.items():
            bits = split_bits(expression, widths)
            for index, bit in enumerate(bits):
                bit_pin = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                output = pin in OUTPUT_PINS or (cell, pin) in block_outputs
                if output:
                    driver[bit] = (cell, name, bit_pin)
                else:
                    loads.setdefault(bit, []).append((cell, name, bit_pin))
    for left, right in assigns:
        loads.setdefault(right, []).append(("assign", left, "A"))
        driver[left] = ("assign", right, "Y")
    return loads, driver


def pins_of(instances):
    return {name: (cell, pins) for cell, name, pins in instances}


def trace_back(net, port, driver, by_name, widths, what):
    """Follow net back through buffers and inverters to port; even parity."""
    inversions = 0
    seen = set()
    while True:
        if net == port:
            if inversions % 2:
                fail(f"{what} comes from {port} through an odd number of inverters")
            return
        if net in seen:
            fail(f"{what}: loop at {net}")
        seen.add(net)
        if net not in driver:
            fail(f"{what}: net {net} has no driver and is not {port}")
        cell, name, pin = driver[net]
        if cell == "assign":
            net = name
            continue
        if BUFFER.match(cell) or INVERTER.match(cell):
            if INVERTER.match(cell):
                inversions += 1
            net = split_bits(by_name[name][1]["A"], widths)[0]
            continue
        fail(f"{what}: driven by {cell} {name}/{pin}, not by {port} through buffers")


def check_slice(path, module):
    ports, widths, instances, assigns = read_module(path, module)
    if "scan_in" not in ports or "scan_en" not in ports:
        fail(f"{module} has no scan_in or scan_en port")
    loads, driver = build_graph(ports, widths, instances, assigns, set())
    by_name = pins_of(instances)
    width = widths.get("scan_in", 1)
    flops = 0
    for bit in range(width):
        start = f"scan_in[{bit}]" if "scan_in" in widths else "scan_in"
        frontier = [start]
        seen = set()
        reached = []
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports and ports[net] == "output":
                fail(f"{start} reaches output port {net}")
            for cell, name, pin in loads.get(net, []):
                if cell == "assign":
                    frontier.append(name)
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    pins = by_name[name][1]
                    frontier.append(split_bits(pins["Y"], widths)[0])
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    reached.append(name)
                else:
                    fail(f"{start} reaches {cell} {name}/{pin}, not only scan inputs")
        if not reached:
            fail(f"{start} reaches no scan flop")
        for name in reached:
            se = split_bits(by_name[name][1].get("SE", ""), widths)[0] if "SE" in by_name[name][1] else None
            if se is None:
                fail(f"{name} has no SE connection")
            trace_back(se, "scan_en", driver, by_name, widths, f"{name}/SE")
        flops += len(reached)
        print(f"PASS {start}: only SI of {', '.join(reached)}, each SE from scan_en")
    print(f"PASS scan_in cone of {module}: {width} inputs reach {flops} scan inputs only, each held by scan_en")


def check_top(path, module, block):
    ports, widths, instances, assigns = read_module(path, module)
    if "scan_en" not in ports:
        fail(f"{module} has no scan_en port")
    loads, driver = build_graph(ports, widths, instances, assigns, set())
    by_name = pins_of(instances)
    blocks = [(name, pins) for cell, name, pins in instances if cell == block]
    if not blocks:
        fail(f"no instance of {block} in {module}")
    for name, pins in blocks:
        if "scan_en" not in pins:
            fail(f"{name} has no scan_en connection")
        trace_back(split_bits(pins["scan_en"], widths)[0], "scan_en", driver, by_name, widths, f"{name}/scan_en")
        print(f"PASS {name}/scan_en from the top's scan_en through buffers")
    print(f"PASS scan_en of {len(blocks)} {block} instances held by the top's scan_en")


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("slice", "top"):
        fail(__doc__.strip().splitlines()[-3])
    kind, path = sys.argv[1], sys.argv[2]
    if kind == "slice":
        check_slice(path, sys.argv[3] if len(sys.argv) > 3 else "fd_slice")
    else:
        check_top(path, sys.argv[3] if len(sys.argv) > 3 else "fd_top", "fd_slice")


if __name__ == "__main__":
    main()
