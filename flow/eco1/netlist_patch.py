#!/usr/bin/env python3
"""Netlist patch of a functional ECO, from two hierarchical synthesis netlists.

Both netlists are flattened as the floorplan reads them (instance paths
joined by '/'). Cells of modules whose netlist is unchanged keep their
names, so the patch is the set of new cells, the cells that are gone, and the
input pins of kept cells whose driver changed. Each net is named by its
driver, which the ECO finds in the routed database by instance and pin.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    sys.exit(f"netlist_patch: {message}")


def tokens(text):
    return [t[1:] if t.startswith("\\") else t for t in TOKEN.findall(text)]


def statements(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    module = None
    for statement in text.split(";"):
        words = tokens(statement)
        if not words:
            continue
        while words and words[0] == "endmodule":
            if module is None:
                fail("endmodule outside a module")
            yield module, ["endmodule"]
            module = None
            words = words[1:]
        if not words:
            continue
        if words[0] == "module":
            module = words[1]
            yield module, words
        elif module is None:
            fail(f"statement outside a module: {' '.join(words[:6])}")
        else:
            yield module, words


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.widths = {}
        self.directions = {}
        self.cells = []
        self.assigns = []
        self.text = []


def parse_range(words, position):
    if position < len(words) and words[position] == "[":
        close = words.index("]", position)
        body = words[position + 1:close]
        if len(body) == 3 and body[1] == ":":
            return (int(body[0]), int(body[2])), close + 1
        fail(f"unread range {' '.join(body)}")
    return None, position


def parse_netlist(path):
    modules = {}
    current = None
    for name, words in statements(open(path).read()):
        if words[0] == "module":
            close = words.index(")")
            ports = [w for w in words[3:close] if w != ","]
            current = Module(name, ports)
            modules[name] = current
            continue
        current.text.append(" ".join(words))
        if words[0] == "endmodule":
            current = None
        elif words[0] in ("input", "output", "inout", "wire"):
            bits, position = parse_range(words, 1)
            for net in words[position:]:
                if net == ",":
                    continue
                current.widths[net] = bits
                if words[0] != "wire":
                    current.directions[net] = words[0]
        elif words[0] == "assign":
            equal = words.index("=")
            current.assigns.append((words[1:equal], words[equal + 1:]))
        else:
            # an instance: type, name, ( .pin(expression), ... )
            kind, instance = words[0], words[1]
            if words[2] != "(" or words[-1] != ")":
                fail(f"unread statement in {name}: {' '.join(words[:8])}")
            pins = {}
            position = 3
            while position < len(words) - 1:
                if words[position] == ",":
                    position += 1
                    continue
                if words[position] != "." or words[position + 2] != "(":
                    fail(f"unread connection of {instance} in {name}")
                pin = words[position + 1]
                depth = 0
                start = position + 3
                position = start
                while True:
                    if words[position] == "(":
                        depth += 1
                    elif words[position] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    position += 1
                pins[pin] = words[start:position]
                position += 1
            current.cells.append((kind, instance, pins))
    return modules


def expand(module, words):
    """Bits of an expression, most significant first, as net bit names or constants."""
    bits = []
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("{", "}", ","):
            position += 1
            continue
        constant = re.fullmatch(r"(\d+)'([bhdoBHDO])([0-9a-fA-FxXzZ_]+)", word)
        if constant:
            width = int(constant.group(1))
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[constant.group(2).lower()]
            digits = constant.group(3).replace("_", "")
            if re.search(r"[xXzZ]", digits):
                fail(f"unknown constant {word} in {module.name}")
            value = int(digits, base)
            bits.extend(f"const{(value >> i) & 1}" for i in reversed(range(width)))
            position += 1
            continue
        name = word
        position += 1
        if position < len(words) and words[position] == "[":
            close = words.index("]", position)
            body = words[position + 1:close]
            position = close + 1
            if len(body) == 1:
                bits.append(f"{name}[{body[0]}]")
                continue
            high, low = int(body[0]), int(body[2])
        elif name in module.widths and module.widths[name] is not None:
            high, low = module.widths[name]
        else:
            if name not in module.widths:
                fail(f"undeclared net {name} in {module.name}")
            bits.append(name)
            continue
        step = -1 if high >= low else 1
        bits.extend(f"{name}[{i}]" for i in range(high, low + step, step))
    return bits


def port_bits(module, port):
    bits = module.widths.get(port)
    if bits is None:
        return [port]
    high, low = bits
    step = -1 if high >= low else 1
    return [f"{port}[{i}]" for i in range(high, low + step, step)]


class Union:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        self.parent.setdefault(item, item)
        root = item
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[item] != root:
            self.parent[item], item = root, self.parent[item]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("const") or second.startswith("top:"):
                first, second = second, first
            self.parent[second] = first


def cell_pins(lef_paths):
    directions = defaultdict(dict)
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin:
                directions[macro][pin] = words[1].rstrip(";")
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def flatten(modules, top, directions, wires=()):
    """Leaf cells and net drivers; buffers of the modules named in wires
    become plain connections, as the floorplan's buffer removal makes them."""
    union = Union()
    leaves = {}
    buffers = []

    def visit(module, path, port_map):
        def net(bit):
            if bit.startswith("const"):
                return bit
            if bit in port_map:
                return port_map[bit]
            return f"{path}{bit}" if path else f"top:{bit}"

        for kind, instance, pins in module.cells:
            full = f"{path}{instance}"
            if kind in modules:
                child = modules[kind]
                child_map = {}
                for port in child.ports:
                    if port not in pins:
                        continue
                    bits = expand(module, pins[port])
                    wanted = port_bits(child, port)
                    if len(bits) != len(wanted):
                        fail(f"width of {full}.{port}: {len(bits)} for {len(wanted)}")
                    for child_bit, bit in zip(wanted, bits):
                        child_map[child_bit] = net(bit)
                for port in child.ports:
                    for child_bit in port_bits(child, port):
                        child_map.setdefault(child_bit, f"{full}/{child_bit}")
                visit(child, f"{full}/", child_map)
            else:
                if kind not in directions:
                    fail(f"no pin directions for cell {kind}")
                connected = {}
                for pin, words in pins.items():
                    bits = expand(module, words)
                    if pin in directions[kind]:
                        if len(bits) > 1:
                            fail(f"several bits on cell pin {full}.{pin}")
                        if bits:
                            connected[pin] = net(bits[0])
                        continue
                    # a macro's bus, whose bits the LEF names PIN[i]
                    indices = sorted((int(m.group(1)) for m in
                                      (re.fullmatch(re.escape(pin) + r"\[(\d+)\]", other)
                                       for other in directions[kind]) if m), reverse=True)
                    if len(indices) != len(bits):
                        fail(f"width of bus {full}.{pin}: {len(bits)} bits for {len(indices)} pins")
                    for index, bit in zip(indices, bits):
                        connected[f"{pin}[{index}]"] = net(bit)
                if module.name in wires and re.fullmatch(r"sg13g2_buf_\d+", kind):
                    buffers.append((connected["A"], connected["X"]))
                else:
                    leaves[full] = (kind, connected)
        for left, right in module.assigns:
            left_bits, right_bits = expand(module, left), expand(module, right)
            if len(left_bits) != len(right_bits):
                fail(f"assign of unequal widths in {module.name}")
            for a, b in zip(left_bits, right_bits):
                union.join(net(a), net(b))

    visit(modules[top], "", {})
    for net_in, net_out in buffers:
        union.join(net_in, net_out)
    # drivers of each net: cell outputs and the top's inputs
    drivers = defaultdict(list)
    for name, (kind, connected) in leaves.items():
        for pin, net_name in connected.items():
            connected[pin] = union.find(net_name)
            if directions[kind].get(pin) == "OUTPUT":
                drivers[connected[pin]].append(f"{name}/{pin}")
    top_module = modules[top]
    for port in top_module.ports:
        for bit in port_bits(top_module, port):
            root = union.find(f"top:{bit}")
            if top_module.directions.get(port) == "input":
                drivers[root].append(f"port:{bit}")
    return leaves, union, drivers


