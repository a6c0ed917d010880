#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys
import tomllib

ORIENTS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180",
           "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
BUFFERS = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")


class Failure(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Failure(message)


def read_text(path):
    need(os.path.isfile(path), f"missing file {path}")
    with open(path) as file:
        return file.read()


def expand(path):
    flow_home = os.environ.get("FLOW_HOME")
    need(flow_home or "$FLOW_HOME" not in path, "FLOW_HOME is not set")
    return path.replace("$FLOW_HOME", flow_home or "")


def read_settings(path, seen=None):
    seen = seen if seen is not None else {}
    for line in read_text(path).splitlines():
        match = re.match(r"^include\s+(\S+)", line)
        if match:
            read_settings(match.group(1), seen)
            continue
        match = re.match(r"^(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            seen[match.group(1)] = match.group(2).strip()
    return seen


class Floorplan:
    def __init__(self, path):
        self.path = path
        self.values = None

    def read(self):
        need(self.path, "the settings name no FLOORPLAN_BLOCKS")
        values = {}
        lines = read_text(self.path).splitlines()
        index = 0
        while index < len(lines):
            line = lines[index].strip()
            index += 1
            if not line or line.startswith("#"):
                continue
            match = re.match(r"^set\s+(\w+)\s+(.*)$", line)
            need(match, f"{self.path}: unparsed line {line[:60]}")
            name, value = match.groups()
            while value.count("{") > value.count("}"):
                need(index < len(lines), f"{self.path}: {name} is not closed")
                value += " " + lines[index].strip()
                index += 1
            values[name] = value.strip()
        return values

    def numbers(self, name, count):
        if self.values is None:
            self.values = self.read()
        need(name in self.values, f"{self.path} sets no {name}")
        words = self.values[name].removeprefix("{").removesuffix("}").split()
        need(len(words) == count and all(re.fullmatch(r"-?\d+(\.\d*)?", word) for word in words),
             f"{self.path}: {name} is {self.values[name]}, not {count} numbers")
        return tuple(float(word) for word in words)


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in read_text(expand(path)).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"use": "SIGNAL", "rects": []}
            elif pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "RECT":
                masters[name]["pins"][pin]["rects"].append(tuple(float(w) for w in words[1:5]))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END \1",
                             text, re.S | re.M):
        sections[match.group(1)] = match.group(2)
    return sections


