#!/usr/bin/env python3
"""Register stages of the coefficient broadcast and the result merge of birjand_eq.

Counted on the netlists of every level: from the tracker's bc_* outputs to
each lane's bc_* inputs, where the lane's input register adds one stage, and
from each lane's res_* outputs to the dmp_* pins. Paths are taken from the
repository's root.
"""

import argparse
import collections
import pathlib
import sys

import flat_timing
import netlist
from flat_timing import TOP, Failure

BOUND = 4
LANES = 4

# scan and asynchronous pins carry no functional data
NOT_DATA = {"SI", "SE", "SETN", "RESETN"}


def choose(build, level, stage):
    """The level's final netlist, or its synthesized one when the final is missing."""
    base = pathlib.Path(build) / level
    for name in (("final.v", "synth.v") if stage == "final" else ("synth.v",)):
        if (base / name).is_file():
            return base / name
    raise Failure(f"{level}: neither final.v nor synth.v in {base}")


class Graph:
    """The leaf cells of one module, flattened, with the instances of the
    modules in stop kept whole."""

    def __init__(self, modules, root, cells, stop):
        self.parent = {}
        self.cells = cells
        self.leaves = []
        self.blocks = []
        self.root = modules[root]
        self._walk(modules, modules[root], "", stop)
        self.ports = {}
        for port in self.root.ports:
            for bit in self.root.bits(port):
                self.ports[bit] = (self.root.directions[port], self.find(bit))
        self._connect()

    def find(self, node):
        parent = self.parent.setdefault(node, node)
        while parent != node:
            grand = self.parent.setdefault(parent, parent)
            self.parent[node] = grand
            node, parent = parent, grand
        return node

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("const:"):
                first, second = second, first
            self.parent[second] = first

    def node(self, prefix, bit):
        return bit if bit.startswith("const:") else prefix + bit

    def _walk(self, modules, module, prefix, stop):
        for left, right, line in module.assigns:
            for a, b in zip(left, right):
                self.union(self.node(prefix, a), self.node(prefix, b))
        for instance in module.instances:
            if not instance.connections:
                continue
            name = prefix + instance.name
            child = modules.get(instance.master)
            if child is not None and instance.master not in stop:
                for pin, bits in instance.connections.items():
                    if pin not in child.directions:
                        raise Failure(f"{module.path}:{instance.line}: {instance.master} has no port {pin}")
                    inner = child.bits(pin)
                    for a, b in zip(reversed(bits), reversed(inner)):
                        self.union(self.node(prefix, a), name + "/" + b)
                self._walk(modules, child, name + "/", stop)
                continue
            pins = {}
            if child is not None:
                for pin, bits in instance.connections.items():
                    direction = child.directions.get(pin)
                    if direction is None:
                        raise Failure(f"{module.path}:{instance.line}: {instance.master} has no port {pin}")
                    inner = child.bits(pin)
                    if len(inner) != len(bits):
                        raise Failure(f"{module.path}:{instance.line}: {name}.{pin} has {len(bits)} bits, "
                                      f"the port {len(inner)}")
                    for a, b in zip(bits, inner):
                        pins[b] = (direction, self.node(prefix, a))
                self.blocks.append((name, instance.master, pins))
                continue
            cell = self.cells.get(instance.master)
            if cell is None:
                raise Failure(f"{module.path}:{instance.line}: {instance.master} is neither a module nor a Liberty cell")
            for pin, bits in instance.connections.items():
                if pin in cell.outputs:
                    direction = "output"
                elif pin in cell.inputs:
                    direction = "input"
                else:
                    raise Failure(f"{module.path}:{instance.line}: {instance.master} has no pin {pin}")
                for index, bit in enumerate(bits):
                    pins[(pin, index)] = (direction, self.node(prefix, bit))
            self.leaves.append((name, cell, pins))

    def _connect(self):
        """Net-to-net edges: 0 through logic, 1 through a register."""
        self.edges = collections.defaultdict(list)
        self.registers = {}
        for name, cell, pins in self.leaves:
            outputs = [self.find(net) for (pin, _), (direction, net) in pins.items() if direction == "output"]
            if cell.clock_gate:
                continue
            if cell.sequential:
                inputs = [net for (pin, _), (direction, net) in pins.items()
                          if direction == "input" and pin not in cell.clocks and pin not in NOT_DATA]
                weight = 1
            else:
                inputs = [net for (pin, _), (direction, net) in pins.items() if direction == "input"]
                weight = 0
            for net in inputs:
                for output in outputs:
                    self.edges[self.find(net)].append((output, weight, name))

    def drivers(self):
        found = collections.defaultdict(list)
        for name, cell, pins in self.leaves:
            for (pin, _), (direction, net) in pins.items():
                if direction == "output":
                    found[self.find(net)].append((name, cell))
        return found