def driver_of(net, drivers):
    if net.startswith("const"):
        return net
    found = drivers.get(net, [])
    if len(found) != 1:
        return None if not found else "several:" + ",".join(found)
    return found[0]


def module_texts(modules):
    return {name: "\n".join(module.text) for name, module in modules.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = cell_pins(args.lef)
    old_modules = parse_netlist(args.old)
    new_modules = parse_netlist(args.new)

    # A module of the release keeps its cells, since its RTL is unchanged.
    # Synthesis numbers its cells across the whole design, so a module that
    # sorts after a new one can map to another but equal netlist, which the
    # sign-off's equivalence check compares with the layout.
    old_texts, new_texts = module_texts(old_modules), module_texts(new_modules)
    remapped = sorted(name for name in old_texts if name != args.top and name in new_texts
                      and new_texts[name] != old_texts[name])
    gone = sorted(name for name in old_texts if name not in new_texts)
    if gone:
        fail("release modules missing from the new netlist: " + ", ".join(gone))
    for name in old_modules:
        if name != args.top:
            if old_modules[name].ports != new_modules[name].ports:
                fail(f"ports of release module {name} changed")
            new_modules[name] = old_modules[name]
    added_modules = sorted(set(new_texts) - set(old_texts))

    old_leaves, _, old_drivers = flatten(old_modules, args.top, directions)
    new_leaves, _, new_drivers = flatten(new_modules, args.top, directions, set(added_modules))

    def describe(net, drivers):
        driver = driver_of(net, drivers)
        if driver is None:
            fail(f"net {net} has no driver")
        if driver.startswith("several:"):
            fail(f"net {net} has several drivers: {driver}")
        return driver

    removed = sorted(set(old_leaves) - set(new_leaves))
    added = sorted(set(new_leaves) - set(old_leaves))
    for name in set(old_leaves) & set(new_leaves):
        if old_leaves[name][0] != new_leaves[name][0]:
            fail(f"cell {name} changed from {old_leaves[name][0]} to {new_leaves[name][0]}")

    # the buffers and inverters of the old netlist, for drivers that the
    # floorplan's buffer removal took out
    buffers = {}
    for name, (kind, connected) in old_leaves.items():
        if re.fullmatch(r"sg13g2_buf_\d+", kind):
            buffers[name] = describe(connected["A"], old_drivers)

    reconnect = []
    for name in sorted(set(old_leaves) & set(new_leaves)):
        kind, new_connected = new_leaves[name]
        _, old_connected = old_leaves[name]
        for pin, new_net in new_connected.items():
            if directions[kind].get(pin) != "INPUT":
                continue
            old_driver = describe(old_connected[pin], old_drivers) if pin in old_connected else None
            new_driver = describe(new_net, new_drivers)
            if old_driver != new_driver:
                reconnect.append({"inst": name, "pin": pin, "old": old_driver, "driver": new_driver})

    cells = []
    for name in added:
        kind, connected = new_leaves[name]
        pins = {}
        for pin, net in connected.items():
            if directions[kind].get(pin) == "OUTPUT":
                pins[pin] = {"drives": True}
            else:
                pins[pin] = {"driver": describe(net, new_drivers)}
        cells.append({"inst": name, "master": kind, "pins": pins})

    # a driver that is a new cell, an old cell, a port or a constant
    new_names = set(added)
    fallbacks = {}
    for item in reconnect + [pin for cell in cells for pin in cell["pins"].values()]:
        driver = item.get("driver")
        if driver and not driver.startswith(("port:", "const")):
            inst = driver.rsplit("/", 1)[0]
            if inst not in new_names:
                chain = []
                while inst in buffers:
                    chain.append(buffers[inst])
                    inst = buffers[inst].rsplit("/", 1)[0]
                if chain:
                    fallbacks[driver] = chain

    patch = {
        "added_modules": added_modules,
        "remapped_modules": remapped,
        "cells": cells,
        "removed": removed,
        "reconnect": reconnect,
        "fallbacks": fallbacks,
    }
    json.dump(patch, open(args.out, "w"), indent=1)
    for name in remapped:
        print(f"netlist_patch: {name} maps to another netlist and keeps the release's")
    print(f"netlist_patch: {len(added_modules)} new modules, {len(cells)} new cells, "
          f"{len(removed)} cells gone, {len(reconnect)} input pins to reconnect")


if __name__ == "__main__":
    main()