def read_def(path):
    text = read_text(path)
    design = {}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    need(match, f"{path}: no UNITS")
    units = float(match.group(1))
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    need(match, f"{path}: no DIEAREA")
    design["die"] = tuple(int(v) / units for v in match.groups())

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    need(rows, f"{path}: no ROWS")
    core = [1e30, 1e30, -1e30, -1e30]
    for x, y, count_x, count_y, step_x, step_y in rows:
        x0, y0 = int(x) / units, int(y) / units
        core[0] = min(core[0], x0)
        core[1] = min(core[1], y0)
        core[2] = max(core[2], x0 + int(count_x) * int(step_x) / units)
        core[3] = max(core[3], y0 + 0.27)
    design["core"] = tuple(core)

    sections = def_sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        need(name in sections, f"{path}: no {name} section")

    components = {}
    for entry in sections["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = {"master": master, "status": status,
                                "x": int(x) / units, "y": int(y) / units, "orient": orient}
        elif entry.strip():
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            need(match, f"{path}: unparsed component {entry.strip()[:60]}")
            components[match.group(1)] = {"master": match.group(2), "status": "UNPLACED"}
    design["components"] = components

    pins = {}
    for entry in sections["PINS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            need(not entry.strip(), f"{path}: unparsed pin {entry.strip()[:60]}")
            continue
        name = match.group(1)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        places = re.findall(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[name] = {"net": match.group(2), "use": use.group(1) if use else "SIGNAL",
                      "direction": direction.group(1) if direction else "INPUT",
                      "layers": layers, "places": [(int(x) / units, int(y) / units) for x, y in places]}
    design["pins"] = pins

    nets = {}
    wires = []
    for entry in sections["NETS"].split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+", 1)[0]
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+((?:\(\s*[-\d\s*]+\)\s*)+)", entry):
            coords = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", points)
            last = None
            for x, y in coords:
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                if last:
                    wires.append((layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
                last = (x, y)
    design["nets"] = nets
    design["wires"] = wires
    return design


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    need(match, f"not a metal layer: {name}")
    return int(match.group(1))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(component, masters):
    master = masters.get(component["master"])
    need(master and master["size"], f"no LEF size for {component['master']}")
    width, height = master["size"]
    if ORIENTS.get(component["orient"], "R0") in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(master):
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    width, height = master["size"]
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
            counts[min(distances, key=distances.get)] += 1
    need(sum(counts.values()), "a memory without signal pins")
    return max(counts, key=counts.get)


def turned(side, orient):
    flips = {"R0": {}, "MY": {"west": "east", "east": "west"},
             "MX": {"south": "north", "north": "south"},
             "R180": {"west": "east", "east": "west", "south": "north", "north": "south"}}
    need(orient in flips, f"orientation {orient} turns the M4 pins")
    return flips[orient].get(side, side)


def check_settings(level, settings, targets, limits, report):
    routing = targets["routing"]
    need(settings.get("MAX_ROUTING_LAYER") == routing["top_layer"],
         f"settings route to {settings.get('MAX_ROUTING_LAYER')}, the target is {routing['top_layer']}")
    need(limits.get("routing", {}).get("top_layer") == routing["top_layer"],
         f"the limits give {limits.get('routing', {}).get('top_layer')} as top layer, the target {routing['top_layer']}")
    need(settings.get("SUPPLY_PIN_LAYER") == routing["supply_pin_layer"],
         f"settings put supply pins on {settings.get('SUPPLY_PIN_LAYER')}, the target is {routing['supply_pin_layer']}")
    if "scan" in targets:
        need(settings.get("SCAN_CHAINS") == str(targets["scan"]["chains"]),
             f"settings stitch {settings.get('SCAN_CHAINS')} chains, the target is {targets['scan']['chains']}")
    if "CORE_UTILIZATION" in settings:
        need(abs(float(settings["CORE_UTILIZATION"]) - targets["utilization"]["start"]) < 1e-6,
             f"settings start at {settings['CORE_UTILIZATION']} utilization, the target is {targets['utilization']['start']}")
    report.append(f"settings: routing to {routing['top_layer']}, supply pins on {routing['supply_pin_layer']}")


def check_utilization(design, masters, targets, report):
    core = design["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        need(master and master["size"], f"no LEF size for {component['master']}")
        if master["class"] in ("CORE",) and component["master"].startswith(("FILLER", "DECAP")):
            continue
        used += master["size"][0] * master["size"][1]
    utilization = used / core_area
    limits = targets["utilization"]
    low = limits["start"] - limits["tolerance"]
    need(low <= utilization <= limits["max"],
         f"utilization {utilization:.3f}, outside {low:.3f} to {limits['max']:.3f}")
    report.append(f"utilization: {utilization:.3f} of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core")


def check_pins(design, targets, floorplan, report):
    die = design["die"]
    top = layer_number(targets["routing"]["top_layer"])
    supply = targets["routing"]["supply_pin_layer"]
    counts = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            need(pin["layers"] and all(layer == supply for layer in pin["layers"]),
                 f"supply pin {name} on {sorted(set(pin['layers']))}, not {supply}")
            continue
        need(pin["places"], f"pin {name} is not placed")
        need(all(layer_number(layer) <= top for layer in pin["layers"]),
             f"pin {name} on {pin['layers']}, above {targets['routing']['top_layer']}")
        x, y = pin["places"][0]
        edges = {"west": abs(x - die[0]), "east": abs(die[2] - x),
                 "south": abs(y - die[1]), "north": abs(die[3] - y)}
        edge = min(edges, key=edges.get)
        need(edges[edge] < 0.5, f"pin {name} at ({x:.2f}, {y:.2f}) is off the die edge")
        base = re.sub(r"\\?\[\d+\\?\]$", "", name)
        rule = next((rule for rule in targets["pins"]
                     if any(fnmatch.fnmatchcase(base, p) or fnmatch.fnmatchcase(name, p) for p in rule["ports"])), None)
        need(rule, f"no pin rule for {name}")
        need(edge == rule["edge"], f"pin {name} on the {edge} edge, the target is {rule['edge']}")
        if "floorplan" in rule:
            along = y - die[1] if edge in ("west", "east") else x - die[0]
            target = floorplan.numbers(rule["floorplan"], 1)[0]
            need(abs(along - target) <= rule["within_um"] + 1e-6,
                 f"pin {name} at {along:.3f} um along its edge, the floorplan's {rule['floorplan']} is {target:.3f}")
        elif "at" in rule:
            span = (x - die[0]) / (die[2] - die[0]) if edge in ("south", "north") else (y - die[1]) / (die[3] - die[1])
            need(abs(span - rule["at"]) <= rule.get("within", 0.02),
                 f"pin {name} at {span:.3f} of its edge, the target is {rule['at']}")
        counts[edge] = counts.get(edge, 0) + 1
    need(counts, "no signal pins")
    report.append("pins: " + ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items())))


def check_macros(design, masters, targets, report):
    rules = targets["macros"]
    core = design["core"]
    blocks = {name: c for name, c in design["components"].items()
              if masters.get(c["master"], {}).get("class") == "BLOCK"}
    need(len(blocks) == rules["count"], f"{len(blocks)} memories, the target is {rules['count']}")
    boxes = {}
    for name, component in blocks.items():
        need(component["status"] in ("FIXED", "COVER"), f"memory {name} is {component['status']}, not fixed")
        orient = ORIENTS.get(component["orient"], component["orient"])
        need(orient in rules["orientations"], f"memory {name} in {orient}, allowed {rules['orientations']}")
        boxes[name] = box_of(component, masters)

    names = sorted(boxes)
    for i, a in enumerate(names):
        box = boxes[a]
        need(box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and box[2] <= core[2] + 1e-3
             and box[3] <= core[3] + 1e-3, f"memory {a} leaves the core")
        for b in names[i + 1:]:
            need(not overlaps(box, boxes[b]), f"memories {a} and {b} overlap")
        gaps = {"west": box[0] - core[0], "east": core[2] - box[2],
                "south": box[1] - core[1], "north": core[3] - box[3]}
        need(min(gaps.values()) <= rules["edge_gap"],
             f"memory {a} stands {min(gaps.values()):.2f} um from the nearest core edge")

        side = turned(pin_side(masters[blocks[a]["master"]]), ORIENTS[blocks[a]["orient"]])
        free = gaps[side]
        for b, other in boxes.items():
            if b == a:
                continue
            if side in ("west", "east") and other[1] < box[3] and box[1] < other[3]:
                gap = box[0] - other[2] if side == "west" else other[0] - box[2]
            elif side in ("south", "north") and other[0] < box[2] and box[0] < other[2]:
                gap = box[1] - other[3] if side == "south" else other[1] - box[3]
            else:
                continue
            if gap >= 0:
                free = min(free, gap)
        need(free >= rules["channel"],
             f"memory {a} has its pins on the {side}, facing {free:.2f} um of free core, {rules['channel']} needed")

    halo = rules["halo"]
    cells = [c for name, c in design["components"].items()
             if name not in blocks and c["status"] != "UNPLACED"]
    legal = all(abs(c["y"] - core[1] - 0.27 * round((c["y"] - core[1]) / 0.27)) < 1e-3 for c in cells)
    if not legal:
        report.append(f"memories: {len(blocks)} on the core edges, pins facing {rules['channel']} um or more; "
                      "halos not judged, since the cells are not yet legalized")
        return
    for name, component in design["components"].items():
        if name in blocks or component["status"] == "UNPLACED":
            continue
        if component["master"].startswith("TAPCELL"):
            continue
        box = box_of(component, masters)
        for block, block_box in boxes.items():
            ring = (block_box[0] - halo + 1e-3, block_box[1] - halo + 1e-3,
                    block_box[2] + halo - 1e-3, block_box[3] + halo - 1e-3)
            need(not overlaps(box, ring), f"cell {name} stands in the halo of {block}")
    report.append(f"memories: {len(blocks)} on the core edges, pins facing {rules['channel']} um or more, halos clear")


def check_keepouts(design, masters, targets, floorplan, report):
    for keepout in targets.get("keepouts", []):
        box = floorplan.numbers(keepout["floorplan"], 4)
        need(box[0] < box[2] and box[1] < box[3], f"keep-out {keepout['name']} is empty: {box}")
        top = layer_number(keepout["max_layer"])
        for name, component in design["components"].items():
            if component["status"] != "UNPLACED":
                need(not overlaps(box_of(component, masters), box), f"{name} stands in keep-out {keepout['name']}")
        for name, pin in design["pins"].items():
            for x, y in pin["places"]:
                need(not (box[0] < x < box[2] and box[1] < y < box[3]), f"pin {name} in keep-out {keepout['name']}")
        for layer, x0, y0, x1, y1 in design["wires"]:
            if layer_number(layer) <= top:
                need(not overlaps((x0, y0, x1 + 1e-6, y1 + 1e-6), box),
                     f"{layer} wire at ({x0:.2f}, {y0:.2f}) crosses keep-out {keepout['name']}")
        report.append(f"keep-out {keepout['name']} (x {box[0]:.3f} to {box[2]:.3f}, y {box[1]:.3f} to {box[3]:.3f} um, "
                      f"{keepout['floorplan']} in {floorplan.path}): clear of cells, pins and wires up to {keepout['max_layer']}")


def check_scan(design, masters, targets, report):
    rules = targets["scan"]
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            pin_net[(inst, pin)] = net
    loads = {}
    for net, terminals in nets.items():
        loads[net] = terminals

    flops = sorted(name for name, c in components.items() if fnmatch.fnmatchcase(c["master"], rules["cell"]))
    need(flops, "no scan flops")
    plain = [name for name, c in components.items() if c["master"].startswith(("DFFHQN", "DFFHQx", "DFFLQ"))]
    need(not plain, f"{len(plain)} flops without scan, such as {plain[0] if plain else ''}")

    def is_buffer(inst):
        return inst in components and BUFFERS.match(components[inst]["master"])

    def driver_of(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif pin in ("Y", "QN", "L", "H"):
                return (inst, pin)
        return None

    for flop in flops:
        net = pin_net.get((flop, "SE"))
        need(net, f"{flop}/SE is unconnected")
        for _ in range(256):
            driver = driver_of(net)
            need(driver, f"{flop}/SE: net {net} has no driver")
            if driver[0] == "PIN":
                break
            need(is_buffer(driver[0]), f"{flop}/SE is driven by {driver[0]}, not by {rules['enable']} through buffers")
            net = pin_net.get((driver[0], "A"))
        need(driver == ("PIN", rules["enable"]), f"{flop}/SE does not come from {rules['enable']}")

    def next_stops(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN" and pin.startswith(rules["output"] + "["):
                    found.append(("PIN", pin))
                elif pin == "SI" and inst in components:
                    found.append((inst, pin))
                elif pin == "A" and is_buffer(inst):
                    output = pin_net.get((inst, "Y"))
                    if output:
                        queue.append(output)
        return found

    visited = set()
    lengths = []
    hops = []
    avoid = rules["avoid_last"]
    for chain in range(rules["chains"]):
        port = f"{rules['input']}[{chain}]"
        need(port in design["pins"], f"no port {port}")
        net = design["pins"][port]["net"]
        order = []
        while True:
            stops = [s for s in next_stops(net) if s[0] == "PIN" or s[0] not in order]
            need(len(stops) == 1, f"chain {chain} after {order[-1] if order else port}: "
                 f"{len(stops)} next stops {stops[:3]}")
            inst, pin = stops[0]
            if inst == "PIN":
                need(pin == f"{rules['output']}[{chain}]", f"chain {chain} ends at {pin}")
                break
            need(inst not in visited, f"{inst} is in two chains")
            visited.add(inst)
            order.append(inst)
            net = pin_net.get((inst, "QN"))
            need(net, f"{inst}/QN is unconnected")
        need(order, f"chain {chain} is empty")
        need(not fnmatch.fnmatchcase(order[-1], avoid), f"chain {chain} ends on {order[-1]}, a synchronizer's first stage")
        lengths.append(len(order))
        for a, b in zip(order, order[1:]):
            hops.append(abs(components[a]["x"] - components[b]["x"]) + abs(components[a]["y"] - components[b]["y"]))
    missing = [flop for flop in flops if flop not in visited]
    need(not missing, f"{len(missing)} scan flops in no chain, such as {missing[0] if missing else ''}")
    need(max(lengths) - min(lengths) <= rules["max_imbalance"], f"chain lengths {lengths}")
    mean_hop = sum(hops) / max(1, len(hops))
    need(mean_hop <= rules["max_mean_hop_um"], f"mean scan hop {mean_hop:.1f} um, above {rules['max_mean_hop_um']}")
    report.append(f"scan: {len(lengths)} chains of {lengths}, mean hop {mean_hop:.1f} um, ends clear of {avoid}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level and its flow settings to its targets.")
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_file", help="placed DEF (default build/LEVEL/5_place.def)")
    parser.add_argument("--settings", help="flow settings (default flow/LEVEL/config.mk)")
    parser.add_argument("--targets", help="targets (default flow/LEVEL/targets.json)")
    parser.add_argument("--limits", help="locked limits (default signoff/LEVEL.limits.toml)")
    parser.add_argument("--floorplan", help="floorplan figures (default FLOORPLAN_BLOCKS of the settings)")
    parser.add_argument("--lefs", nargs="+", help="abstracts of the partitions and memories (default the targets' lefs)")
    args = parser.parse_args()
    level = args.level
    report = []
    try:
        targets = json.loads(read_text(args.targets or f"flow/{level}/targets.json"))
        for key in ("utilization", "routing", "pins"):
            need(key in targets, f"targets have no {key}")
        settings = read_settings(args.settings or f"flow/{level}/config.mk")
        limits = tomllib.loads(read_text(args.limits or f"signoff/{level}.limits.toml"))
        check_settings(level, settings, targets, limits, report)
        floorplan = Floorplan(args.floorplan or settings.get("FLOORPLAN_BLOCKS"))

        platform = "$FLOW_HOME/platforms/asap7/lef"
        lefs = [f"{platform}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
        masters = read_lefs(lefs + (args.lefs or targets.get("lefs", [])))
        design = read_def(args.def_file or f"build/{level}/5_place.def")
        check_utilization(design, masters, targets, report)
        check_pins(design, targets, floorplan, report)
        if "macros" in targets:
            check_macros(design, masters, targets, report)
        check_keepouts(design, masters, targets, floorplan, report)
        if "scan" in targets:
            check_scan(design, masters, targets, report)
    except KeyError as error:
        print(f"FAIL {level}: missing entry {error}")
        return 1
    except (Failure, ValueError) as error:
        for line in report:
            print(f"ok   {line}")
        print(f"FAIL {level}: {error}")
        return 1
    for line in report:
        print(f"ok   {line}")
    print(f"PASS {level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
