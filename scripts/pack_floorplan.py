#!/usr/bin/env python3
"""Pack the birjand_eq top level by sequence pair and write its floorplan.

The method is that of Murata, Fujiyoshi, Nakatake and Kajitani, "VLSI module
placement based on rectangle-packing by the sequence-pair" (IEEE TCAD 15(12),
1996): a pair of block orders fixes, for every two blocks, whether one is left
of or below the other, and longest paths in the horizontal and vertical
constraint graphs give the least packing that keeps those relations
(Kahng, Lienig, Markov and Hu, "VLSI Physical Design", chapter 3, Chip
Planning). The keep-out is a fixed block, bounded from below by source edges
and checked against its upper bound as in the difference-constraint treatment
of Cormen et al., "Introduction to Algorithms", section 22.4.
"""

import argparse
import math
import os
import random
import re
import sys

HALO = 6.0
CHANNEL = 2 * HALO
KEEP_OUT = 40.0
KEEP_OUT_CENTRE_Y = 100.0
X_GRID = 0.432
Y_GRID = 0.27
TRACKER_Y_GRID = 2.16
BUMP_PITCH = 50.0
PAD = 16.0
PAD_POINTS = (-8.0, -4.0, 0.0, 4.0, 8.0)

LANES = ("lane0", "lane1", "lane2", "lane3")

# Top-level logic regions, sized from the synthesized area of their modules
# (um2). The register region holds the register port, configuration, status
# and resets. Placement grew the top level's cells from 1,780 to 3,011 um2
# (scan flops, port buffers and repair), and each region is sized for its
# grown cells at half utilization.
SYNTH_AREA = {
    "intake": 737.0,
    "fetch": 220.7,
    "broadcast": 411.4,
    "merge": 306.1,
    "register": 34.5 + 41.0 + 17.8 + 3.0 + 4 * 0.73 + 3 * 1.04,
}
PLACED_GROWTH = 3011.0 / 1780.0
TOP_UTILIZATION = 0.5
SOFT_ASPECTS = (0.5, 0.71, 1.0, 1.41, 2.0)

# bus widths between blocks, for the wire length of the search
PILOT_BITS = 145
DATA_BITS = 193
BROADCAST_BITS = 197 + 265
RESULT_BITS = 132
PILOT_PIN_BITS = 146
DATA_PIN_BITS = 209
EAST_PIN_BITS = 134
NORTH_PIN_BITS = 71
CONFIG_BITS = 33

# a pin-to-register wire spends the port budget, not a whole cycle
PORT_WEIGHT = 2.0

DIE_AREA_LIMIT = 200000.0


class Block:
    def __init__(self, name, width, height, halo=0.0, soft_area=None):
        self.name = name
        self.width = width
        self.height = height
        self.halo = halo
        self.soft_area = soft_area

    @property
    def outer_width(self):
        return self.width + 2 * self.halo

    @property
    def outer_height(self):
        return self.height + 2 * self.halo


def constraint_graphs(plus, minus):
    """Edges of the horizontal and vertical constraint graphs of a sequence pair.

    a before b in both orders: a is left of b. b before a in plus and a
    before b in minus: a is below b.
    """
    pos_plus = {b: i for i, b in enumerate(plus)}
    pos_minus = {b: i for i, b in enumerate(minus)}
    left = []
    below = []
    for a in plus:
        for b in plus:
            if a == b:
                continue
            if pos_plus[a] < pos_plus[b] and pos_minus[a] < pos_minus[b]:
                left.append((a, b))
            elif pos_plus[b] < pos_plus[a] and pos_minus[a] < pos_minus[b]:
                below.append((a, b))
    return left, below


def longest_paths(order, edges, size, lower):
    """Longest path from the source to each block, visiting a topological order."""
    into = {b: [] for b in order}
    for a, b in edges:
        into[b].append(a)
    start = {}
    via = {}
    for b in order:
        start[b] = lower.get(b, 0.0)
        via[b] = None
        for a in into[b]:
            if start[a] + size[a] > start[b]:
                start[b] = start[a] + size[a]
                via[b] = a
    return start, via


