#!/usr/bin/env python3
"""Scan shift simulation of the swb_part or swb netlist through every chain.

Each chain is flushed with its own pseudo-random sequence, and its scan_out
must repeat scan_in exactly as many cycles later as the chain list has flops.
The last line is SCAN SHIFT PASS or SCAN SHIFT FAIL.
"""

import argparse
import os
import random
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARTITION = "swb_part"
TOP = "swb"
CHAINS = 5
PARTITIONS = 4
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
LIBERTY = "sg13g2_stdcell_typ_1p20V_25C.lib"
CLOCK_GATE_MODELS = ROOT / "tests" / "scan" / "clock_gates.v"

# cycles shifted beyond the longest chain, and the least compared
MARGIN = 256
MIN_COMPARED = 128

THREADS = 4
BUILD_TIMEOUT = {PARTITION: 1200, TOP: 3600}
RUN_TIMEOUT = {PARTITION: 600, TOP: 1800}

BUFFER = re.compile(r"sg13g2_(buf|clkbuf|dlygate|dlyb|clkdlybuf)")
INVERTER = re.compile(r"sg13g2_(inv|clkinv)")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
LATCH = re.compile(r"sg13g2_dl[lh]")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
KEYWORDS = {"always", "if", "else", "begin", "end", "case", "endcase", "initial",
            "function", "task", "for", "while", "posedge", "negedge", "or", "and", "not",
            "buf", "nand", "nor", "xor", "xnor"}


class Failure(Exception):
    pass


def results_dir(level):
    return ROOT / "build" / level / "flow" / "results" / "ihp-sg13g2" / level / "base"


def plain(name):
    return name.replace("\\", "")


# netlist reader

TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(\d+)"
    r"|(//[^\n]*|/\*.*?\*/)"
    r"|(\S)",
    re.S,
)
NAME, IDENT, SIZED, NUMBER, COMMENT, PUNCT = range(1, 7)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastindex
        if kind == COMMENT:
            continue
        token = match.group(kind)
        tokens.append((NAME if kind == IDENT else kind, token, match.start(), match.end()))
    return tokens