def shortest(graph, source):
    """Least register stages from one net to every net it reaches."""
    best = {source: 0}
    queue = collections.deque([source])
    while queue:
        net = queue.popleft()
        stages = best[net]
        for target, weight, _ in graph.edges.get(net, ()):
            total = stages + weight
            if target not in best or total < best[target]:
                best[target] = total
                if weight == 0:
                    queue.appendleft(target)
                else:
                    queue.append(target)
    return best


def longest(graph, sources, sinks):
    """Most register stages from any source to each sink over the paths
    between them. A loop through one register (its hold or toggle) counts
    that register once; a loop through two or more gives None."""
    forward = set()
    stack = list(sources)
    while stack:
        net = stack.pop()
        if net in forward:
            continue
        forward.add(net)
        stack += [target for target, _, _ in graph.edges.get(net, ())]
    backward = collections.defaultdict(list)
    for net in forward:
        for target, weight, cell in graph.edges.get(net, ()):
            backward[target].append(net)
    region = set()
    stack = [sink for sink in sinks if sink in forward]
    while stack:
        net = stack.pop()
        if net in region:
            continue
        region.add(net)
        stack += backward.get(net, [])

    def targets(net):
        return [(target, weight, cell) for target, weight, cell in graph.edges.get(net, ()) if target in region]

    # strongly connected parts, found iteratively in reverse topological order
    index, low, component = {}, {}, {}
    order, path = [], []
    counter = 0
    for root in region:
        if root in index:
            continue
        work = [(root, iter(targets(root)))]
        index[root] = low[root] = counter
        counter += 1
        path.append(root)
        on_path = {root}
        while work:
            net, children = work[-1]
            for target, _, _ in children:
                if target not in index:
                    index[target] = low[target] = counter
                    counter += 1
                    path.append(target)
                    on_path.add(target)
                    work.append((target, iter(targets(target))))
                    break
                if target in on_path:
                    low[net] = min(low[net], index[target])
            else:
                work.pop()
                if work:
                    low[work[-1][0]] = min(low[work[-1][0]], low[net])
                if low[net] == index[net]:
                    members = []
                    while True:
                        member = path.pop()
                        on_path.discard(member)
                        component[member] = len(order)
                        members.append(member)
                        if member == net:
                            break
                    order.append(members)
        on_path.clear()

    stages = []
    for number, members in enumerate(order):
        registers = {cell for net in members for target, weight, cell in targets(net)
                     if weight == 1 and component[target] == number}
        if len(registers) > 1:
            return None
        stages.append(len(registers))

    depth = {}
    for net in sources:
        if net in region:
            depth[component[net]] = max(depth.get(component[net], 0), 0)
    for number in reversed(range(len(order))):
        if number not in depth:
            continue
        leaving = depth[number] + stages[number]
        for net in order[number]:
            for target, weight, _ in targets(net):
                other = component[target]
                if other != number:
                    depth[other] = max(depth.get(other, 0), leaving + weight)
    found = {}
    for sink in sinks:
        if sink in region and component[sink] in depth:
            found[sink] = depth[component[sink]] + stages[component[sink]]
    return found