def latest_starts(order, edges, size, total):
    """Latest start of each block that keeps the packing within the total."""
    out = {b: [] for b in order}
    for a, b in edges:
        out[a].append(b)
    latest = {}
    for a in reversed(order):
        latest[a] = total - size[a]
        for b in out[a]:
            latest[a] = min(latest[a], latest[b] - size[a])
    return latest


def critical_path(via, start, size):
    end = max(start, key=lambda b: start[b] + size[b])
    path = [end]
    while via[path[-1]] is not None:
        path.append(via[path[-1]])
    return list(reversed(path))


def pack(plus, minus, blocks, raise_blocks=()):
    """Packing of the padded blocks with the keep-out fixed, or None if the width never settles.

    The keep-out's lower-left corner is bounded from below by source edges of
    weight x* and y*, and its upper bounds x <= x*, y <= y* are checked after
    the longest paths: a violation is the positive cycle that the upper-bound
    edges would close. x* depends on the die width, so the packing repeats
    until the width settles.
    """
    width_of = {b: blocks[b].outer_width for b in plus}
    height_of = {b: blocks[b].outer_height for b in plus}
    left, below = constraint_graphs(plus, minus)
    fixed_y = KEEP_OUT_CENTRE_Y - KEEP_OUT / 2
    die_width = sum(width_of[b] for b in LANES[:2])
    for _ in range(20):
        fixed_x = die_width / 3 - KEEP_OUT / 2
        x, x_via = longest_paths(plus, left, width_of, {"keepout": fixed_x})
        y, y_via = longest_paths(minus, below, height_of, {"keepout": fixed_y})
        width = max(x[b] + width_of[b] for b in plus)
        height = max(y[b] + height_of[b] for b in plus)
        if abs(width - die_width) < 1e-6:
            break
        die_width = width
    else:
        return None
    overshoot = max(0.0, x["keepout"] - fixed_x) + max(0.0, y["keepout"] - fixed_y)
    for name in raise_blocks:
        y[name] = latest_starts(minus, below, height_of, height)[name]
    return {
        "x": x, "y": y, "width": width, "height": height,
        "overshoot": overshoot, "left": left, "below": below,
        "width_path": critical_path(x_via, x, width_of),
        "height_path": critical_path(y_via, y, height_of),
    }


def placed(result, blocks):
    """Block rectangles without their halos, in die coordinates."""
    boxes = {}
    for name, block in blocks.items():
        x0 = result["x"][name] + block.halo
        y0 = result["y"][name] + block.halo
        boxes[name] = (x0, y0, x0 + block.width, y0 + block.height)
    return boxes