def constant_bits(text):
    size, _, value = text.partition("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base != "b":
        digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
    width = int(size) if size else len(digits)
    return [f"1'b{digit.lower()}" for digit in digits.rjust(width, "0")[-width:]]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction.get(port) == direction
                for bit in self.bits(port)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = tokenize(text)
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        if position < len(self.tokens):
            return self.tokens[position]
        return (None, None, len(self.text), len(self.text))

    def where(self):
        return f"{self.path}:{self.text.count(chr(10), 0, self.peek()[2]) + 1}"

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise Failure(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise Failure(f"{self.where()}: expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    def skip_statement(self):
        while self.peek()[1] not in (";", None):
            self.index += 1
        self.take(";")

    def select(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = low = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take()[1])
        self.take("]")
        return high, low

    # a list of references, each a constant bit or a name with its select
    def expression(self):
        if self.peek()[1] == "{":
            self.take("{")
            items = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                items += self.expression()
            self.take("}")
            return items
        kind, token, _, _ = self.peek()
        if kind == SIZED:
            self.take()
            return constant_bits(token)
        if kind != NAME:
            raise Failure(f"{self.where()}: connection '{token}' not understood")
        self.take()
        return [(token, self.select())]

    def modules(self):
        modules = {}
        while self.peek()[0] is not None:
            if self.peek()[1] == "module":
                module = self.module()
                modules[module.name] = module
            else:
                self.index += 1
        return modules

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.header(module)
        self.take(";")
        while True:
            kind, token, _, _ = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if kind is None:
                raise Failure(f"{self.path}: module {module.name} has no endmodule")
            if token in ("input", "output", "inout", "wire", "reg"):
                self.declaration(module)
            elif token == "assign":
                self.assignment(module)
            elif (kind == NAME and token not in KEYWORDS and self.peek(1)[0] == NAME
                  and self.peek(2)[1] in ("(", "#")):
                self.instance(module)
            else:
                self.skip_statement()

    def header(self, module):
        self.take("(")
        direction, width = None, None
        while self.peek()[1] != ")":
            token = self.peek()[1]
            if token in ("input", "output", "inout"):
                direction, width = self.take()[1], None
            elif token == "[":
                width = self.select()
            elif token in ("wire", "reg", "logic", "signed", ","):
                self.take()
            else:
                name = self.take()[1]
                module.ports.append(name)
                if direction:
                    module.direction[name] = direction
                if width:
                    module.ranges[name] = width
        self.take(")")

    def declaration(self, module):
        direction = self.take()[1]
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        width = self.select()
        while True:
            name = self.take()[1]
            if width is not None:
                module.ranges[name] = width
            if direction in ("input", "output", "inout"):
                module.direction[name] = direction
            if self.peek()[1] != ",":
                break
            self.take(",")
        if self.peek()[1] == "=":
            self.skip_statement()
        else:
            self.take(";")

    # only net-to-net assignments matter, the cell models' logic is skipped
    def assignment(self, module):
        self.take("assign")
        start = self.index
        try:
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            module.aliases.append((left, right))
        except Failure:
            self.index = start
            self.skip_statement()

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                token = self.take()[1]
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth == 0:
                    break
        instance = Instance(cell, plain(self.take()[1]))
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            start = self.peek()[2]
            refs = [] if self.peek()[1] == ")" else self.expression()
            end = self.tokens[self.index - 1][3] if refs else start
            self.take(")")
            instance.pins[pin] = refs
            instance.spans[pin] = (start, end)
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_modules(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    return text, Parser(text, path).modules()


def expand(module, refs):
    bits = []
    for ref in refs:
        if isinstance(ref, str):
            bits.append(ref)
            continue
        name, select = ref
        if select is None:
            bits += module.bits(name)
        else:
            high, low = select
            step = -1 if high >= low else 1
            bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
    return bits


# connectivity

class Graph:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.parent = {}
        self.loads = {}
        self.drivers = {}
        self.conflicts = []
        self.pin_net = {}
        self.cell = {}
        for left, right in module.aliases:
            left, right = expand(module, left), expand(module, right)
            if len(left) != len(right):
                raise Failure(f"{module.name}: assignment of unequal widths")
            for a, b in zip(left, right):
                a, b = self.find(a), self.find(b)
                if a != b:
                    self.parent[a] = b
        for instance in module.instances:
            master = library.get(instance.cell)
            if master is None:
                raise Failure(f"{module.name}: no model of {instance.cell} ({instance.name})")
            self.cell[instance.name] = instance
            for pin, refs in instance.pins.items():
                nets = expand(module, refs)
                pin_bits = master.bits(pin)
                if len(nets) != len(pin_bits):
                    raise Failure(f"{module.name}: {instance.name}.{pin} has {len(nets)} bits "
                                  f"for {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, nets):
                    net = self.find(net)
                    self.pin_net[(instance.name, pin_bit)] = net
                    if master.direction.get(pin) == "input":
                        self.loads.setdefault(net, []).append((instance.name, pin_bit))
                    elif master.direction.get(pin) == "output":
                        if net in self.drivers:
                            self.conflicts.append(net)
                        self.drivers[net] = instance.name
        self.scan_outputs = {self.find(bit): bit for bit in module.port_bits("output")
                             if bit.startswith("scan_out[")}
        self.inputs = {self.find(bit): bit for bit in module.port_bits("input")}
        self.conflicts += [net for net in self.inputs if net in self.drivers]

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def net(self, instance, pin):
        return self.pin_net.get((instance, pin))

    def output(self, instance):
        master = self.library[self.cell[instance].cell]
        outputs = [pin for pin in master.ports if master.direction.get(pin) == "output"]
        return self.net(instance, outputs[0]) if len(outputs) == 1 else None

    # the input port behind buffers and clock gates, or None
    def clock_root(self, net):
        for _ in range(64):
            if net in self.inputs:
                return self.inputs[net]
            instance = self.drivers.get(net)
            if instance is None:
                return None
            cell = self.cell[instance].cell
            if BUFFER.match(cell):
                net = self.net(instance, "A")
            elif CLOCK_GATE.match(cell):
                net = self.net(instance, "CLK")
            else:
                return None
        return None

    # loads and scan_out ports reached from a net through buffers and inverters
    def reach(self, start):
        loads, ports = [], []
        frontier = [(start, 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in self.scan_outputs:
                ports.append((self.scan_outputs[net], inversions))
            for instance, pin in self.loads.get(net, []):
                cell = self.cell[instance].cell
                if BUFFER.match(cell):
                    frontier.append((self.output(instance), inversions))
                elif INVERTER.match(cell):
                    frontier.append((self.output(instance), inversions + 1))
                else:
                    loads.append((instance, pin, inversions))
        return loads, ports


def chain_clock(bit):
    return "ring_clk" if bit % CHAINS == CHAINS - 1 else "clk"


def chain_step(graph, instance, pin):
    cell = graph.cell[instance].cell
    if SCAN_FLOP.match(cell) and pin == "SCD":
        return "flop"
    if LATCH.match(cell) and pin == "D":
        return "latch"
    if cell == PARTITION and pin.startswith("scan_in["):
        return "partition"
    return None


def trace(graph, bit, part_traces=None):
    """Follows scan_in[bit] to scan_out; returns the elements passed and the
    problem found, or None."""
    elements = []
    net = graph.find(f"scan_in[{bit}]")
    inversions = 0
    visited = set()
    while True:
        loads, ports = graph.reach(net)
        steps = [(instance, pin, flips) for instance, pin, flips in loads
                 if chain_step(graph, instance, pin)]
        where = f"after {elements[-1][1]}" if elements else "at scan_in"
        if not steps and not ports:
            return elements, f"open {where}"
        if len(steps) + len(ports) > 1:
            names = [f"{instance}.{pin}" for instance, pin, _ in steps] + [p for p, _ in ports]
            return elements, f"fork {where} to {', '.join(names[:3])}"
        if ports:
            port, flips = ports[0]
            if port != f"scan_out[{bit}]":
                return elements, f"reaches {port}"
            if (inversions + flips) % 2:
                return elements, "inverted"
            return elements, None

        instance, pin, flips = steps[0]
        inversions += flips
        if instance in visited:
            return elements, f"loop at {instance}"
        visited.add(instance)
        kind = chain_step(graph, instance, pin)
        if kind == "flop":
            if elements and elements[-1][0] == "latch":
                return elements, f"lockup latch inside the chain before {instance}"
            elements.append(("flop", instance))
            net = graph.net(instance, "Q")
        elif kind == "latch":
            clock = graph.clock_root(graph.net(instance, "GATE_N"))
            if clock != chain_clock(bit):
                return elements, f"lockup latch {instance} on {clock}, not {chain_clock(bit)}"
            elements.append(("latch", instance))
            net = graph.net(instance, "Q")
        else:
            inner = int(pin[len("scan_in["):-1])
            elements.append(("partition", instance, inner))
            if part_traces is not None and part_traces[inner][1]:
                return elements, part_traces[inner][1]
            net = graph.net(instance, f"scan_out[{inner}]")


def scan_enable_misses(graph):
    """Scan flops and clock gates whose SCE does not see scan_en through
    buffers, with the counts of each."""
    reached = set()
    frontier = [graph.find("scan_en")]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in graph.loads.get(net, []):
            if BUFFER.match(graph.cell[instance].cell):
                frontier.append(graph.output(instance))
            elif pin == "SCE":
                reached.add(instance)
    counts = {"scan flops": 0, "clock gates": 0}
    missed = []
    for name, instance in graph.cell.items():
        if SCAN_FLOP.match(instance.cell):
            counts["scan flops"] += 1
        elif CLOCK_GATE.match(instance.cell):
            counts["clock gates"] += 1
        else:
            continue
        if name not in reached:
            missed.append(name)
    return counts, missed


def read_chains(path):
    chains = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise Failure(f"{path}:{number}: line not understood: {line.strip()}")
        chain = chains.setdefault(int(fields[0]), [])
        if int(fields[1]) != len(chain):
            raise Failure(f"{path}:{number}: position {fields[1]} out of order")
        chain.append(plain(fields[2]))
    if sorted(chains) != list(range(CHAINS)):
        raise Failure(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


# tools and models

def run(command, log, timeout, cwd=None, env=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout,
                                cwd=cwd, env=env)
    except FileNotFoundError:
        raise Failure(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise Failure(f"{Path(command[0]).name} timed out after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).strip().splitlines()[-10:]))
        raise Failure(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")


def default_netlist(level):
    base = results_dir(level)
    if not (base / "6_final.v").is_file() and (base / "6_final.odb").is_file():
        return base / "6_final.odb"
    return base / "6_final.v"


def netlist_file(path, work, stem):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing {path}")
    if path.suffix != ".odb":
        return path
    verilog = work / f"{stem}.v"
    script = work / "write_verilog.tcl"
    script.write_text("read_db $::env(SCAN_ODB)\nwrite_verilog $::env(SCAN_VERILOG)\n")
    env = dict(os.environ, SCAN_ODB=str(path), SCAN_VERILOG=str(verilog))
    run(["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(script)],
        work / f"{stem}_write_verilog.log", 900, env=env)
    return verilog


def cell_models(work):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Failure("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    liberty = kit / "sg13g2_stdcell" / "lib" / LIBERTY
    sram = kit / "sg13g2_sram" / "verilog" / f"{SRAM}.v"
    for path in (liberty, sram, CLOCK_GATE_MODELS):
        if not path.is_file():
            raise Failure(f"missing {path}")

    models = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; "
         f"write_verilog -noattr {models}"], work / "cells.log", 600,
        env=dict(os.environ, TMPDIR="/tmp"))

    # the bank's outputs only reach functional inputs, so they are held low
    header = sram.read_text().split("`ifdef")[0] + "\nendmodule\n"
    ports = Parser(header, str(sram)).modules().get(SRAM)
    if ports is None:
        raise Failure(f"no module {SRAM} in {sram}")
    lines = [f"module {SRAM} ({', '.join(ports.ports)});"]
    for port in ports.ports:
        width = ports.ranges.get(port)
        select = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {ports.direction[port]}{select} {port};")
    lines += [f"  assign {port} = '0;" for port in ports.ports
              if ports.direction[port] == "output"]
    stub = work / "sram_stub.v"
    stub.write_text("\n".join(lines + ["endmodule"]) + "\n")

    library = {}
    files = [models, CLOCK_GATE_MODELS, stub]
    for path in files:
        library.update(read_modules(path)[1])
    return library, files


def empty_stubs(modules, library, work):
    """Cells without a model, such as fillers, become empty modules when they
    connect to nothing."""
    missing = set()
    for module in modules.values():
        for instance in module.instances:
            if instance.cell in library or instance.cell in modules:
                continue
            if any(instance.pins.values()):
                raise Failure(f"no model of {instance.cell} ({instance.name})")
            missing.add(instance.cell)
    path = work / "empty_stubs.v"
    path.write_text("".join(f"module {name} ();\nendmodule\n" for name in sorted(missing)))
    library.update({name: Module(name) for name in missing})
    return path


def plant_fault(fault, level, texts, chains, part_chains):
    kind, _, bit = fault.partition(":")
    if kind not in ("swap", "open") or not (bit.isdigit() or bit == ""):
        raise Failure(f"fault '{fault}' is neither swap[:BIT] nor open[:BIT]")
    bit = int(bit or 0)
    if level == PARTITION or bit < CHAINS:
        owner, chain = level, chains.get(bit)
    else:
        owner, chain = PARTITION, part_chains.get((bit - CHAINS) % CHAINS)
    if not chain or len(chain) < 2:
        raise Failure(f"fault '{fault}': no chain of two flops")

    path = next(path for path, (_, parsed) in texts.items() if owner in parsed)
    text, parsed = texts[path]
    instances = {instance.name: instance for instance in parsed[owner].instances}
    middle = len(chain) // 2
    first, second = instances[chain[middle - 1]], instances[chain[middle]]
    (a_start, a_end), (b_start, b_end) = first.spans["SCD"], second.spans["SCD"]
    # the space ends an escaped name
    if kind == "swap":
        edits = [(a_start, a_end, text[b_start:b_end] + " "),
                 (b_start, b_end, text[a_start:a_end] + " ")]
        print(f"fault: SCD of {first.name} and {second.name} swapped in {owner}")
    else:
        edits = [(b_start, b_end, "1'b0")]
        print(f"fault: SCD of {second.name} tied low in {owner}")
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return path, text


# simulation

def testbench(top, width, cycles, stimulus, response):
    inputs = {bit.split("[")[0] for bit in top.port_bits("input")}
    fixed = {"clk": "clk", "ring_clk": "ring_clk", "rst_n": "1'b1", "ring_rst_n": "1'b1",
             "scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in",
             "scan_out": "scan_out"}
    connections = []
    for port in top.ports:
        if port in fixed:
            connections.append(f"    .{port}({fixed[port]})")
        elif port in inputs:
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    connections = ",\n".join(connections)
    return f"""module scan_shift_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] stimulus [{cycles}];
  integer response;

  {top.name} dut (
{connections}
  );

  // scan_in changes after the falling edge, and scan_out is sampled before
  // the rising edge while the lockup latches are open
  initial begin
    $readmemb("{stimulus}", stimulus);
    response = $fopen("{response}", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = stimulus[cycle];
      #15 $fdisplay(response, "%b", scan_out);
      #5 clk = 1'b1; ring_clk = 1'b1;
      #20 clk = 1'b0; ring_clk = 1'b0;
    end
    $fclose(response);
    $finish;
  end

endmodule
"""


def simulate(level, top, width, cycles, sources, work, seed):
    generator = random.Random(seed)
    sequences = ["".join(str(generator.getrandbits(1)) for _ in range(cycles))
                 for _ in range(width)]
    stimulus = work / "stimulus.txt"
    response = work / "response.txt"
    stimulus.write_text("".join(
        "".join(sequences[bit][cycle] for bit in reversed(range(width))) + "\n"
        for cycle in range(cycles)))
    if response.exists():
        response.unlink()
    bench = work / "scan_shift_tb.sv"
    bench.write_text(testbench(top, width, cycles, stimulus, response))

    obj = work / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "--top-module", "scan_shift_tb", "-Mdir", str(obj), "-o", "scan_shift_tb",
               "-j", str(THREADS), "--build-jobs", str(THREADS), "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "-CFLAGS", "-O1"] + [str(path) for path in sources] + [str(bench)]
    started = time.time()
    run(command, work / "verilator.log", BUILD_TIMEOUT[level])
    built = time.time()
    run([str(obj / "scan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
        work / "run.log", RUN_TIMEOUT[level], cwd=work)
    print(f"verilator: build {built - started:.0f} s, run {time.time() - built:.0f} s, "
          f"{cycles} cycles")

    lines = response.read_text().split() if response.exists() else []
    if len(lines) != cycles or any(len(line) != width for line in lines):
        raise Failure(f"{response} has {len(lines)} lines of {cycles}")
    delays = []
    for bit in range(width):
        sent = sequences[bit]
        seen = "".join(line[width - 1 - bit] for line in lines)
        delays.append([delay for delay in range(cycles - MIN_COMPARED + 1)
                       if seen[delay:] == sent[:cycles - delay]])
    return delays


# checks

def netlist_checks(name, graph, chains):
    problems = []
    listed = [flop for chain in chains.values() for flop in chain]
    flops = {instance for instance, cell in graph.cell.items() if SCAN_FLOP.match(cell.cell)}
    counts, missed = scan_enable_misses(graph)
    latches = sum(1 for cell in graph.cell.values() if LATCH.match(cell.cell))
    print(f"{name}: {len(flops)} scan flops, {len(listed)} listed, "
          f"{counts['clock gates']} clock gates, {latches} latches")
    missing = sorted(flops - set(listed))
    unknown = sorted(set(listed) - flops)
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, first {missing[0]}")
    if unknown:
        problems.append(f"{len(unknown)} listed flops not in the netlist, first {unknown[0]}")
    if len(listed) != len(set(listed)):
        problems.append(f"{len(listed) - len(set(listed))} flops listed twice")
    if graph.conflicts:
        problems.append(f"{len(graph.conflicts)} nets with more than one driver, "
                        f"first {graph.conflicts[0]}")
    if missed:
        problems.append(f"{len(missed)} scan flops or clock gates without scan_en, "
                        f"first {missed[0]}")
    ungated = sorted(instance for instance, cell in graph.cell.items()
                     if cell.cell.startswith("sg13g2_lgcp"))
    if ungated:
        problems.append(f"{len(ungated)} clock gates without test enable, first {ungated[0]}")
    for bit, chain in sorted(chains.items()):
        if "stage1" in chain[-1]:
            problems.append(f"chain {bit} ends on a synchronizer's first stage {chain[-1]}")
        strays = [flop for flop in chain if flop in flops
                  and graph.clock_root(graph.net(flop, "CLK")) != chain_clock(bit)]
        if strays:
            problems.append(f"chain {bit} has {len(strays)} flops not clocked by "
                            f"{chain_clock(bit)}, first {strays[0]}")
    for instance, cell in sorted(graph.cell.items()):
        if cell.cell != PARTITION:
            continue
        for clock in ("clk", "ring_clk"):
            if graph.clock_root(graph.net(instance, clock)) != clock:
                problems.append(f"{instance}.{clock} is not driven from {clock}")
    for problem in problems:
        print(f"{name}: {problem}")
    return bool(problems)


def chain_traces(level, graphs, lists, width):
    """Traced length and problem of every scan bit of the level."""
    part_traces = None
    if level == TOP:
        part_traces = {bit: trace(graphs[PARTITION], bit) for bit in range(CHAINS)}
    results = {}
    for bit in range(width):
        elements, problem = trace(graphs[level], bit, part_traces)
        if bit < CHAINS:
            listed = lists[level][bit]
            flops = [element[1] for element in elements if element[0] == "flop"]
        else:
            instance, inner = f"u_part{(bit - CHAINS) // CHAINS}", (bit - CHAINS) % CHAINS
            listed = lists[PARTITION][inner]
            inner_elements = part_traces[inner][0]
            flops = [element[1] for element in inner_elements if element[0] == "flop"]
            passed = [element[1:] for element in elements if element[0] != "latch"]
            if problem is None and passed != [(instance, inner)]:
                problem = f"passes {passed or 'no partition'}"
        if problem is None and flops != listed:
            position = next((index for index, (a, b) in enumerate(zip(flops, listed)) if a != b),
                            min(len(flops), len(listed)))
            problem = f"differs from the chain list at position {position}"
        results[bit] = (len(flops), problem)
    return results


def check(args):
    level = args.level
    work = (Path(args.work) if args.work else ROOT / "build" / "scan" / level).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    netlists = [netlist_file(args.netlist or default_netlist(level), work, level)]
    chain_files = [Path(args.chains or results_dir(level) / "scan_chains.txt")]
    if level == TOP:
        netlists.append(netlist_file(args.part_netlist or default_netlist(PARTITION),
                                     work, PARTITION))
        chain_files.append(Path(args.part_chains or results_dir(PARTITION) / "scan_chains.txt"))
    for path in netlists + chain_files:
        print(f"input: {path}")
    lists = {level: read_chains(chain_files[0])}
    if level == TOP:
        lists[PARTITION] = read_chains(chain_files[1])

    library, model_files = cell_models(work)
    texts = {path: read_modules(path) for path in netlists}
    if args.fault:
        path, text = plant_fault(args.fault, level, texts, lists[level], lists.get(PARTITION))
        faulty = work / f"fault_{path.name}"
        faulty.write_text(text)
        del texts[path]
        texts[faulty] = read_modules(faulty)
    modules = {}
    for _, parsed in texts.values():
        modules.update(parsed)
    for name in lists:
        if name not in modules:
            raise Failure(f"no module {name} in {', '.join(str(path) for path in texts)}")
    stubs = empty_stubs(modules, library, work)
    library.update(modules)

    failed = False
    graphs = {name: Graph(modules[name], library) for name in lists}
    for name, graph in graphs.items():
        failed |= netlist_checks(name, graph, lists[name])
    width = CHAINS if level == PARTITION else CHAINS * (1 + PARTITIONS)
    traced = chain_traces(level, graphs, lists, width)

    delays = None
    if not args.no_sim:
        expected = [len(lists[level][bit]) if bit < CHAINS
                    else len(lists[PARTITION][(bit - CHAINS) % CHAINS]) for bit in range(width)]
        sources = list(texts) + model_files + [stubs]
        delays = simulate(level, modules[level], width, max(expected) + MARGIN, sources, work,
                          args.seed)

    for bit in range(width):
        if bit < CHAINS:
            where, listed = f"{level} chain {bit}", lists[level][bit]
        else:
            part, inner = divmod(bit - CHAINS, CHAINS)
            where, listed = f"u_part{part} chain {inner}", lists[PARTITION][inner]
        length, problem = traced[bit]
        notes = []
        if problem:
            notes.append(f"trace: {problem}")
        elif length != len(listed):
            notes.append(f"trace: {length} flops")
        shifted = "-"
        if delays is not None:
            found = delays[bit]
            shifted = str(found[0]) if len(found) == 1 else ("none" if not found else "many")
            if not found:
                notes.append("scan_out does not repeat scan_in")
            elif len(found) > 1:
                notes.append(f"scan_out repeats scan_in at delays {found[0]} and {found[1]}")
            elif found[0] != len(listed):
                notes.append(f"scan_out repeats scan_in {found[0]} cycles later")
        failed |= bool(notes)
        print(f"scan bit {bit:2d}  {where:18s} length {len(listed):5d}  traced {length:5d}  "
              f"shifted {shifted:>5s}  {'FAIL' if notes else 'PASS'}"
              + ("  " + "; ".join(notes) if notes else ""))
    if args.no_sim:
        print("simulation not run")
        failed = True
    print(f"elapsed {time.time() - started:.0f} s")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=(PARTITION, TOP))
    parser.add_argument("--netlist", help="netlist of the level, .v or .odb (6_final)")
    parser.add_argument("--chains", help="chain list of the level (scan_chains.txt)")
    parser.add_argument("--part-netlist", help="swb_part netlist for the top (6_final)")
    parser.add_argument("--part-chains", help="swb_part chain list for the top")
    parser.add_argument("--work", help="build folder (build/scan/LEVEL)")
    parser.add_argument("--fault", metavar="KIND[:BIT]",
                        help="break one link of chain BIT: swap two SCD nets, or open one")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-sim", action="store_true", help="netlist checks only")
    args = parser.parse_args()
    try:
        failed = check(args)
    except Failure as error:
        print(f"error: {error}")
        failed = True
    except Exception:
        traceback.print_exc(file=sys.stdout)
        failed = True
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
