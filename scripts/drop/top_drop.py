#!/usr/bin/env python3
"""Static drop of the group top, with each partition's current drawn along its M6 straps."""

import argparse
import json
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import numpy as np

NETS = ("VDD", "VSS")

# Half the length of a strap under a via array is taken to carry no drop, because the
# crossing strap and the array's cuts run beside it there.
UNDER_VIA_SHARE = 0.5


class InputError(Exception):
    pass


def read_table(path, columns):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"missing input: {path}")
    rows = []
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != columns:
            raise InputError(f"{path}: header {header} is not {columns}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
            rows.append(fields)
    return rows


def place(orient, width, height, x, y):
    """A point of a block in the block's own coordinates, relative to its placed origin."""
    if orient == "R0":
        return x, y
    if orient == "R180":
        return width - x, height - y
    if orient == "MX":
        return x, height - y
    if orient == "MY":
        return width - x, y
    raise InputError(f"block orientation {orient} is not handled")


class Grid:
    """Resistor network of one supply net, with node keys (layer, x, y) in database units."""

    def __init__(self, net):
        self.net = net
        self.keys = {}
        self.layer_of = []
        self.xy = []
        self.edges = []
        self.current = defaultdict(float)
        self.groups = defaultdict(lambda: defaultdict(float))
        self.fixed = set()
        self.pins = set()
        self.reach = {}
        self.outlines = {}

    def node(self, layer, x, y):
        key = (layer, x, y)
        index = self.keys.get(key)
        if index is None:
            index = len(self.layer_of)
            self.keys[key] = index
            self.layer_of.append(layer)
            self.xy.append((x, y))
        return index

    def place_name(self, x, y):
        for instance, (xlo, ylo, xhi, yhi) in self.outlines.items():
            if xlo <= x <= xhi and ylo <= y <= yhi:
                return f" in {instance}"
        return ""

    def draw(self, group, index, amps):
        """Current drawn at a node, kept by its source so that a load can scale each source."""
        self.current[index] += amps
        self.groups[group][index] += amps

    def resistor(self, a, b, ohms):
        if a != b:
            self.edges.append((a, b, ohms))


def read_layers(folder, sheet_overrides):
    resistance = {}
    for name, _, value, _ in read_table(folder / "layers.tsv", ["layer", "type", "resistance", "width_nm"]):
        resistance[name] = float(value)
    for name, value in sheet_overrides.items():
        if name not in resistance:
            raise InputError(f"--sheet names {name}, which the technology does not have")
        if resistance[name] <= 0:
            resistance[name] = value
    return resistance


def ohms_of(resistance, layer):
    value = resistance.get(layer, 0.0)
    if value <= 0:
        raise InputError(f"layer {layer} carries supply current but has no resistance (give it with --sheet)")
    return value


def with_rails(wires, vias, rail_wires, rail_vias):
    """The grid from M7 up and the partitions' connections, with the rails and via stacks of another export."""
    upper = {"M7", "M8", "M9"}
    lower_cuts = {"V1", "V2", "V3", "V4", "V5"}

    def stacks(rows):
        return {(row[4], row[5]) for row in rows if row[1] == "V5"}

    own_stacks = stacks(vias)
    rail_stacks = stacks(rail_vias)
    wires = [row for row in wires if row[1] in upper] + [row for row in rail_wires if row[1] not in upper]
    vias = ([row for row in vias if row[1] in ("V7", "V8") or (row[1] == "V6" and (row[4], row[5]) not in own_stacks)]
            + [row for row in rail_vias if row[1] in lower_cuts or (row[1] == "V6" and (row[4], row[5]) in rail_stacks)])
    return wires, vias


def build(net, args, resistance, tables):
    grid = Grid(net)
    wires = [row for row in tables["wires"] if row[0] == net]
    vias = [row for row in tables["vias"] if row[0] == net]
    if "rails" in tables:
        wires, vias = with_rails(wires, vias, [row for row in tables["rails"]["wires"] if row[0] == net],
                                 [row for row in tables["rails"]["vias"] if row[0] == net])
    if not wires or not vias:
        raise InputError(f"{net} has no supply wires or vias in {args.grid}")

    # Standard-cell rails
    # M1 and M2 follow the rows as one pair, joined by a via array along their whole length,
    # so each pair is one rail with both layers' conductance.
    rails_m1 = {tuple(map(int, row[2:])) for row in wires if row[1] == "M1"}
    rails_m2 = {tuple(map(int, row[2:])) for row in wires if row[1] == "M2"}
    joins = [row for row in vias if row[1] == "V1"]
    if rails_m1 != rails_m2 or len(joins) != len(rails_m1):
        raise InputError(f"{net}: the M1 and M2 rails are not pairs joined along their length")
    rail_siemens_per_nm = {}
    for rect in rails_m2:
        width = rect[3] - rect[1]
        rail_siemens_per_nm[rect] = width / ohms_of(resistance, "M1") + width / ohms_of(resistance, "M2")

    # Vias
    for row in vias:
        _, cut, bottom, top, x, y, cuts, xlo, ylo, xhi, yhi = row
        if cut == "V1":
            continue
        x, y = int(x), int(y)
        a = grid.node(bottom, x, y)
        b = grid.node(top, x, y)
        grid.resistor(a, b, ohms_of(resistance, cut) / int(cuts))
        reach = (UNDER_VIA_SHARE * min(x - int(xlo), int(xhi) - x),
                 UNDER_VIA_SHARE * min(y - int(ylo), int(yhi) - y))
        for index in (a, b):
            grid.reach[index] = tuple(max(old, new) for old, new in zip(grid.reach.get(index, (0, 0)), reach))

    # Bumps
    sources = tables["sources"].get(net)
    if not sources:
        raise InputError(f"{args.sources} gives no feed points for {net}")
    for layer, x, y in sources:
        grid.fixed.add(grid.node(layer, round(x * 1000), round(y * 1000)))

    # Partition supply pins, as M6 wires of the top
    block_wires = []
    pins = defaultdict(list)
    for master, pin_net, layer, *rect in tables["block_pins"]:
        if pin_net == net:
            pins[master].append((layer, *map(int, rect)))
    blocks = tables["blocks"]
    if not blocks:
        raise InputError(f"no partition is placed in {args.grid}")
    for instance, master, ox, oy, orient, width, height in blocks:
        grid.outlines[instance] = (int(ox), int(oy), int(ox) + int(width), int(oy) + int(height))
        if not pins[master]:
            raise InputError(f"{master} has no {net} pins")
        ox, oy, width, height = int(ox), int(oy), int(width), int(height)
        for layer, xlo, ylo, xhi, yhi in pins[master]:
            x0, y0 = place(orient, width, height, xlo, ylo)
            x1, y1 = place(orient, width, height, xhi, yhi)
            block_wires.append((instance, layer, ox + min(x0, x1), oy + min(y0, y1),
                                ox + max(x0, x1), oy + max(y0, y1)))

    # Partition currents
    block_current = args.part_power_mw / 1000.0 / args.supply
    pin_layers = {wire[1] for wire in block_wires}
    if pin_layers != {"M6"}:
        raise InputError(f"the partition's {net} pins lie on {sorted(pin_layers)}, where its draws are read on M6")
    draws = tables["draws"][net]
    for instance, master, ox, oy, orient, width, height in blocks:
        ox, oy, width, height = int(ox), int(oy), int(width), int(height)
        straps = [wire for wire in block_wires if wire[0] == instance]
        if args.injection == "centre":
            # One node of the block joined to the middle of every strap, which is how the
            # sign-off analysis loads a block
            centre = grid.node("block", ox + width // 2, oy + height // 2)
            grid.pins.add(centre)
            for _, layer, xlo, ylo, xhi, yhi in straps:
                middle = grid.node(layer, (xlo + xhi) // 2, (ylo + yhi) // 2)
                grid.resistor(centre, middle, 1e-6)
            grid.draw(instance, centre, block_current)
            continue
        for (x, y), share in draws.items():
            px, py = place(orient, width, height, x, y)
            px, py = ox + px, oy + py
            strap = [s for s in straps if s[2] <= px <= s[4] and s[3] <= py <= s[5]]
            if len(strap) != 1:
                raise InputError(f"{net}: the partition draws current at ({x / 1000:.3f}, {y / 1000:.3f}), "
                                 f"which lies on {len(strap)} of {instance}'s pins")
            _, layer, xlo, ylo, xhi, yhi = strap[0]
            grid.draw(instance, grid.node(layer, px, (ylo + yhi) // 2), share * block_current)

    # Top cells
    rails_by_y = defaultdict(list)
    for rect in rails_m2:
        rails_by_y[(rect[1] + rect[3]) // 2].append(rect)
    rail_ys = np.array(sorted(rails_by_y))
    missing = 0
    for name, xlo, ylo, xhi, yhi, watts in tables["cells"]:
        x = (xlo + xhi) // 2
        first, last = np.searchsorted(rail_ys, [ylo - 20, yhi + 20], side="left")
        rails = [rect for y in rail_ys[first:last] for rect in rails_by_y[int(y)] if rect[0] <= x <= rect[2]]
        if not rails:
            missing += 1
            continue
        for rect in rails:
            grid.draw("top", grid.node("M2", x, (rect[1] + rect[3]) // 2), watts / args.supply / len(rails))
    if missing:
        raise InputError(f"{net}: {missing} cells that draw current lie on no rail of the net")

    # Wires, between the nodes that lie on them
    layer_nodes = defaultdict(list)
    for index, layer in enumerate(grid.layer_of):
        layer_nodes[layer].append(index)
    xy = np.array(grid.xy, dtype=np.int64)
    straps = [("M2", *rect, False) for rect in rails_m2]
    straps += [(row[1], *map(int, row[2:6]), False) for row in wires if row[1] not in ("M1", "M2")]
    straps += [(*wire[1:], True) for wire in block_wires]
    sorted_by = {}
    for layer, nodes in layer_nodes.items():
        nodes = np.array(nodes)
        for axis in (0, 1):
            order = nodes[np.argsort(xy[nodes, axis], kind="stable")]
            sorted_by[layer, axis] = (order, xy[order, axis])
    for layer, xlo, ylo, xhi, yhi, pin in straps:
        if layer not in layer_nodes:
            continue
        horizontal = xhi - xlo >= yhi - ylo
        across = 1 if horizontal else 0
        order, values = sorted_by[layer, across]
        low, high = (ylo, yhi) if horizontal else (xlo, xhi)
        first = np.searchsorted(values, low, side="left")
        last = np.searchsorted(values, high, side="right")
        candidates = order[first:last]
        along = 0 if horizontal else 1
        start, end = (xlo, xhi) if horizontal else (ylo, yhi)
        candidates = candidates[(xy[candidates, along] >= start) & (xy[candidates, along] <= end)]
        if pin:
            grid.pins.update(int(index) for index in candidates)
        if len(candidates) < 2:
            continue
        candidates = candidates[np.argsort(xy[candidates, along], kind="stable")]
        width = yhi - ylo if horizontal else xhi - xlo
        if layer == "M2":
            siemens_per_nm = rail_siemens_per_nm[(xlo, ylo, xhi, yhi)]
        else:
            siemens_per_nm = width / ohms_of(resistance, layer)
        steps = np.diff(xy[candidates, along])
        for a, b, step in zip(candidates[:-1], candidates[1:], steps):
            a, b = int(a), int(b)
            length = step - grid.reach.get(a, (0, 0))[along] - grid.reach.get(b, (0, 0))[along]
            grid.resistor(a, b, max(length, 1) / siemens_per_nm)
    return grid


def solve(grid, factors=None, tolerance=1e-10, limit=50000):
    """Drop of every node; factors scale each source's current (a load), none keeps them as built."""
    count = len(grid.layer_of)
    edges = np.array([(a, b) for a, b, _ in grid.edges], dtype=np.int64)
    conductance = 1.0 / np.array([ohms for _, _, ohms in grid.edges])
    fixed = np.zeros(count, dtype=bool)
    fixed[list(grid.fixed)] = True
    current = np.zeros(count)
    if factors is None:
        for index, amps in grid.current.items():
            current[index] += amps
    else:
        for group, draws in grid.groups.items():
            for index, amps in draws.items():
                current[index] += factors[group] * amps

    # Nodes that reach no feed point must carry no current.
    parent = np.arange(count)

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for a, b in edges:
        ra, rb = root(a), root(b)
        if ra != rb:
            parent[ra] = rb
    roots = np.array([root(i) for i in range(count)])
    fed = np.zeros(count, dtype=bool)
    fed[np.unique(roots[fixed])] = True
    floating = ~fed[roots]
    if np.any(current[floating] > 0):
        stranded = current[floating].sum()
        x, y = grid.xy[int(np.argmax(np.where(floating, current, 0)))]
        raise InputError(f"{grid.net}: {stranded * 1000:.3f} mA is drawn from wiring that reaches no feed point, "
                         f"among it at ({x / 1000:.3f}, {y / 1000:.3f}){grid.place_name(x, y)}")

    free = ~fixed & ~floating
    number = -np.ones(count, dtype=np.int64)
    number[free] = np.arange(free.sum())
    diagonal = np.zeros(free.sum())
    np.add.at(diagonal, number[edges[free[edges[:, 0]], 0]], conductance[free[edges[:, 0]]])
    np.add.at(diagonal, number[edges[free[edges[:, 1]], 1]], conductance[free[edges[:, 1]]])
    both = free[edges[:, 0]] & free[edges[:, 1]]
    rows = number[edges[both, 0]]
    columns = number[edges[both, 1]]
    values = conductance[both]

    def apply(vector):
        result = diagonal * vector
        result -= np.bincount(rows, values * vector[columns], minlength=len(vector))
        result -= np.bincount(columns, values * vector[rows], minlength=len(vector))
        return result

    # Conjugate gradients with a diagonal preconditioner
    load = current[free]
    drop = np.zeros_like(load)
    residual = load.copy()
    step = residual / diagonal
    direction = step.copy()
    product = residual @ step
    norm = np.linalg.norm(load)
    for iteration in range(limit):
        if np.linalg.norm(residual) <= tolerance * norm:
            break
        image = apply(direction)
        alpha = product / (direction @ image)
        drop += alpha * direction
        residual -= alpha * image
        step = residual / diagonal
        new_product = residual @ step
        direction = step + (new_product / product) * direction
        product = new_product
    else:
        raise InputError(f"{grid.net}: the solver did not converge in {limit} iterations")

    result = np.zeros(count)
    result[free] = drop
    fed_current = np.zeros(count)
    edge_current = conductance * (result[edges[:, 0]] - result[edges[:, 1]])
    np.add.at(fed_current, edges[:, 0], -edge_current)
    np.add.at(fed_current, edges[:, 1], edge_current)
    into_feeds = abs(fed_current[fixed].sum())
    if abs(into_feeds - current.sum()) > 1e-6 * current.sum():
        raise InputError(f"{grid.net}: feed current {into_feeds:.6f} A does not match the load {current.sum():.6f} A")
    return result, iteration


def read_limit(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing input: {path}")
    try:
        return float(tomllib.loads(path.read_text())["limits"]["ir_drop_pct"])
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: no [limits] ir_drop_pct ({error})")


def read_loads(path, blocks):
    """Power of every partition copy and of the top's cells at each load, in mW."""
    loads = {}
    for load, instance, _, _, power in read_table(path, ["load", "instance", "cells_mw", "macros_mw", "power_mw"]):
        value = float(power)
        if value < 0 or instance in loads.setdefault(load, {}):
            raise InputError(f"{path}: {instance} has a negative or second power in load {load}")
        loads[load][instance] = value
    expected = set(blocks) | {"top"}
    for load, powers in loads.items():
        if set(powers) != expected:
            missing = sorted(expected - set(powers)) or sorted(set(powers) - expected)
            raise InputError(f"{path}: load {load} does not give exactly the partitions and the top, "
                             f"see {', '.join(missing)}")
    if "full" not in loads:
        raise InputError(f"{path}: no full load")
    return loads


def read_inputs(args):
    folder = Path(args.grid)
    tables = {
        "wires": read_table(folder / "wires.tsv", ["net", "layer", "xlo", "ylo", "xhi", "yhi"]),
        "vias": read_table(folder / "vias.tsv", ["net", "cut", "bottom", "top", "x", "y", "cuts",
                                                 "xlo", "ylo", "xhi", "yhi"]),
        "blocks": read_table(folder / "blocks.tsv", ["instance", "master", "x", "y", "orient", "width", "height"]),
        "block_pins": read_table(folder / "block_pins.tsv", ["master", "net", "layer", "xlo", "ylo", "xhi", "yhi"]),
    }
    if args.rails:
        rails = Path(args.rails)
        tables["rails"] = {
            "wires": read_table(rails / "wires.tsv", ["net", "layer", "xlo", "ylo", "xhi", "yhi"]),
            "vias": read_table(rails / "vias.tsv", ["net", "cut", "bottom", "top", "x", "y", "cuts",
                                                    "xlo", "ylo", "xhi", "yhi"]),
        }

    sources = Path(args.sources)
    if not sources.is_file():
        raise InputError(f"missing input: {sources}")
    try:
        feeds = tomllib.loads(sources.read_text())["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise InputError(f"{sources}: no [power] sources ({error})")
    tables["sources"] = {net: [(layer, float(x), float(y)) for layer, x, y in feeds.get(net, [])] for net in NETS}

    # Where the partition draws its current: the M5-to-M6 vias of its own drop run, whose
    # M6 straps were held at the supply
    tables["draws"] = {}
    for net in NETS:
        path = Path(args.part_ir) / f"{net}.current.csv"
        if not path.is_file():
            raise InputError(f"missing input: {path}")
        draws = defaultdict(float)
        with path.open() as stream:
            header = stream.readline().strip()
            if not header.startswith("Node0 Layer,Node0 X location"):
                raise InputError(f"{path}: unexpected header {header}")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split(",")
                if len(fields) != 7:
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
                if {fields[0], fields[3]} != {"M5", "M6"}:
                    continue
                x, y = (fields[4], fields[5]) if fields[3] == "M6" else (fields[1], fields[2])
                draws[round(float(x) * 1000), round(float(y) * 1000)] += abs(float(fields[6]))
        total = sum(draws.values())
        if total <= 0:
            raise InputError(f"{path}: no current through the partition's M5-to-M6 vias")
        tables["draws"][net] = {point: amps / total for point, amps in draws.items()}

    report = Path(args.part_report)
    if not report.is_file():
        raise InputError(f"missing input: {report}")
    figures = json.loads(report.read_text()).get("figures", {})
    for key in ("power_mw", "ir_drop_pct"):
        if key not in figures:
            raise InputError(f"{report} has no figure {key}")
    args.part_power_mw = float(figures["power_mw"])
    args.part_drop_pct = float(figures["ir_drop_pct"])

    args.limit = read_limit(args.limits)
    if args.part_limits:
        args.part_limit = read_limit(args.part_limits)

    cell_table = (Path(args.rails) if args.rails else folder) / "cells.tsv"
    blocks = {row[0] for row in tables["blocks"]}

    # Top cells by area
    # Without the top's instance power, 1 mW is spread over the placed cells in proportion
    # to their area, and each load scales it to the top's own figure.
    if args.top_by_area:
        cells = [(name, int(xlo), int(ylo), int(xhi), int(yhi))
                 for name, xlo, ylo, xhi, yhi in read_table(cell_table, ["instance", "xlo", "ylo", "xhi", "yhi"])]
        area = sum((xhi - xlo) * (yhi - ylo) for _, xlo, ylo, xhi, yhi in cells)
        if not cells or area <= 0:
            raise InputError(f"{cell_table} holds no placed cells")
        tables["cells"] = [(*cell, 1e-3 * (cell[3] - cell[1]) * (cell[4] - cell[2]) / area) for cell in cells]
        tables["top_watts"] = 1e-3
        return tables

    # Top cells at their own power
    power = Path(args.top_power)
    if not power.is_file():
        raise InputError(f"missing input: {power}")
    watts = {}
    with power.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise InputError(f"{power}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{power}:{number}: unparsed line: {line.strip()}")
            value = float(fields[-1])
            if value > 0:
                watts[fields[0]] = value
    cells = []
    # The layout escapes the brackets in instance names, the power table does not.
    for name, xlo, ylo, xhi, yhi in read_table(cell_table, ["instance", "xlo", "ylo", "xhi", "yhi"]):
        value = watts.pop(name.replace("\\", ""), 0.0)
        if value > 0:
            cells.append((name, int(xlo), int(ylo), int(xhi), int(yhi), value))
    unplaced = set(watts) - blocks
    if unplaced:
        raise InputError(f"{len(unplaced)} instances with power are not in the layout, e.g. {sorted(unplaced)[0]}")
    tables["cells"] = cells
    tables["top_watts"] = sum(cell[-1] for cell in cells)
    return tables


def run_loads(args, resistance, tables, loads):
    """The drop of each rail at each load, with the partitions' own drop scaled to their power."""
    label = f" on {args.label}" if args.label else ""
    top_source = ("sign-off's instance power" if args.top_power else "cell area, for want of sign-off's instance power")
    print(f"load drop{label}: {len(tables['blocks'])} partitions and {len(tables['cells'])} top cells, "
          f"{args.supply:.3f} V, partition current along its straps as its own drop run draws it")
    print(f"each partition scaled from its sign-off power {args.part_power_mw:.2f} mW, at which its own drop "
          f"is {args.part_drop_pct:.3f}%; the top cells scaled from {tables['top_watts'] * 1000:.2f} mW "
          f"by {top_source}")
    top_base_mw = tables["top_watts"] * 1000
    factors = {}
    for load, powers in loads.items():
        factors[load] = {name: power / args.part_power_mw for name, power in powers.items() if name != "top"}
        factors[load]["top"] = powers["top"] / top_base_mw

    results = {load: {} for load in loads}
    for net in NETS:
        try:
            grid = build(net, args, resistance, tables)
        except InputError as error:
            print(f"Error: {error}")
            return 2
        layers = np.array(grid.layer_of)
        xy = np.array(grid.xy)
        pins = np.zeros(len(grid.layer_of), dtype=bool)
        pins[list(grid.pins)] = True
        inside = {}
        for instance, (xlo, ylo, xhi, yhi) in grid.outlines.items():
            inside[instance] = pins & (xy[:, 0] >= xlo) & (xy[:, 0] <= xhi) & (xy[:, 1] >= ylo) & (xy[:, 1] <= yhi)
        for load in loads:
            try:
                drop, iterations = solve(grid, factors[load])
            except InputError as error:
                print(f"Error: {error}")
                return 2
            worst = int(np.argmax(drop))
            x, y = grid.xy[worst]
            both = {}
            for instance, mask in inside.items():
                part_pct = args.part_drop_pct * factors[load][instance]
                both[instance] = (100 * drop[mask].max() / args.supply, part_pct)
            # A top cell sees the top's drop alone, a partition's cell its pin's drop plus its own.
            top_pct = 100 * drop[worst] / args.supply
            at = max(both, key=lambda name: sum(both[name]))
            both_pct = sum(both[at])
            if top_pct > both_pct:
                at, both_pct = "top", top_pct
            results[load][net] = {"top_pct": top_pct, "both": both, "at": at, "both_pct": both_pct,
                                  "part_pct": max(value[1] for value in both.values())}
            print(f"{net} {load}: {iterations} iterations, worst {drop[worst] * 1000:.2f} mV at "
                  f"{grid.layer_of[worst]} ({x / 1000:.3f}, {y / 1000:.3f}){grid.place_name(x, y)}, "
                  f"{drop[layers == 'M2'].max() * 1000:.2f} mV on the top's rails")
            print(f"  {net} {load} at each partition's pins + in the partition (%): "
                  + ", ".join(f"{name} {pin:.3f} + {part:.3f}" for name, (pin, part) in both.items()))

    # Table
    # The network is linear, so the peak is the full load's drop times the factor.
    peak = f"{args.peak_factor:g} x full"
    rows = []
    for load in loads:
        powers = loads[load]
        parts = [power for name, power in powers.items() if name != "top"]
        group = sum(powers.values())
        for net in NETS:
            result = results[load][net]
            both_pct = result["both_pct"]
            rows.append((load, f"{min(parts):.2f}-{max(parts):.2f}", powers["top"], group, net, result["top_pct"],
                         result["part_pct"], both_pct, result["at"],
                         (args.limit, args.part_limit, args.total_limit) if load == "full" else None))
        if load == "full":
            for net in NETS:
                result = results[load][net]
                both_pct = args.peak_factor * result["both_pct"]
                rows.append((peak, f"{args.peak_factor * min(parts):.2f}-{args.peak_factor * max(parts):.2f}",
                             args.peak_factor * powers["top"], args.peak_factor * group, net,
                             args.peak_factor * result["top_pct"], args.peak_factor * result["part_pct"],
                             both_pct, result["at"], (None, None, args.peak_limit)))
    print()
    print(f"{'load':<12} {'partition_mw':>13} {'top_cells_mw':>12} {'group_mw':>9} {'rail':<4} {'top_pct':>7} "
          f"{'part_pct':>8} {'both_pct':>8} {'at':<8} {'limits_pct':<16} verdict")
    failed = False
    for load, parts, top, group, net, top_pct, part_pct, both_pct, at, limits in rows:
        if limits is None:
            limit_text, verdict = "none", "-"
        else:
            judged = [(value, limit) for value, limit in zip((top_pct, part_pct, both_pct), limits) if limit is not None]
            verdict = "PASS" if all(value <= limit for value, limit in judged) else "FAIL"
            failed |= verdict == "FAIL"
            limit_text = "/".join("-" if limit is None else f"{limit:.2f}" for limit in limits)
        print(f"{load:<12} {parts:>13} {top:>12.2f} {group:>9.2f} {net:<4} {top_pct:>7.3f} {part_pct:>8.3f} "
              f"{both_pct:>8.3f} {at:<8} {limit_text:<16} {verdict}")
    print("top_pct is the worst drop of the top's network, part_pct the largest partition drop (its sign-off "
          "drop scaled by its power), both_pct the worst that a cell sees with both levels added, in a partition "
          "or among the top's cells (at), limits top/part/both")
    print("load drop FAIL" if failed else "load drop PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grid", required=True, help="folder of the exported supply wiring")
    parser.add_argument("--rails", help="folder of another export whose rails, via stacks and cells replace the grid's")
    parser.add_argument("--sources", required=True, help="feed points of the bumps ([power] sources)")
    parser.add_argument("--top-power", help="the top's instance power table")
    parser.add_argument("--top-by-area", action="store_true",
                        help="spread the top cells' power by cell area, for want of an instance power table")
    parser.add_argument("--part-ir", required=True, help="folder of the partition's own drop run")
    parser.add_argument("--part-report", required=True, help="the partition's sign-off report")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage (V)")
    parser.add_argument("--limits", required=True, help="the top's limits file, whose ir_drop_pct is its share")
    parser.add_argument("--total-limit", type=float, required=True,
                        help="the limit of both levels' drops added, at full load (%% of supply)")
    parser.add_argument("--sheet", action="append", default=[], metavar="LAYER=OHMS",
                        help="ohms per square of a layer that the technology leaves without resistance")
    parser.add_argument("--injection", choices=("straps", "centre"), default="straps",
                        help="partition current along its straps, or at one node joined to each strap's middle")
    parser.add_argument("--label", default="", help="name of the layout, printed with the figures")
    parser.add_argument("--loads", help="table of each load's power by partition copy and for the top cells")
    parser.add_argument("--part-limits", help="the partition's limits file, whose ir_drop_pct is its share")
    parser.add_argument("--peak-factor", type=float, default=1.25, help="multiple of full-load power for the peak")
    parser.add_argument("--peak-limit", type=float, default=3.0,
                        help="the limit of both levels' drops added, at the peak (%% of supply)")
    args = parser.parse_args()
    if bool(args.top_power) == args.top_by_area:
        parser.error("give exactly one of --top-power and --top-by-area")
    if args.top_by_area and not args.loads:
        parser.error("--top-by-area needs --loads, which sets the top cells' power")
    if args.loads and not args.part_limits:
        parser.error("--loads needs --part-limits")

    try:
        overrides = {}
        for item in args.sheet:
            layer, _, value = item.partition("=")
            overrides[layer] = float(value)
        resistance = read_layers(Path(args.grid), overrides)
        tables = read_inputs(args)
        if args.loads:
            loads = read_loads(args.loads, [row[0] for row in tables["blocks"]])
    except (InputError, ValueError) as error:
        print(f"Error: {error}")
        return 2
    if args.loads:
        return run_loads(args, resistance, tables, loads)

    label = f" on {args.label}" if args.label else ""
    injection = "along its straps" if args.injection == "straps" else "at one node joined to each strap's middle"
    print(f"top drop{label}: {len(tables['blocks'])} partitions at {args.part_power_mw:.2f} mW each, "
          f"{len(tables['cells'])} top cells at {tables['top_watts'] * 1000:.2f} mW, {args.supply:.3f} V, "
          f"partition current {injection}")
    failed = False
    for net in NETS:
        try:
            grid = build(net, args, resistance, tables)
            drop, iterations = solve(grid)
        except InputError as error:
            print(f"Error: {error}")
            return 2
        layers = np.array(grid.layer_of)
        worst = int(np.argmax(drop))
        x, y = grid.xy[worst]
        where = grid.place_name(x, y)
        worst_mv = drop[worst] * 1000
        worst_pct = 100 * drop[worst] / args.supply
        print(f"{net}: {len(grid.layer_of)} nodes, {len(grid.edges)} resistors, {iterations} iterations, "
              f"{len(grid.fixed)} feed points")
        pins = np.zeros(len(drop), dtype=bool)
        pins[list(grid.pins)] = True
        for layer in ("M9", "M8", "M7"):
            print(f"  worst on {layer}: {drop[layers == layer].max() * 1000:.2f} mV")
        print(f"  worst at the partition pins: {drop[pins].max() * 1000:.2f} mV")
        print(f"  worst on the top's rails: {drop[layers == 'M2'].max() * 1000:.2f} mV")
        xy = np.array(grid.xy)
        worst_in = []
        for instance, (xlo, ylo, xhi, yhi) in grid.outlines.items():
            inside = pins & (xy[:, 0] >= xlo) & (xy[:, 0] <= xhi) & (xy[:, 1] >= ylo) & (xy[:, 1] <= yhi)
            worst_in.append(f"{instance} {drop[inside].max() * 1000:.2f}")
        print(f"  worst at each partition's pins (mV): {', '.join(worst_in)}")
        pin_pct = 100 * drop[pins].max() / args.supply
        verdict = "PASS" if worst_pct <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {net} top drop {worst_mv:.2f} mV = {worst_pct:.3f}% of {args.supply:.3f} V "
              f"at {grid.layer_of[worst]} ({x / 1000:.3f}, {y / 1000:.3f}){where}, limit {args.limit:.2f}%")
        total = pin_pct + args.part_drop_pct
        verdict = "PASS" if total <= args.total_limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {net} both levels {pin_pct:.3f}% at the partition pins + {args.part_drop_pct:.3f}% "
              f"in the partition = {total:.3f}%, limit {args.total_limit:.2f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