def snapped(result, blocks):
    """Rectangles with the partitions' corners on the placement grid.

    The lanes move as one array, whose pitch is the largest grid multiple
    that leaves a channel of at most 12 um: x on the sites and M5 tracks
    (0.432 um), y on the rows. Lane pins lie on the south edge only. The
    tracker also has M4 pins on its west and east edges, so its y is on the
    2.16 um grid of rows and M4 tracks. It moves left and down to the grid,
    or one step up where moving down would widen its channel to the lanes
    beyond CHANNEL.
    """
    boxes = placed(result, blocks)
    lane = blocks["lane0"]
    x0 = snap(boxes["lane0"][0], X_GRID)
    y0 = snap(boxes["lane0"][1], Y_GRID)
    pitch_x = snap(lane.width + CHANNEL, X_GRID)
    pitch_y = snap(lane.height + CHANNEL, Y_GRID)
    for name, (column, row) in zip(LANES, ((0, 0), (1, 0), (0, 1), (1, 1))):
        x = x0 + column * pitch_x
        y = y0 + row * pitch_y
        boxes[name] = (x, y, x + lane.width, y + lane.height)
    tracker = blocks["tracker"]
    x = snap(boxes["tracker"][0], X_GRID)
    y = snap(boxes["tracker"][1], TRACKER_Y_GRID)
    above = [boxes[lane][1] for lane in LANES
             if boxes[lane][0] < x + tracker.width and x < boxes[lane][2] and boxes[lane][1] >= y + tracker.height]
    if above and min(above) - (y + tracker.height) > CHANNEL:
        y += TRACKER_Y_GRID
    boxes["tracker"] = (x, y, x + tracker.width, y + tracker.height)
    return boxes


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def anchors(name, boxes, width, height, pins):
    """Points that a logic region connects to, each with its bus width.

    A point is (x, y, bits), where None stands for a coordinate that does not
    count: top-level pins slide along their die edge, so only the distance
    across the die counts for them, twice for the pilot, data and demapper
    pins, since those wires spend the port budgets. Partition pins are the
    centroids of their groups in the abstracts.
    """
    def at(block, group):
        box = boxes[block]
        offset = pins[block.rstrip("0123456789")][group]
        return (box[0] + offset[0], box[1] + offset[1])

    points = []
    if name == "intake":
        points.append((0.0, None, PORT_WEIGHT * PILOT_PIN_BITS))
        points.append((*at("tracker", "pilot"), PILOT_BITS))
        points += [(*at(lane, "pilot"), PILOT_BITS) for lane in LANES]
    elif name == "fetch":
        points.append((0.0, None, PORT_WEIGHT * DATA_PIN_BITS))
        points += [(*at(lane, "data"), DATA_BITS) for lane in LANES]
    elif name == "broadcast":
        points.append((*at("tracker", "broadcast"), BROADCAST_BITS))
        points += [(*at(lane, "broadcast"), BROADCAST_BITS) for lane in LANES]
    elif name == "merge":
        points.append((width, None, PORT_WEIGHT * EAST_PIN_BITS))
        points += [(*at(lane, "result"), RESULT_BITS) for lane in LANES]
    elif name == "register":
        points.append((None, height, NORTH_PIN_BITS))
        points.append((*at("tracker", "config"), CONFIG_BITS))
    return points


def wire_length(boxes, width, height, pins):
    """Bus bits times Manhattan distance from each logic region's centre."""
    total = 0.0
    for name in SYNTH_AREA:
        x, y = centre(boxes[name])
        for ax, ay, bits in anchors(name, boxes, width, height, pins):
            if ax is not None:
                total += bits * abs(x - ax)
            if ay is not None:
                total += bits * abs(y - ay)
    return total


def weighted_median(points):
    points = sorted(points)
    half = sum(w for _, w in points) / 2
    running = 0.0
    for value, weight in points:
        running += weight
        if running >= half:
            return value
    return points[-1][0]


def place_soft(boxes, blocks, left, below, width, height, pins):
    """Each logic region moves within its slack towards its connections.

    The packing pushes every block left and down, so a region ends against
    its neighbours however far its pins are. A region may stand anywhere
    between the blocks that the sequence pair puts on either side of it (its
    slack in the constraint graphs), and the wire length of a region alone is
    least at the weighted median of its connections in each direction, so it
    moves there or to the nearer end of its slack. The partitions stay.
    """
    def outer(name):
        box = boxes[name]
        halo = blocks[name].halo
        return (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)

    for name in SYNTH_AREA:
        box = boxes[name]
        size = (box[2] - box[0], box[3] - box[1])
        points = anchors(name, boxes, width, height, pins)
        corner = []
        for axis, edges, extent in ((0, left, width), (1, below, height)):
            low = max([outer(a)[axis + 2] for a, b in edges if b == name] + [0.0])
            high = min([outer(b)[axis] for a, b in edges if a == name] + [extent]) - size[axis]
            target = weighted_median([(p[axis], p[2]) for p in points if p[axis] is not None]) - size[axis] / 2
            corner.append(box[axis] if low > high else min(max(target, low), high))
        boxes[name] = (corner[0], corner[1], corner[0] + size[0], corner[1] + size[1])
    return boxes


def lane_channels(boxes):
    lower = boxes["lane1"][0] - boxes["lane0"][2]
    upper = boxes["lane3"][0] - boxes["lane2"][2]
    west = boxes["lane2"][1] - boxes["lane0"][3]
    east = boxes["lane3"][1] - boxes["lane1"][3]
    channels = {"lower": lower, "upper": upper, "west": west, "east": east}
    tracker = boxes["tracker"]
    for lane in ("lane0", "lane1"):
        box = boxes[lane]
        if box[0] < tracker[2] and tracker[0] < box[2]:
            channels[f"tracker-{lane}"] = box[1] - tracker[3]
    return channels