def port_side(graph, ports, want):
    """For each port bit: what its net meets inside the partition without
    crossing a register. 'registered' outputs are driven from registers
    alone; inputs are 'captured' when they reach registers and no output."""
    found = {}
    if want == "output":
        backward = collections.defaultdict(list)
        for net, targets in graph.edges.items():
            for target, weight, cell in targets:
                backward[target].append((net, weight, cell))
    inputs = {net for direction, net in graph.ports.values() if direction == "input"}
    outputs = {net for direction, net in graph.ports.values() if direction == "output"}
    drivers = graph.drivers()
    for bit in ports:
        direction, start = graph.ports[bit]
        seen = {start}
        stack = [start]
        registers = 0
        leaks = []
        while stack:
            net = stack.pop()
            if want == "output":
                for origin, weight, cell in backward.get(net, ()):
                    if weight == 1:
                        registers += 1
                    elif origin not in seen:
                        seen.add(origin)
                        stack.append(origin)
                if net in inputs:
                    leaks.append("an input port")
                if not backward.get(net) and net not in inputs and not net.startswith("const:"):
                    if not any(cell.sequential for _, cell in drivers.get(net, ())):
                        leaks.append("an undriven net")
            else:
                for target, weight, cell in graph.edges.get(net, ()):
                    if weight == 1:
                        registers += 1
                    elif target not in seen:
                        seen.add(target)
                        stack.append(target)
                if net in outputs and net != start:
                    leaks.append("an output port")
        found[bit] = (registers, sorted(set(leaks)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build", help="folder with LEVEL/final.v or LEVEL/synth.v")
    parser.add_argument("--stage", choices=("final", "synth"), default="final",
                        help="final netlists, each falling back to synth.v when missing, or synthesized ones")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="a level's netlist from elsewhere")
    parser.add_argument("--out", default="build/stage_count", help="folder for the Liberty copies")
    parser.add_argument("--label", default="", help="a line for the summary, such as where the data came from")
    args = parser.parse_args()

    lines = [f"register stages of the broadcast and the merge of {TOP}, limit {BOUND} cycles"]
    if args.label:
        lines.append(args.label)
    failures = []
    try:
        paths = {level: choose(args.build, level, args.stage) for level in flat_timing.LEVELS}
        for entry in args.netlist:
            level, _, path = entry.partition("=")
            if level not in paths or not path:
                raise Failure(f"--netlist {entry}: expected LEVEL=FILE, LEVEL one of {', '.join(paths)}")
            paths[level] = pathlib.Path(path)
            if not paths[level].is_file():
                raise Failure(f"no netlist {path}")
        given = set()
        for entry in args.netlist:
            given.add(entry.partition("=")[0])
        for level, path in paths.items():
            kind = "given" if level in given else "final" if path.name == "final.v" else \
                "synthesized" if args.stage == "synth" else "synthesized, no final.v"
            lines.append(f"{level}: {path} ({kind})")

        cells = netlist.read_liberty(flat_timing.libraries("ss", pathlib.Path(args.out) / "liberty"))
        modules = {}
        for level, path in paths.items():
            for name, module in netlist.read_verilog([path]).items():
                if name in modules:
                    raise Failure(f"module {name} is defined in {modules[name].path} and {module.path}")
                modules[name] = module
        partitions = ("eq_lane", "eq_tracker")
        for level in (TOP, *partitions):
            if level not in modules:
                raise Failure(f"no module {level} in {paths[level]}")

        top = Graph(modules, TOP, cells, stop=set(partitions))
        lanes = sorted(name for name, master, _ in top.blocks if master == "eq_lane")
        trackers = [name for name, master, _ in top.blocks if master == "eq_tracker"]
        if len(lanes) != LANES or len(trackers) != 1:
            raise Failure(f"{TOP} holds {len(lanes)} lanes and {len(trackers)} trackers")
        pins = {name: pins for name, _, pins in top.blocks}

        def pins_of(instance, prefix, direction):
            found = {bit: top.find(net) for bit, (kind, net) in pins[instance].items()
                     if bit.startswith(prefix) and kind == direction}
            if not found:
                raise Failure(f"{instance} has no {direction} {prefix}* pins")
            return found

        lane = Graph(modules, "eq_lane", cells, stop=set())
        tracker = Graph(modules, "eq_tracker", cells, stop=set())
        tracker_side = port_side(tracker, [bit for bit in tracker.ports if bit.startswith("bc_")
                                           and tracker.ports[bit][0] == "output"], "output")
        lane_inputs = port_side(lane, [bit for bit in lane.ports if bit.startswith("bc_")
                                       and lane.ports[bit][0] == "input"], "input")
        lane_outputs = port_side(lane, [bit for bit in lane.ports if bit.startswith("res_")
                                        and lane.ports[bit][0] == "output"], "output")
    except (Failure, netlist.NetlistError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    # partition sides
    lines.append("")
    for title, side, need in (("tracker bc_* outputs driven from registers alone", tracker_side, "output"),
                              ("lane bc_* inputs captured by a register, with no path to an output", lane_inputs, "input"),
                              ("lane res_* outputs driven from registers alone", lane_outputs, "output")):
        bad = [f"{bit} ({', '.join(leaks) or 'no register'})" for bit, (registers, leaks) in side.items()
               if leaks or (need == "output" and registers == 0)]
        unloaded = [bit for bit, (registers, leaks) in side.items() if need == "input" and registers == 0 and not leaks]
        lines.append(f"{title}: {len(side) - len(bad) - len(unloaded)} of {len(side)} bits"
                     + (f", {len(unloaded)} load nothing" if unloaded else ""))
        failures += [f"{title}: {entry}" for entry in bad]

    # top level, by pair of ports
    bounds = []
    sources = pins_of(trackers[0], "bc_", "output")
    rows = [("broadcast", trackers[0], sources, lane, pins_of(lane, "bc_", "input"), 1) for lane in lanes]
    sinks = {bit: net for bit, (direction, net) in top.ports.items() if bit.startswith("dmp_")}
    rows += [("merge", lane, pins_of(lane, "res_", "output"), "pins", sinks, 0) for lane in lanes]
    lines += ["", f"{'path':10}{'from':11}{'to':9}{'source':12}{'sink':12}{'bits':>6}{'reached':>9}"
                  f"{'least':>7}{'most':>6}{'partition':>11}{'cycles':>8}  result"]
    for kind, start, source_bits, end, sink_bits, inside in rows:
        sink_nets = {net: bit for bit, net in sink_bits.items()}
        source_nets = set(source_bits.values())
        least = collections.defaultdict(dict)
        for bit, net in source_bits.items():
            for target, stages in shortest(top, net).items():
                if target in sink_nets and target not in source_nets:
                    pair = (bit.split("[")[0], sink_nets[target].split("[")[0])
                    least[pair][target] = max(least[pair].get(target, 0), stages)
        reached = set().union(*(set(found) for found in least.values())) if least else set()
        unreached = sorted(sink_nets[net] for net in sink_nets if net not in reached)
        if kind == "broadcast" and unreached:
            failures.append(f"{kind} to {end}: {len(unreached)} bc_* pins not reached from {start}, first {unreached[0]}")
        if not least:
            failures.append(f"{kind} {start} to {end}: no path")
            continue
        for (source, sink), found in sorted(least.items()):
            bits = [bit for bit in source_bits if bit.split("[")[0] == source]
            ends = {net for net, bit in sink_nets.items() if bit.split("[")[0] == sink}
            most = longest(top, {source_bits[bit] for bit in bits}, ends)
            high = max(found.values())
            if most is None:
                longest_text = "loop"
                worst = high
            else:
                worst = max(most.values())
                longest_text = str(worst)
            cycles = worst + inside
            result = "pass" if cycles <= BOUND else "FAIL"
            if cycles > BOUND:
                failures.append(f"{kind} {start} {source} to {end} {sink}: {cycles} cycles")
            bounds.append(cycles)
            lines.append(f"{kind:10}{start:11}{end:9}{source:12}{sink:12}{len(ends):6}{len(found):9}{high:7}"
                         f"{longest_text:>6}{inside:11}{cycles:8}  {result}")
        if unreached:
            lines.append(f"  {end} bits reached from no {start} pin: {len(unreached)}, " + " ".join(unreached[:6]))

    lines.append("")
    lines.append("least: the fewest registers between a source bit and a sink bit, for the worst pair of bits;")
    lines.append("most: the most on any path between the two ports, counting a register with a loop through itself")
    lines.append("alone (a hold or a toggle) once; loop: the paths pass a loop of two or more registers (control")
    lines.append("state), and cycles are then the least. Cycles add the lane's input register for the broadcast.")
    lines.append("Scan pins and asynchronous set and reset pins are not followed.")
    lines.append("")
    lines += [f"failed: {failure}" for failure in failures]
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"{verdict}: {len(bounds)} pairs of ports counted, at most {max(bounds, default=0)} cycles")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
