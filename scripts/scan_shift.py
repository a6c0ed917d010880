#!/usr/bin/env python3
"""Scan shift simulation of one level through every chain.

SDFH has only QN, so each scan_out must show its scan_in stream delayed by
the chain length and inverted once per flop. The last line printed is PASS
or FAIL, and the exit status is 0 only on PASS.
"""

import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_MODELS = ["AO", "OA", "SIMPLE", "INVBUF"]
SUFFIX = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
REPORT_LINE = re.compile(r"^chain (\d+)(?: clock (\S+))? length (\d+) first (\S+) last (\S+)$")

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
CLOCK_GATE = re.compile(r"^ICGx")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INPUT_CLOCKS = ("clk", "reg_clk")
INPUT_RESETS = ("rst_n", "reg_rst_n")


class CheckError(Exception):
    pass


def run(command, log, timeout):
    # the tool runs in its own process group, so that a time-out also ends
    # the compilers that Verilator starts
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s (log {log})")
    if status != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{Path(command[0]).name} exited with {status} (log {log})\n  " + "\n  ".join(tail))
    return time.monotonic() - start


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]|\S")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        if "/*" in self.text:
            raise CheckError(f"{path}: block comments are not parsed")
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.spans = {}
        self.aliases = {}
        self.parse()
        self.connect()

    def parse(self):
        matches = list(TOKEN.finditer(re.sub(r"//[^\n]*", lambda m: " " * len(m.group()), self.text)))
        tokens = [m.group() for m in matches]
        self.position = 0
        self.tokens = tokens
        while self.position < len(tokens):
            start = self.position
            word = self.take()
            if word == "module":
                if self.module is not None:
                    raise CheckError(f"{self.path}: more than one module, the netlist must be flat")
                self.module = self.take()
                self.skip_to(";")
            elif word == "endmodule":
                continue
            elif word in ("input", "output", "inout", "wire"):
                bounds = self.range()
                while True:
                    name = self.take()
                    if bounds:
                        self.ranges[name] = bounds
                    if word != "wire":
                        self.ports[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of unequal widths")
                # a tie to a constant joins no nets
                for a, b in zip(left, right):
                    if a.startswith("1'b") or b.startswith("1'b"):
                        continue
                    self.aliases.setdefault(a, []).append(b)
                    self.aliases.setdefault(b, []).append(a)
            elif re.match(r"^[A-Za-z_\\]", word):
                name = self.take().lstrip("\\")
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.take()
                    self.expect("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression()
                    self.expect(")")
                    if self.peek() == ",":
                        self.take()
                self.expect(")")
                self.expect(";")
                self.instances[name] = (word, pins)
                self.spans[name] = (matches[start].start(), matches[self.position - 1].end())
            else:
                raise CheckError(f"{self.path}: unparsed statement at '{word}'")
        if self.module is None:
            raise CheckError(f"{self.path}: no module")
        del self.tokens

    def take(self):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path}: unexpected end of file")
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def expect(self, token):
        found = self.take()
        if found != token:
            raise CheckError(f"{self.path}: expected '{token}', found '{found}'")

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take()
        high = int(self.take())
        self.expect(":")
        low = int(self.take())
        self.expect("]")
        return (high, low)

    def expression(self):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        constant = re.match(r"^(\d+)'[bB]([01_]+)$", word)
        if constant:
            value = constant.group(2).replace("_", "").zfill(int(constant.group(1)))
            return ["1'b" + bit for bit in value[-int(constant.group(1)):]]
        if not re.match(r"^[A-Za-z_\\]", word):
            raise CheckError(f"{self.path}: unparsed connection '{word}'")
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.expect("]")
        elif word in self.ranges:
            high, low = self.ranges[word]
        else:
            return [word]
        step = -1 if high >= low else 1
        return [f"{word}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def canonical(self, net):
        return self.alias_root.get(net, net)

    def connect(self):
        # assigned nets share one name
        self.alias_root = {}
        for net in self.aliases:
            if net in self.alias_root:
                continue
            group = [net]
            self.alias_root[net] = net
            while group:
                for other in self.aliases.get(group.pop(), []):
                    if other not in self.alias_root:
                        self.alias_root[other] = net
                        group.append(other)


# cell models and directions

def kit_models():
    models = {}
    for group in CELL_MODELS:
        files = list((KIT / "verilog" / "stdcell").glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(files) != 1:
            raise CheckError(f"expected one {group} cell model file in {KIT}/verilog/stdcell, found {len(files)}")
        text = files[0].read_text()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", match.group(), flags=re.S)
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for name in names.split(","):
                    directions[name.strip()] = kind
            models[match.group(1)] = (body, directions)
    if not models:
        raise CheckError("no cell models read")
    return models


# Sequential cells are written here rather than taken from the kit, because
# its models clock through delayed_* nets that only a timing-check simulator
# drives, and through UDP tables.
SEQUENTIAL = [
    (re.compile(r"^SDFHx\d$"), "QN D SE SI CLK", ["QN"],
     "  always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (re.compile(r"^SDFLx\d$"), "QN D SE SI CLK", ["QN"],
     "  always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (re.compile(r"^DFFHQNx\d$"), "QN D CLK", ["QN"],
     "  always @(posedge CLK) QN <= ~D;"),
    (re.compile(r"^DFFLQNx\d$"), "QN D CLK", ["QN"],
     "  always @(negedge CLK) QN <= ~D;"),
    (re.compile(r"^DFFHQx\d$"), "Q D CLK", ["Q"],
     "  always @(posedge CLK) Q <= D;"),
    (re.compile(r"^DFFLQx\d$"), "Q D CLK", ["Q"],
     "  always @(negedge CLK) Q <= D;"),
    (re.compile(r"^DFFASRHQNx1$"), "QN D RESETN SETN CLK", ["QN"],
     "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
     "    if (!SETN) QN <= 1'b0;\n"
     "    else if (!RESETN) QN <= 1'b1;\n"
     "    else QN <= ~D;"),
    (re.compile(r"^DHLx\d$"), "Q D CLK", ["Q"],
     "  always @(CLK or D) if (CLK) Q <= D;"),
    (re.compile(r"^DLLx\d$"), "Q D CLK", ["Q"],
     "  always @(CLK or D) if (!CLK) Q <= D;"),
    (re.compile(r"^ICGx\w+$"), "GCLK ENA SE CLK", ["GCLK"],
     "  reg enabled;\n"
     "  always @(CLK or ENA or SE) if (!CLK) enabled <= ENA | SE;\n"
     "  assign GCLK = CLK & enabled;"),
]


def sequential_model(name, base):
    for pattern, pins, outputs, body in SEQUENTIAL:
        if pattern.match(base):
            names = pins.split()
            lines = [f"module {name} ({', '.join(names)});"]
            for pin in names:
                if pin in outputs:
                    kind = "output wire" if pin == "GCLK" else "output reg"
                else:
                    kind = "input"
                lines.append(f"  {kind} {pin};")
            lines += [body, "endmodule"]
            return "\n".join(lines), {pin: "output" if pin in outputs else "input" for pin in names}
    return None


def read_lef_pins(path, master):
    text = Path(path).read_text()
    block = re.search(rf"^MACRO {re.escape(master)}\s*$(.*?)^END {re.escape(master)}\s*$", text, re.M | re.S)
    if not block:
        raise CheckError(f"{path} has no macro {master}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", block.group(1), re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        if not direction:
            raise CheckError(f"{path}: pin {name} of {master} has no direction")
        pins[name] = direction.group(1).lower()
    return pins


def buses(pins):
    """Scalar pins and buses (name -> width) of a macro's pin list."""
    grouped = {}
    for name, direction in pins.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = grouped.setdefault(base, [direction, set()])
        if entry[0] != direction:
            raise CheckError(f"bus {base} mixes directions")
        if index is not None:
            entry[1].add(index)
    result = {}
    for base, (direction, indices) in grouped.items():
        if indices and indices != set(range(len(indices))):
            raise CheckError(f"bus {base} is not numbered from 0")
        result[base] = (direction, len(indices) if indices else None)
    return result


# chains

def read_report(path):
    if not Path(path).is_file():
        raise CheckError(f"no chain report {path}")
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = REPORT_LINE.match(line.strip())
        if not match:
            raise CheckError(f"{path}:{number}: unparsed report line: {line.strip()}")
        chain = int(match.group(1))
        if chain in chains:
            raise CheckError(f"{path}:{number}: chain {chain} listed twice")
        chains[chain] = {
            "clock": match.group(2),
            "length": int(match.group(3)),
            "first": match.group(4).replace("\\", ""),
            "last": match.group(5).replace("\\", ""),
        }
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


class Design:
    def __init__(self, netlist, models, lefs):
        self.netlist = netlist
        self.directions = {}
        self.blocks = {}
        self.drivers = {}
        self.loads = {}
        for master in sorted({master for master, _ in netlist.instances.values()}):
            self.directions[master] = self.master_pins(master, models, lefs)
        for name, (master, pins) in netlist.instances.items():
            directions = self.directions[master]
            for pin, nets in pins.items():
                if not nets:
                    continue
                names = self.bus_pins(master, pin, nets, name)
                for bit_pin, net in zip(names, nets):
                    net = netlist.canonical(net)
                    kind = directions.get(bit_pin)
                    if kind is None:
                        raise CheckError(f"{name}: {master} has no pin {bit_pin}")
                    if kind == "output":
                        self.drivers.setdefault(net, []).append((name, bit_pin))
                    else:
                        self.loads.setdefault(net, []).append((name, bit_pin))
        for port, kind in netlist.ports.items():
            for bit in netlist.port_bits(port):
                net = netlist.canonical(bit)
                if kind == "input":
                    self.drivers.setdefault(net, []).append((None, bit))
                else:
                    self.loads.setdefault(net, []).append((None, bit))
        self.pin_nets = {}
        for name, (master, pins) in netlist.instances.items():
            for pin, nets in pins.items():
                if not nets:
                    continue
                for bit_pin, net in zip(self.bus_pins(master, pin, nets, name), nets):
                    self.pin_nets[(name, bit_pin)] = netlist.canonical(net)

    def master_pins(self, master, models, lefs):
        match = SUFFIX.match(master)
        if match:
            base = match.group(1)
            if base in models:
                return models[base][1]
            model = sequential_model(master, base)
            if model:
                return model[1]
            if PHYSICAL.match(base):
                return {}
            raise CheckError(f"no cell model for {master}")
        for path in lefs(master):
            if path.is_file():
                pins = read_lef_pins(path, master)
                self.blocks[master] = pins
                return pins
        raise CheckError(f"no model or LEF for {master}")

    def bus_pins(self, master, pin, nets, instance):
        if master in self.blocks:
            kind, width = buses(self.blocks[master]).get(pin, (None, None))
            if kind is None:
                raise CheckError(f"{instance}: {master} has no pin {pin}")
            if (width or 1) != len(nets):
                raise CheckError(f"{instance}: {pin} of {master} has {width or 1} bits, {len(nets)} connected")
            if width is None:
                return [pin]
            return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
        if len(nets) != 1:
            raise CheckError(f"{instance}: {len(nets)} nets on {pin} of {master}")
        return [pin]

    def master(self, instance):
        return SUFFIX.sub(r"\1", self.netlist.instances[instance][0])

    def net(self, instance, pin):
        return self.pin_nets.get((instance, pin))

    def scan_flops(self):
        return [name for name in self.netlist.instances if SCAN_FLOP.match(self.master(name))]

    def successors(self, net):
        """Scan inputs reached from a net through buffers and inverters."""
        found = []
        seen = set()
        stack = [(net, 0)]
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance is None:
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inversions))
                    continue
                master = self.master(instance)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif self.netlist.instances[instance][0] in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", (instance, pin), inversions))
                elif BUFFER.match(master) and pin == "A":
                    stack.append((self.net(instance, "Y"), inversions))
                elif INVERTER.match(master) and pin == "A":
                    stack.append((self.net(instance, "Y"), inversions + 1))
        return found

    def trace(self, chain, partition_chains):
        """Scan flops and partition chains from scan_in[chain] to a scan_out."""
        start = self.netlist.canonical(f"scan_in[{chain}]")
        path = []
        length = 0
        inversions = 0
        net = start
        visited = set()
        while True:
            found = self.successors(net)
            if len(found) != 1:
                where = path[-1][1] if path else f"scan_in[{chain}]"
                names = ", ".join(str(item[1]) for item in found[:4]) or "nothing"
                return path, length, inversions, f"after {where} the chain reaches {len(found)} scan inputs ({names})"
            kind, item, inverted = found[0]
            inversions += inverted
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    return path, length, inversions, f"the chain ends at {item}"
                return path, length, inversions, None
            if item in visited:
                return path, length, inversions, f"the chain loops at {item}"
            visited.add(item)
            if kind == "flop":
                path.append(("flop", item))
                length += 1
                inversions += 1
                net = self.net(item, "QN")
            else:
                instance, pin = item
                master = self.netlist.instances[instance][0]
                index = int(re.search(r"\[(\d+)\]", pin).group(1))
                chains = partition_chains.get(master)
                if chains is None or index not in chains:
                    return path, length, inversions, f"no chain report of {master} for chain {index}"
                path.append(("block", (instance, index, chains[index]["length"])))
                length += chains[index]["length"]
                inversions += chains[index]["length"]
                net = self.net(instance, f"scan_out[{index}]")
            if net is None:
                return path, length, inversions, f"{path[-1][1]} drives no net"

    def clock_root(self, net, cache):
        trail = []
        root = None
        while root is None:
            if net in cache:
                root = cache[net]
                break
            trail.append(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                root = f"{len(drivers)} drivers on {net}"
                break
            instance, pin = drivers[0]
            if instance is None:
                root = re.sub(r"\[\d+\]$", "", pin)
                break
            master = self.master(instance)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.net(instance, "A")
            elif CLOCK_GATE.match(master):
                net = self.net(instance, "CLK")
            else:
                root = f"{instance} ({master})"
            if len(trail) > 200:
                root = "clock path longer than 200 cells"
        for item in trail:
            cache[item] = root
        return root


def break_link(netlist, path, chain, output):
    """Copy of the netlist in which one scan input skips the flop before it."""
    flops = [item for kind, item in path if kind == "flop"]
    if len(flops) < 3:
        raise CheckError(f"chain {chain} is too short to break")
    middle = len(flops) // 2
    target, skipped = flops[middle], flops[middle - 1]
    text = netlist.text
    source = re.search(r"\.SI\(([^()]*)\)", text[slice(*netlist.spans[skipped])])
    start, end = netlist.spans[target]
    patched, count = re.subn(r"\.SI\([^()]*\)", lambda _: f".SI({source.group(1)})", text[start:end])
    if count != 1:
        raise CheckError(f"{target} has {count} SI connections")
    Path(output).write_text(text[:start] + patched + text[end:])
    return target, skipped


# simulation sources

def cell_library(design, models, partition_chains, output):
    lines = []
    for master in sorted(design.directions):
        match = SUFFIX.match(master)
        if master in design.blocks:
            lines.append(block_model(master, design.blocks[master], partition_chains.get(master)))
            continue
        base = match.group(1)
        if base in models:
            lines.append(re.sub(rf"^module {base}_ASAP7_75t_R\b", f"module {master}", models[base][0]))
        elif sequential_model(master, base):
            lines.append(sequential_model(master, base)[0])
        else:
            lines.append(f"module {master};\nendmodule")
    Path(output).write_text("\n\n".join(lines) + "\n")


def block_model(master, pins, chains):
    """A memory as an empty module, a partition as its own chains only."""
    ports = []
    body = []
    for name, (direction, width) in sorted(buses(pins).items()):
        vector = f"[{width - 1}:0] " if width else ""
        ports.append(f"  {direction} wire {vector}{name}")
        if direction == "output" and not (chains and name == "scan_out"):
            body.append(f"  assign {name} = '0;")
    if chains:
        for index, entry in sorted(chains.items()):
            length = entry["length"]
            body.append(f"  reg [{length - 1}:0] chain{index};")
            shifted = f"{{chain{index}[{length - 2}:0], scan_in[{index}]}}" if length > 1 else f"scan_in[{index}]"
            body.append(f"  always @(posedge clk) if (scan_en && test_mode) chain{index} <= ~{shifted};")
            body.append(f"  assign scan_out[{index}] = chain{index}[{length - 1}];")
    return f"module {master} (\n" + ",\n".join(ports) + "\n);\n" + "\n".join(body) + "\nendmodule"


def harness(netlist, chains, output):
    """Wrapper that gives the testbench one clock and the scan ports."""
    connections = []
    for port, kind in netlist.ports.items():
        if port in INPUT_CLOCKS:
            value = "clk"
        elif port in INPUT_RESETS:
            value = "1'b1"
        elif port in ("scan_en", "test_mode", "scan_in", "scan_out"):
            value = port
        elif kind == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    text = (
        "module scan_shift_dut (\n"
        "  input wire clk,\n"
        "  input wire scan_en,\n"
        "  input wire test_mode,\n"
        f"  input wire [{chains - 1}:0] scan_in,\n"
        f"  output wire [{chains - 1}:0] scan_out\n"
        ");\n"
        f"  {netlist.module} u_level (\n" + ",\n".join(connections) + "\n  );\n"
        "endmodule\n"
    )
    Path(output).write_text(text)


def compare(samples, patterns, chain, length):
    """Mismatches of one scan_out against the delayed, inverted scan_in."""
    cycles = len(patterns)
    bit_in = [(word >> chain) & 1 for word in patterns]
    bit_out = [(word >> chain) & 1 for word in samples]
    flip = length & 1
    mismatches = sum(1 for cycle in range(length, cycles) if bit_out[cycle] != bit_in[cycle - length] ^ flip)
    observed = None
    if mismatches:
        for delay in range(0, cycles - 64):
            for polarity in (0, 1):
                if all(bit_out[cycle] == bit_in[cycle - delay] ^ polarity for cycle in range(delay, cycles)):
                    observed = (delay, polarity)
                    break
            if observed:
                break
    return cycles - length, mismatches, observed


# main

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", help="a stage database (.odb) or a netlist written from one (.v)")
    parser.add_argument("--report", help="chain report (default: reports/scan_chains.txt beside the database)")
    parser.add_argument("--partition-report", action="append", default=[], metavar="MASTER=FILE",
                        help="chain report of a hardened partition (default: build/MASTER/reports/scan_chains.txt)")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF for macros and partitions")
    parser.add_argument("--work", help="scratch folder (default: build/scan_sim/LEVEL_STAGE)")
    parser.add_argument("--cycles", type=int, help="shift cycles (default: twice the longest chain plus 256)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1500, help="seconds allowed to each tool")
    parser.add_argument("--break-link", type=int, metavar="CHAIN",
                        help="move one SI connection of this chain in the written netlist, so that the run must fail")
    args = parser.parse_args()

    failures = []
    try:
        failures = check(args)
    except CheckError as error:
        failures = [str(error)]
    except Exception as error:
        failures = [f"{type(error).__name__}: {error}"]
    for failure in failures:
        print(f"error: {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


def check(args):
    started = time.monotonic()
    database = Path(args.database).resolve()
    if not database.is_file():
        raise CheckError(f"no database {args.database}")
    level_dir = database.parent
    build = ROOT / "build"
    work = Path(args.work).resolve() if args.work else ROOT / "build" / "scan_sim" / f"{level_dir.name}_{database.stem}"
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("broken.v", "scan_out.hex", "pattern.hex"):
        (work / stale).unlink(missing_ok=True)

    # netlist
    if database.suffix == ".odb":
        (work / "netlist.v").unlink(missing_ok=True)
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{work / 'netlist.v'}}}\n")
        seconds = run(["openroad", "-no_init", "-exit", "-threads", str(args.jobs), str(script)],
                      work / "write_netlist.log", args.timeout)
        print(f"netlist written from {database.name} in {seconds:.0f} s")
        netlist_path = work / "netlist.v"
    else:
        netlist_path = database
    if not netlist_path.is_file():
        raise CheckError(f"no netlist {netlist_path}")
    models = kit_models()
    netlist = Netlist(netlist_path)

    def lefs(master):
        yield from (Path(path) for path in args.lef)
        yield KIT / "lef" / f"{master}.lef"
        yield build / master / "abstract" / f"{master}.lef"

    design = Design(netlist, models, lefs)
    report = read_report(args.report or level_dir / "reports" / "scan_chains.txt")
    partition_chains = {}
    overrides = dict(item.split("=", 1) for item in args.partition_report)
    for master in design.blocks:
        path = overrides.get(master, build / master / "reports" / "scan_chains.txt")
        if "scan_in" in buses(design.blocks[master]):
            partition_chains[master] = read_report(path)

    scan_ports = len(netlist.port_bits("scan_in")) if "scan_in" in netlist.ports else 0
    if scan_ports == 0 or len(netlist.port_bits("scan_out")) != scan_ports:
        raise CheckError(f"{netlist.module} has {scan_ports} scan inputs and unequal or no scan outputs")
    for chain in report:
        if chain >= scan_ports:
            raise CheckError(f"report lists chain {chain}, the netlist has {scan_ports} scan inputs")
    print(f"{netlist.module}: {len(netlist.instances)} instances, {len(design.scan_flops())} scan flops, "
          f"{scan_ports} scan inputs, {len(report)} chains in the report")

    traces = {chain: design.trace(chain, partition_chains) for chain in range(scan_ports)}
    if args.break_link is not None:
        if args.break_link not in traces:
            raise CheckError(f"no chain {args.break_link}")
        target, skipped = break_link(netlist, traces[args.break_link][0], args.break_link, work / "broken.v")
        print(f"broken: SI of {target} now takes the scan input of {skipped}")
        netlist = Netlist(work / "broken.v")
        design = Design(netlist, models, lefs)
        traces = {chain: design.trace(chain, partition_chains) for chain in range(scan_ports)}

    # structure
    failures = []
    expected = {}
    clocks = {}
    cache = {}
    chained = set()
    for chain, (path, length, inversions, problem) in traces.items():
        flops = [item for kind, item in path if kind == "flop"]
        blocks = [item for kind, item in path if kind == "block"]
        chained.update(flops)
        roots = {design.clock_root(design.net(flop, "CLK"), cache) for flop in flops}
        for instance, _, _ in blocks:
            roots.add(design.clock_root(design.net(instance, "clk"), cache))
        clocks[chain] = roots
        entry = report.get(chain)
        if problem:
            failures.append(f"chain {chain}: {problem}")
        if entry:
            expected[chain] = entry["length"]
            if not problem and length != entry["length"]:
                failures.append(f"chain {chain}: {length} flops traced, {entry['length']} in the report")
            if not problem and blocks:
                failures.append(f"chain {chain}: passes through {blocks[0][0]}")
            if not problem and flops and (flops[0] != entry["first"] or flops[-1] != entry["last"]):
                failures.append(f"chain {chain}: runs {flops[0]} to {flops[-1]}, the report says "
                                f"{entry['first']} to {entry['last']}")
            if entry["clock"] and roots != {entry["clock"]}:
                failures.append(f"chain {chain}: clocked by {', '.join(sorted(roots))}, the report says {entry['clock']}")
        elif len(blocks) == 1 and not flops:
            expected[chain] = blocks[0][2]
        elif not problem:
            failures.append(f"chain {chain}: not in the report and not a partition's chain")
        else:
            expected[chain] = None
        if len(roots) > 1:
            failures.append(f"chain {chain} mixes clocks: {', '.join(sorted(roots))}")
        if not problem and inversions != length:
            failures.append(f"chain {chain}: {inversions - length} inverters between flops")
    loose = [flop for flop in design.scan_flops() if flop not in chained]
    if loose and not any(problem for _, _, _, problem in traces.values()):
        failures.append(f"{len(loose)} scan flops on no chain, such as {', '.join(sorted(loose)[:3])}")
    others = [design.master(name) for name in netlist.instances if re.match(r"^(DFF|DHL|DLL)", design.master(name))]
    if others:
        print(f"outside the chains: {len(others)} storage cells without a scan twin ({', '.join(sorted(set(others)))})")

    # simulation
    longest = max(length for length in expected.values() if length is not None)
    cycles = args.cycles or 2 * longest + 256
    if cycles <= longest:
        raise CheckError(f"{cycles} shift cycles do not flush a chain of {longest}")
    generator = random.Random(args.seed)
    patterns = [generator.getrandbits(scan_ports) for _ in range(cycles)]
    digits = (scan_ports + 3) // 4
    (work / "pattern.hex").write_text("".join(f"{word:0{digits}x}\n" for word in patterns))
    cell_library(design, models, partition_chains, work / "cells.v")
    harness(netlist, scan_ports, work / "harness.sv")
    testbench = ROOT / "tb" / "scan" / "scan_shift_tb.sv"
    if not testbench.is_file():
        raise CheckError(f"no testbench {testbench}")
    # The model runs for seconds, so its C++ is compiled without optimization,
    # which takes about two thirds off the build time.
    command = [
        "verilator", "--binary", "--timing", "-j", str(args.jobs), "--build-jobs", str(args.jobs),
        "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-Mdir", str(work / "obj"),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
        "--x-assign", "unique", "--x-initial", "unique", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        f"-GCHAINS={scan_ports}", f"-GCYCLES={cycles}",
        f"-GPATTERN_FILE=\"{work / 'pattern.hex'}\"", f"-GOUTPUT_FILE=\"{work / 'scan_out.hex'}\"",
        str(work / "cells.v"), str(netlist.path), str(work / "harness.sv"), str(testbench),
    ]
    seconds = run(command, work / "verilator.log", args.timeout)
    print(f"model built in {seconds:.0f} s ({cycles} shift cycles, seed {args.seed})")
    seconds = run([str(work / "obj" / "Vscan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed + 1}"],
                  work / "simulation.log", args.timeout)
    print(f"simulated in {seconds:.0f} s")

    output = work / "scan_out.hex"
    if not output.is_file():
        raise CheckError("the testbench wrote no scan_out samples")
    samples = []
    for number, line in enumerate(output.read_text().split(), 1):
        if not re.fullmatch(r"[0-9a-fA-F]+", line):
            raise CheckError(f"{output}:{number}: unparsed sample '{line}'")
        samples.append(int(line, 16))
    if len(samples) != cycles:
        raise CheckError(f"{len(samples)} samples for {cycles} shift cycles")

    total = 0
    for chain in range(scan_ports):
        path, length, _, problem = traces[chain]
        entry = report.get(chain)
        clock = ",".join(sorted(clocks[chain])) or "none"
        blocks = [item for kind, item in path if kind == "block"]
        source = f"  ({blocks[0][0]} chain {blocks[0][1]})" if blocks and not entry else ""
        delay = expected.get(chain)
        if delay is None:
            print(f"chain {chain:2}  clock {clock}  traced {length}  not compared{source}")
            continue
        bits, mismatches, observed = compare(samples, patterns, chain, delay)
        total += bits
        note = ""
        if mismatches:
            failures.append(f"chain {chain}: {mismatches} of {bits} bits differ")
            if observed:
                note = f"  (scan_out matches a chain of {observed[0]}{', inverted' if observed[1] else ''})"
        print(f"chain {chain:2}  clock {clock}  length {delay}  traced {length}  bits {bits}  "
              f"mismatches {mismatches}{source}{note}")
    print(f"{scan_ports} chains, {len(chained)} scan flops traced, {total} bits compared, "
          f"{time.monotonic() - started:.0f} s in all")
    return failures


if __name__ == "__main__":
    sys.exit(main())