def evaluate(plus, minus, blocks, pins):
    result = pack(plus, minus, blocks, raise_blocks=("tracker",))
    if result is None:
        return math.inf, None
    boxes = place_soft(placed(result, blocks), blocks, result["left"], result["below"],
                       result["width"], result["height"], pins)
    area = result["width"] * result["height"]
    aspect = max(result["width"], result["height"]) / min(result["width"], result["height"])
    channel_excess = sum(max(0.0, c - CHANNEL) for c in lane_channels(boxes).values())
    band_excess = max(0.0, min(boxes[lane][1] for lane in ("lane0", "lane1")) - least_band(blocks))
    cost = area * (1 + 4 * max(0.0, aspect - 1.05))
    cost += 0.05 * wire_length(boxes, result["width"], result["height"], pins)
    cost += 1e4 * (result["overshoot"] + channel_excess + band_excess)
    return cost, result


def least_band(blocks):
    """Height of the south band that the keep-out or the tracker needs.

    The logic regions must fit beside them: a band raised for a region costs
    the whole die's width.
    """
    keep_out = KEEP_OUT_CENTRE_Y + KEEP_OUT / 2 + HALO
    tracker = blocks["tracker"]
    return max(keep_out, tracker.outer_height + HALO)


def reshape(block, aspect):
    block.width = math.sqrt(block.soft_area * aspect)
    block.height = block.soft_area / block.width


def search(blocks, pins, seed, steps):
    """Annealing over the pair and the soft blocks' shapes.

    The lanes lead the first sequence and close the second, in a fixed
    order, so every pair searched holds them in one 2 x 2 array in R0 with
    every other block below them, in the south band. Moves are those of
    Murata et al. among the band's blocks: a swap in the first sequence, a
    swap in both, and a new shape for a soft block, and also a move of one
    block to another place in one sequence.
    """
    rng = random.Random(seed)
    others = [b for b in blocks if b not in LANES]
    plus = ["lane2", "lane3", "lane0", "lane1"] + others
    minus = others + ["lane0", "lane1", "lane2", "lane3"]
    shapes = {b: 1.0 for b in blocks if blocks[b].soft_area}
    for name, aspect in shapes.items():
        reshape(blocks[name], aspect)
    cost, _ = evaluate(plus, minus, blocks, pins)
    best = (cost, list(plus), list(minus), dict(shapes))
    temperature = 0.02 * cost
    for _ in range(steps):
        trial_plus, trial_minus, trial_shapes = list(plus), list(minus), dict(shapes)
        move = rng.random()
        if move < 0.3:
            a, b = rng.sample(others, 2)
            i, j = trial_plus.index(a), trial_plus.index(b)
            trial_plus[i], trial_plus[j] = b, a
        elif move < 0.55:
            a, b = rng.sample(others, 2)
            for order in (trial_plus, trial_minus):
                i, j = order.index(a), order.index(b)
                order[i], order[j] = b, a
        elif move < 0.85:
            name = rng.choice(others)
            if rng.random() < 0.5:
                trial_plus.remove(name)
                trial_plus.insert(len(LANES) + rng.randrange(len(others)), name)
            else:
                trial_minus.remove(name)
                trial_minus.insert(rng.randrange(len(others)), name)
        else:
            name = rng.choice(list(shapes))
            trial_shapes[name] = rng.choice(SOFT_ASPECTS)
        for name, aspect in trial_shapes.items():
            reshape(blocks[name], aspect)
        trial_cost, _ = evaluate(trial_plus, trial_minus, blocks, pins)
        if trial_cost < cost or rng.random() < math.exp(-(trial_cost - cost) / max(temperature, 1e-9)):
            plus, minus, shapes, cost = trial_plus, trial_minus, trial_shapes, trial_cost
            if cost < best[0]:
                best = (cost, list(plus), list(minus), dict(shapes))
        temperature *= 0.9995
    _, plus, minus, shapes = best
    for name, aspect in shapes.items():
        reshape(blocks[name], aspect)
    return plus, minus, shapes


