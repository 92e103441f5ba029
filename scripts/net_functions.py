#!/usr/bin/env python3
"""Net functions of a gate netlist"""

import argparse
import json
import random
import re
import sys


def liberty_cells(path):
    """Return {cell: {"inputs": [...], "outputs": {pin: function or None}}} from a Liberty file."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*{', text):
        name = match.group(1)
        depth = 0
        start = match.end() - 1
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    body = text[start:index]
                    break
        inputs = []
        outputs = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?([\w]+)"?\s*\)\s*{', body):
            pin_name = pin.group(1)
            depth = 0
            pin_start = pin.end() - 1
            for index in range(pin_start, len(body)):
                if body[index] == "{":
                    depth += 1
                elif body[index] == "}":
                    depth -= 1
                    if depth == 0:
                        pin_body = body[pin_start:index]
                        break
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
            if not direction:
                continue
            if direction.group(1) == "input":
                inputs.append(pin_name)
            elif direction.group(1) == "output":
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                outputs[pin_name] = function.group(1) if function else None
        sequential = re.search(r'\b(ff|latch|statetable)\s*\(', body) is not None
        cells[name] = {"inputs": inputs, "outputs": outputs, "sequential": sequential}
    return cells


def python_expression(function):
    """Turn a Liberty function into a Python expression over pin names."""
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1'b0\b|\b0\b", " ZERO ", expression)
    expression = re.sub(r"\b1'b1\b|\b1\b", " ONES ", expression)
    # juxtaposed operands mean AND in Liberty
    expression = re.sub(r"([\w)])\s+(?=[\w(~])", r"\1 & ", expression)
    return expression.strip()


def netlist_instances(path):
    """Yield (cell, instance, {pin: net}) for each instance of a flat Verilog netlist."""
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for match in pattern.finditer(body):
        cell, instance, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        connections = {}
        for pin, net in pin_pattern.findall(pins):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            if net:
                connections[pin] = net
        yield cell, instance.lstrip("\\"), connections


def parse_bus(name):
    """Return the list of bit names of NAME[hi:lo], or [NAME]."""
    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{base}[{bit}]" for bit in range(low, high + 1)]


def main():
    parser = argparse.ArgumentParser(description="Find the nets whose function equals each target, by simulating "
                                     "the logic on biased random register states.")
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("targets")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out")
    parser.add_argument("--tcl", help="also write the results as Tcl dict commands")
    args = parser.parse_args()

    width = args.patterns
    ones = (1 << width) - 1
    generator = random.Random(args.seed)
    # The targets file gives variables, biases and targets as expressions of register outputs, for example
    # {"variables": {"decode": "u_regs.state[0] & !u_regs.state[1]"}, "bias": {"u_regs.state[2:0]": [1, 0.5]},
    # "targets": {"status_select": "decode & csr & !write"}, "required": ["status_select"]}.
    spec = json.load(open(args.targets))
    cells = liberty_cells(args.liberty)

    # compile the cells' functions
    compiled = {}
    for name, cell in cells.items():
        functions = {}
        for pin, function in cell["outputs"].items():
            if function and not cell["sequential"]:
                functions[pin] = compile(python_expression(function), name + "." + pin, "eval")
        compiled[name] = functions

    # read the netlist
    gates = []
    driven = set()
    free_outputs = set()
    used = set()
    instances = list(netlist_instances(args.netlist))
    for cell, instance, connections in instances:
        used.update(connections.values())
        if cell not in cells:
            for net in connections.values():
                free_outputs.add(net)
            continue
        info = cells[cell]
        for pin in info["outputs"]:
            if pin not in connections:
                continue
            net = connections[pin]
            if pin in compiled[cell]:
                gates.append((cell, instance, pin, net, connections))
                driven.add(net)
            else:
                free_outputs.add(net)
    print(f"net functions: {len(instances)} instances, {len(gates)} gate outputs")

    # random values of everything not driven by a gate, with the biases given
    values = {}
    bias = {}
    for bus, (value, probability) in spec.get("bias", {}).items():
        bits = parse_bus(bus)
        choose = 0
        for pattern in range(width):
            if generator.random() < probability:
                choose |= 1 << pattern
        bias[tuple(bits)] = (value, choose)
    for net in sorted(used - driven):
        values[net] = generator.getrandbits(width)
    for bits, (value, choose) in bias.items():
        for position, bit in enumerate(bits):
            if bit not in values:
                print(f"net functions: FAIL bias names {bit}, which is no free net")
                return 1
            forced = ones if (value >> position) & 1 else 0
            values[bit] = (values[bit] & ~choose & ones) | (forced & choose)
    values["1'b0"] = 0
    values["1'b1"] = ones

    # evaluate the gates in order of their inputs
    pending = gates
    while pending:
        waiting = []
        for gate in pending:
            cell, instance, pin, net, connections = gate
            inputs = {name: connections.get(name) for name in cells[cell]["inputs"]}
            if any(source is not None and source not in values for source in inputs.values()):
                waiting.append(gate)
                continue
            scope = {name: (values[source] if source is not None else 0) for name, source in inputs.items()}
            scope["ZERO"] = 0
            scope["ONES"] = ones
            values[net] = eval(compiled[cell][pin], {}, scope) & ones
        if len(waiting) == len(pending):
            print(f"net functions: FAIL {len(waiting)} gate outputs lie on loops or undriven inputs")
            return 1
        pending = waiting

    # targets
    scope = {"ONES": ones, "ZERO": 0}
    for name, expression in spec.get("variables", {}).items():
        names = re.findall(r"[A-Za-z_][\w.]*(?:\[\d+\])?", expression)
        text = expression.replace("!", " ~")
        local = dict(scope)
        for index, signal in enumerate(sorted(set(names), key=len, reverse=True)):
            if signal in scope:
                continue
            if signal not in values:
                print(f"net functions: FAIL variable {name} names {signal}, which is no net")
                return 1
            token = f"V{index}"
            text = text.replace(signal, token)
            local[token] = values[signal]
        scope[name] = eval(text, {}, local) & ones

    by_value = {}
    for net, value in values.items():
        by_value.setdefault(value, []).append(net)
    results = {}
    status = 0
    for name, expression in spec["targets"].items():
        text = expression.replace("!", " ~")
        value = eval(text, {}, scope) & ones
        equal = sorted(by_value.get(value, []))
        inverse = sorted(by_value.get(~value & ones, []))
        density = bin(value).count("1") / width
        results[name] = {"equal": equal, "inverse": inverse, "density": density}
        print(f"net functions: {name} (true in {density:.1%} of patterns): "
              f"{len(equal)} equal, {len(inverse)} inverse")
        for net in equal[:8]:
            print(f"  + {net}")
        for net in inverse[:8]:
            print(f"  - {net}")
        if name in spec.get("required", []) and not equal and not inverse:
            print(f"net functions: FAIL no net carries {name}")
            status = 1
    if args.out:
        json.dump(results, open(args.out, "w"), indent=2)
    if args.tcl:
        def braced(names):
            return "{" + " ".join("{" + name + "}" for name in names) + "}"
        with open(args.tcl, "w") as tcl:
            tcl.write("# written by scripts/net_functions.py\n")
            for name, result in results.items():
                tcl.write(f"dict set functions {name} equal {braced(result['equal'])}\n")
                tcl.write(f"dict set functions {name} inverse {braced(result['inverse'])}\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