def read_size(text):
    """Width and height from 'WxH', a LEF (SIZE W BY H) or a size report (die_um W H)."""
    match = re.fullmatch(r"([\d.]+)x([\d.]+)", text)
    if match:
        return float(match.group(1)), float(match.group(2))
    with open(text) as handle:
        content = handle.read()
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", content, re.M)
    if not match:
        match = re.search(r"^die_um\s+([\d.]+)\s+([\d.]+)", content, re.M)
    if not match:
        sys.exit(f"pack_floorplan: no size in {text}")
    return float(match.group(1)), float(match.group(2))


# pin groups of the partitions, by port prefix, and where a size without a
# LEF puts them (fractions of the width and height)
PIN_GROUPS = {
    "lane": {"pilot": ("pil_",), "data": ("dat_",), "broadcast": ("bc_", "cov_"), "result": ("res_",)},
    "tracker": {"pilot": ("pil_",), "broadcast": ("bc_", "cov_"), "config": ("cfg_",)},
}
PIN_DEFAULTS = {
    "lane": {"pilot": (0.12, 0.0), "data": (0.36, 0.0), "broadcast": (0.69, 0.0), "result": (0.94, 0.0)},
    "tracker": {"pilot": (0.0, 0.25), "broadcast": (1.0, 0.5), "config": (0.25, 1.0)},
}


def read_pins(text, kind, width, height):
    """Centroid of each pin group in a LEF, or the default places for a bare size."""
    groups = PIN_GROUPS[kind]
    found = {group: [] for group in groups}
    if os.path.isfile(text):
        with open(text) as handle:
            content = handle.read()
        for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", content, re.S | re.M):
            rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", match.group(2))
            if not rect:
                continue
            x0, y0, x1, y1 = (float(v) for v in rect.groups())
            for group, prefixes in groups.items():
                if match.group(1).startswith(prefixes):
                    found[group].append(((x0 + x1) / 2, (y0 + y1) / 2))
    pins = {}
    for group in groups:
        points = found[group]
        if points:
            pins[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        elif os.path.isfile(text) and re.search(r"^\s*PIN\s", content, re.M):
            sys.exit(f"pack_floorplan: no {group} pins in {text}")
        else:
            fx, fy = PIN_DEFAULTS[kind][group]
            pins[group] = (fx * width, fy * height)
    return pins


def read_pilot_group(path, master):
    """Bounding box of the pilot stores in a lane's DEF, in lane coordinates."""
    with open(path) as handle:
        content = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", content)
    if not units:
        sys.exit(f"pack_floorplan: no units in {path}")
    scale = float(units.group(1))
    found = re.findall(
        r"-\s+\S+\s+" + re.escape(master) + r"\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
        content)
    if len(found) != 4:
        sys.exit(f"pack_floorplan: expected 4 placed {master} in {path}, found {len(found)}")
    return [(int(x) / scale, int(y) / scale) for x, y, _ in found]


def read_size_lef_macro(name):
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef", name + ".lef")
    return read_size(path)


def snap(value, grid):
    return grid * math.floor(value / grid + 1e-9)


def bump_array(width, height, groups):
    """VDD and VSS pads, each rail on a 50 um pitch in both directions.

    Every pad sits on an M9 strap of its own net: VDD straps at x0 + 50 i,
    VSS straps halfway between, with the VSS rows 25 um above the VDD rows.
    The offset is chosen on a 1 um grid so that the pilot-store group of
    every lane holds the most whole pads of each rail.
    """
    half = BUMP_PITCH / 2

    def bumps(x0, y0):
        found = {"VDD": [], "VSS": []}
        for net, dx, dy in (("VDD", 0.0, 0.0), ("VSS", half, half)):
            y = y0 + dy
            while y + PAD / 2 <= height:
                x = x0 + dx
                while x + PAD / 2 <= width:
                    found[net].append((x, y))
                    x += BUMP_PITCH
                y += BUMP_PITCH
        return found

    def inside(pad, box):
        return (box[0] <= pad[0] - PAD / 2 and pad[0] + PAD / 2 <= box[2]
                and box[1] <= pad[1] - PAD / 2 and pad[1] + PAD / 2 <= box[3])

    best = None
    for x0 in range(int(PAD / 2), int(PAD / 2 + BUMP_PITCH)):
        for y0 in range(int(PAD / 2), int(PAD / 2 + BUMP_PITCH)):
            array = bumps(float(x0), float(y0))
            worst = min(sum(inside(p, g) for p in array[net]) for g in groups for net in array)
            if best is None or worst > best[0]:
                best = (worst, x0, y0, array)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="lane abstract LEF, size report or WxH")
    parser.add_argument("--tracker", required=True, help="tracker abstract LEF, size report or WxH")
    parser.add_argument("--lane-def", help="lane DEF with its placed memories, for the bump plan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--restarts", type=int, default=8)
    parser.add_argument("--steps", type=int, default=20000)
    parser.add_argument("--out", help="Tcl file of positions for the floorplan stage")
    parser.add_argument("--bumps", help="TOML file of supply sources for signoff")
    args = parser.parse_args()

    lane_width, lane_height = read_size(args.lane)
    tracker_width, tracker_height = read_size(args.tracker)
    pins = {"lane": read_pins(args.lane, "lane", lane_width, lane_height),
            "tracker": read_pins(args.tracker, "tracker", tracker_width, tracker_height)}

    # blocks
    blocks = {name: Block(name, lane_width, lane_height, HALO) for name in LANES}
    blocks["tracker"] = Block("tracker", tracker_width, tracker_height, HALO)
    blocks["keepout"] = Block("keepout", KEEP_OUT, KEEP_OUT)
    for name, area in SYNTH_AREA.items():
        blocks[name] = Block(name, 1.0, 1.0, 0.0, soft_area=area * PLACED_GROWTH / TOP_UTILIZATION)

    # search, keeping the best of several annealing runs
    best = None
    for seed in range(args.seed, args.seed + args.restarts):
        plus, minus, shapes = search(blocks, pins, seed, args.steps)
        cost, _ = evaluate(plus, minus, blocks, pins)
        print(f"annealing seed {seed}: cost {cost:.0f}")
        if best is None or cost < best[0]:
            best = (cost, plus, minus, shapes)
    _, plus, minus, shapes = best
    for name, aspect in shapes.items():
        reshape(blocks[name], aspect)
    result = pack(plus, minus, blocks, raise_blocks=("tracker",))
    if result is None or result["overshoot"] > 1e-6:
        sys.exit("pack_floorplan: the keep-out cannot stand at its fixed place")

    # snap to the placement grid, never widening a channel
    width = X_GRID * math.ceil(result["width"] / X_GRID - 1e-9)
    height = Y_GRID * math.ceil(result["height"] / Y_GRID - 1e-9)
    boxes = snapped(result, blocks)
    keep_x = width / 3 - KEEP_OUT / 2
    boxes["keepout"] = (keep_x, KEEP_OUT_CENTRE_Y - KEEP_OUT / 2,
                        keep_x + KEEP_OUT, KEEP_OUT_CENTRE_Y + KEEP_OUT / 2)
    boxes = place_soft(boxes, blocks, result["left"], result["below"], width, height, pins)

    # checks
    channels = lane_channels(boxes)
    failures = []
    for side, gap in channels.items():
        if not side.startswith("tracker") and (gap > CHANNEL + 1e-6 or gap < CHANNEL - 0.5):
            failures.append(f"{side} lane channel {gap:.3f} um")
    hard = [n for n in blocks if not blocks[n].soft_area]
    for i, a in enumerate(hard):
        for b in hard[i + 1:]:
            p, q = boxes[a], boxes[b]
            gap = max(q[0] - p[2], p[0] - q[2], q[1] - p[3], p[1] - q[3])
            if gap < HALO - TRACKER_Y_GRID:
                failures.append(f"{a} and {b} {gap:.3f} um apart")
    for name in hard:
        box = boxes[name]
        if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height:
            failures.append(f"{name} outside the die")
    if not (boxes["lane0"][2] <= boxes["lane1"][0] and boxes["lane2"][2] <= boxes["lane3"][0]
            and boxes["lane0"][3] <= boxes["lane2"][1] and boxes["lane1"][3] <= boxes["lane3"][1]):
        failures.append("lanes are not one 2 x 2 array")
    for side, gap in channels.items():
        if side.startswith("tracker") and (gap > CHANNEL + 1e-6 or gap < CHANNEL - TRACKER_Y_GRID):
            failures.append(f"{side} channel {gap:.3f} um")
    band_top = min(boxes[lane][1] for lane in ("lane0", "lane1"))
    for name in ("tracker", "keepout", *SYNTH_AREA):
        if boxes[name][3] > band_top + 1e-6:
            failures.append(f"{name} is not in the south band")

    # clock reservations: the row channel for the trunk and the root in the
    # vertical channel between the lower lanes
    row_channel = (0.0, boxes["lane0"][3], boxes["lane3"][0], boxes["lane2"][1])
    root_channel = (boxes["lane0"][2], boxes["lane0"][1], boxes["lane1"][0], boxes["lane0"][3])
    lower_pin = boxes["lane0"][1]
    upper_pin = boxes["lane2"][1]
    root = ((root_channel[0] + root_channel[2]) / 2, (lower_pin + upper_pin) / 2)
    clock_pin_y = (row_channel[1] + row_channel[3]) / 2

    # figures
    die_area = width * height
    partition_area = sum((boxes[n][2] - boxes[n][0]) * (boxes[n][3] - boxes[n][1])
                         for n in (*LANES, "tracker"))
    keep_area = KEEP_OUT * KEEP_OUT
    soft_area = sum(blocks[n].soft_area for n in SYNTH_AREA)
    whitespace = die_area - partition_area - keep_area
    branches = {lane: abs(root[0] - (boxes[lane][0] + boxes[lane][2]) / 2) + abs(root[1] - boxes[lane][1])
                for lane in LANES}

    print(f"sequence pair: plus ({' '.join(plus)})")
    print(f"               minus ({' '.join(minus)})")
    print(f"width critical path: s {' '.join(result['width_path'])} t")
    print(f"height critical path: s {' '.join(result['height_path'])} t")
    print(f"die {width:.3f} x {height:.3f} um, {die_area:.0f} um2, aspect {max(width, height) / min(width, height):.3f}")
    print(f"partitions {partition_area:.0f} um2 ({100 * partition_area / die_area:.1f}%), keep-out {keep_area:.0f} um2")
    print(f"top logic regions {soft_area:.0f} um2 estimated, at {TOP_UTILIZATION:.0%} utilization")
    print(f"whitespace outside the partitions and keep-out {whitespace:.0f} um2 ({100 * whitespace / die_area:.1f}%),"
          f" {whitespace - soft_area:.0f} um2 beyond the logic regions")
    print("lane channels " + ", ".join(f"{k} {v:.3f}" for k, v in channels.items()) + " um")
    print(f"wire length {wire_length(boxes, width, height, pins) / 1e3:.0f} mm x bit (bus bits x Manhattan distance)")
    for name in blocks:
        box = boxes[name]
        shape = f" aspect {shapes[name]}" if name in shapes else ""
        print(f"  {name:10s} {box[0]:8.3f} {box[1]:8.3f} {box[2]:8.3f} {box[3]:8.3f}{shape}")
    # Headroom for the tracker: the tallest tracker for which the keep-out
    # still sets the band, and the height at which the die reaches its area
    # limit, as a taller tracker raises the lanes by as much.
    band_top = min(boxes[lane][1] for lane in ("lane0", "lane1"))
    tracker = blocks["tracker"]
    keep_out_limit = KEEP_OUT_CENTRE_Y + KEEP_OUT / 2 + HALO - CHANNEL - HALO
    area_limit = max(keep_out_limit, tracker.height) + DIE_AREA_LIMIT / width - height
    setter = "keep-out" if "keepout" in result["height_path"] else "tracker"
    print(f"band {band_top:.3f} um tall, set by the {setter}; the keep-out sets it for a tracker up to"
          f" {keep_out_limit:.3f} um tall (now {tracker.height:.3f}), and the die reaches {DIE_AREA_LIMIT:.0f} um2"
          f" with a tracker {area_limit:.3f} um tall")
    print(f"clock pin y {clock_pin_y:.3f}, root ({root[0]:.3f}, {root[1]:.3f}), branches "
          + ", ".join(f"{k} {v:.1f}" for k, v in branches.items()) + " um")

    bumps = None
    if args.lane_def:
        corners = read_pilot_group(args.lane_def, "fakeram_256x128")
        master = read_size_lef_macro("fakeram_256x128")
        group = (min(c[0] for c in corners), min(c[1] for c in corners),
                 max(c[0] for c in corners) + master[0], max(c[1] for c in corners) + master[1])
        groups = [(boxes[lane][0] + group[0], boxes[lane][1] + group[1],
                   boxes[lane][0] + group[2], boxes[lane][1] + group[3]) for lane in LANES]
        bumps = bump_array(width, height, groups)
        worst, x0, y0, array = bumps
        print(f"pilot-store group in the lane ({group[0]:.2f}, {group[1]:.2f}) to ({group[2]:.2f}, {group[3]:.2f})")
        print(f"bumps: {len(array['VDD'])} VDD and {len(array['VSS'])} VSS pads, offset ({x0}, {y0}),"
              f" at least {worst} whole pads of each rail over every lane's pilot-store group")
        if worst < 1:
            failures.append("a lane's pilot-store group has no pad of some rail")

    if die_area > DIE_AREA_LIMIT:
        failures.append(f"die {die_area:.0f} um2, over {DIE_AREA_LIMIT:.0f}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)

    if args.out:
        with open(args.out, "w") as handle:
            handle.write("# generated by scripts/pack_floorplan.py; do not edit\n")
            handle.write(f"# {' '.join(sys.argv[1:])}\n")
            handle.write(f"set die_width {width:.3f}\n")
            handle.write(f"set die_height {height:.3f}\n")
            handle.write("set block_boxes {\n")
            for name in (*LANES, "tracker"):
                handle.write(f"  {name} {{{' '.join(f'{v:.3f}' for v in boxes[name])}}}\n")
            handle.write("}\n")
            handle.write(f"set keep_out {{{' '.join(f'{v:.3f}' for v in boxes['keepout'])}}}\n")
            handle.write("set logic_regions {\n")
            for name in SYNTH_AREA:
                handle.write(f"  {name} {{{' '.join(f'{v:.3f}' for v in boxes[name])}}}\n")
            handle.write("}\n")
            handle.write(f"set row_channel {{{' '.join(f'{v:.3f}' for v in row_channel)}}}\n")
            handle.write(f"set root_channel {{{' '.join(f'{v:.3f}' for v in root_channel)}}}\n")
            handle.write(f"set clock_root {{{root[0]:.3f} {root[1]:.3f}}}\n")
            handle.write(f"set clock_pin_y {clock_pin_y:.3f}\n")
            if bumps:
                _, x0, y0, array = bumps
                handle.write(f"set bump_pitch {BUMP_PITCH}\n")
                handle.write(f"set bump_offset {{{x0} {y0}}}\n")
                handle.write(f"set pad_size {PAD}\n")
                for net in ("VDD", "VSS"):
                    handle.write(f"set bumps_{net} {{{' '.join(f'{{{x:.3f} {y:.3f}}}' for x, y in array[net])}}}\n")

    if args.bumps:
        if not bumps:
            sys.exit("pack_floorplan: --bumps needs --lane-def")
        _, _, _, array = bumps
        with open(args.bumps, "w") as handle:
            handle.write("# generated by scripts/pack_floorplan.py; do not edit\n")
            handle.write("# supply sources: each pad is five points along its M9 strap, 4 um apart\n")
            handle.write("[power]\n")
            for net in ("VDD", "VSS"):
                points = [f'["M9", {x:.3f}, {y + d:.3f}]' for x, y in array[net] for d in PAD_POINTS]
                handle.write(f"sources.{net} = [\n  " + ",\n  ".join(points) + ",\n]\n")


if __name__ == "__main__":
    main()
