#!/usr/bin/env python3
"""Hold a placed partition or group top to its floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

# Targets of the plan
PART_UTILIZATION = 56.0
PART_DIE = (204.93, 137.43)
UTILIZATION_TOLERANCE = 3.0
PART_ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
MACRO_HALO = 2.0
BANK_PAIR_GAP = 19.0
BANK_GAP_TOLERANCE = 0.5
TAP_REACH = 30.0
TOP_CHANNEL_MAX = 10.0
SCAN_CHAINS = 5
RING_CHAIN = 4
SIGNAL_TOP_LAYER = {"part": 6, "top": 7}
POWER_ONLY_LAYERS = {8, 9}
EPSILON = 0.001


class Failures:
    def __init__(self):
        self.items = []
        self.notes = []

    def fail(self, group, text):
        self.items.append(f"{group}: {text}")

    def note(self, group, text):
        self.notes.append(f"{group}: {text}")


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                    master["pins"][words[1]] = pin
                elif words[0] == "OBS":
                    pin = None
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "LAYER":
                    layer = words[1]
                elif pin is not None and words[0] == "RECT":
                    values = [float(value) for value in words[1:5]]
                    pin["rects"].append((layer, values))
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in master["pins"]:
                    pin = None
    return masters


def statements(lines):
    text = []
    for line in lines:
        stripped = line.strip()
        if not text and (stripped.startswith("#") or stripped.startswith("END")):
            yield stripped
            continue
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special": []}
    with open(path) as stream:
        lines = stream.read().splitlines()
    section = None
    for statement in statements(lines):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        head = words[0]
        if head == "UNITS":
            design["dbu"] = float(words[3])
        elif head == "DIEAREA":
            numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
            design["die"] = numbers[:4]
        elif head == "ROW":
            design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
        elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = head
        elif head == "END":
            section = None
        elif head == "-" and section is not None:
            parse_entry(design, section, words)
    scale = design["dbu"]
    design["die"] = [value / scale for value in design["die"]]
    design["rows"] = [(x / scale, y / scale, count, step / scale) for x, y, count, step in design["rows"]]
    return design


def parse_entry(design, section, words):
    name = unescape(words[1])
    if section == "COMPONENTS":
        entry = {"master": words[2], "status": "UNPLACED", "at": None, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["at"] = (float(words[index + 2]), float(words[index + 3]))
                entry["orient"] = words[index + 5]
        design["components"][name] = entry
    elif section == "PINS":
        entry = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
        layer = None
        rect = None
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = unescape(words[index + 1])
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                rect = [float(words[index + n]) for n in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED", "FIRM", "COVER") and layer is not None:
                location = (float(words[index + 2]), float(words[index + 3]))
                entry["shapes"].append((layer, rect, location, words[index + 5]))
        design["pins"][name] = entry
    elif section == "NETS":
        members = []
        layers = set()
        for index, word in enumerate(words):
            if (word == "(" and index + 3 < len(words) and words[index + 3] == ")"
                    and not re.match(r"^(-?\d+|\*)$", words[index + 1])
                    and not re.match(r"^(-?\d+|\*)$", words[index + 2])):
                members.append((unescape(words[index + 1]), unescape(words[index + 2])))
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                layers.add(words[index + 1])
        design["nets"][name] = {"members": members, "layers": layers}
    elif section == "SPECIALNETS":
        layers = set()
        use = "SIGNAL"
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                layers.add(words[index + 1])
            if word == "USE":
                use = words[index + 1]
        design["special"].append((name, use, layers))


def placed_box(component, master, scale):
    x, y = (value / scale for value in component["at"])
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def transform(point, component, master, scale):
    """Absolute position of a point given in the master's frame."""
    x0, y0 = (value / scale for value in component["at"])
    width, height = master["size"]
    px, py = point
    orient = component["orient"]
    moved = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }[orient]
    return (x0 + moved[0], y0 + moved[1])


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else None


def port_side(pin, die, scale):
    layer, rect, location, orient = pin["shapes"][0]
    x = (location[0] + (rect[0] + rect[2]) / 2.0) / scale
    y = (location[1] + (rect[1] + rect[3]) / 2.0) / scale
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get), x, y


def expected_part_side(name):
    if name.startswith("cl_"):
        return "north"
    if name.startswith("l2_"):
        return "south"
    if name.startswith("ring_in_"):
        return "west"
    if name.startswith("ring_out_"):
        return "east"
    if re.match(r"^(clk_|rst_|scan_|test_mode)", name):
        return "south middle"
    return None


def expected_top_side(name):
    match = re.match(r"^cl([0-7])_", name)
    if match:
        return ("north" if int(match.group(1)) < 4 else "south"), int(match.group(1))
    if name.startswith("l2s"):
        return "east", None
    if re.match(r"^(ring_|clk_|rst_|scan_|test_mode)", name):
        return "west", None
    return None, None


def check_pins(level, design, partitions, failures):
    die = design["die"]
    scale = design["dbu"]
    wrong = defaultdict(list)
    counted = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            failures.fail("pins", f"{name} is not placed")
            continue
        side, x, y = port_side(pin, die, scale)
        counted += 1
        if level == "part":
            expected = expected_part_side(name)
            if expected == "south middle":
                middle = (die[0] + die[2]) / 2.0
                if side != "south" or abs(x - middle) > (die[2] - die[0]) / 10.0:
                    wrong["middle of the south edge"].append(name)
                continue
        else:
            expected, index = expected_top_side(name)
            if index is not None and side == expected:
                box = partitions.get(f"u_part{index}")
                if box is None or not box[0] - EPSILON <= x <= box[2] + EPSILON:
                    wrong[f"{expected} edge over u_part{index}"].append(name)
                continue
        if expected is None:
            failures.fail("pins", f"{name} has no assigned side")
        elif side != expected:
            wrong[f"{expected} edge"].append(name)
    for expected, names in wrong.items():
        failures.fail("pins", f"{len(names)} ports not on the {expected}, such as {names[0]}")
    failures.note("pins", f"{counted} signal ports checked")


def check_partition_macros(design, masters, failures):
    scale = design["dbu"]
    boxes = {}
    banks = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or not master["class"].startswith("BLOCK"):
            continue
        if component["at"] is None:
            failures.fail("macros", f"{name} is not placed")
            continue
        boxes[name] = placed_box(component, master, scale)
        match = re.search(r"u_bank([0-3])", name)
        if match:
            banks[int(match.group(1))] = name
    if len(banks) != 4:
        failures.fail("macros", f"found {len(banks)} line data banks, expected 4")
        return boxes
    die = design["die"]
    for first, second in ((0, 2), (1, 3)):
        box_a, box_b = boxes[banks[first]], boxes[banks[second]]
        left, right = sorted((box_a, box_b))
        gap = right[0] - left[2]
        if abs(gap - BANK_PAIR_GAP) > BANK_GAP_TOLERANCE:
            failures.fail("macros", f"banks {first} and {second} are {gap:.2f} um apart, expected {BANK_PAIR_GAP}")
        failures.note("macros", f"banks {first} and {second} stand {gap:.2f} um apart")
        channel = (left[2] + right[0]) / 2.0
        for bank in (first, second):
            name = banks[bank]
            component = design["components"][name]
            master = masters[component["master"]]
            points = []
            read_points = []
            for pin_name, pin in master["pins"].items():
                if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
                    continue
                rect = pin["rects"][0][1]
                point = transform(((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2), component, master, scale)
                points.append(point)
                if pin_name.startswith("rd_out"):
                    read_points.append(point)
            box = boxes[name]
            centre_x = (box[0] + box[2]) / 2.0
            pins_x = sum(point[0] for point in points) / len(points)
            if (pins_x - centre_x) * (channel - centre_x) <= 0:
                failures.fail("macros", f"bank {bank} ({component['orient']}) turns its pins away from the channel")
            read_y = sum(point[1] for point in read_points) / max(len(read_points), 1)
            if read_y < (box[1] + box[3]) / 2.0:
                failures.fail("macros", f"bank {bank} ({component['orient']}) has its read data away from the cluster edge")
    if banks and boxes[banks[0]][0] > (die[0] + die[2]) / 2.0:
        failures.fail("macros", "banks 0 and 2 are not at the west end")
    return boxes


def check_top_macros(design, masters, failures):
    scale = design["dbu"]
    boxes = {}
    for name, component in design["components"].items():
        if component["master"] != "ccu_part":
            continue
        master = masters.get("ccu_part")
        if master is None:
            failures.fail("macros", "no LEF for ccu_part")
            return boxes
        if component["at"] is None:
            failures.fail("macros", f"{name} is not placed")
            continue
        boxes[name] = placed_box(component, master, scale)
        match = re.match(r"^u_part([0-7])$", name)
        if not match:
            failures.fail("macros", f"partition {name} has no place in the floorplan")
            continue
        expected = "N" if int(match.group(1)) < 4 else "S"
        if component["orient"] != expected:
            failures.fail("macros", f"{name} is {component['orient']}, expected {expected}")
    if len(boxes) != 8:
        failures.fail("macros", f"found {len(boxes)} partitions, expected 8")
        return boxes
    north = [boxes[f"u_part{index}"] for index in range(4)]
    south = [boxes[f"u_part{index}"] for index in range(4, 8)]
    if min(box[1] for box in north) < max(box[3] for box in south):
        failures.fail("macros", "the north row does not stand above the south row")
    for row in (north, south):
        if [box[0] for box in row] != sorted(box[0] for box in row):
            failures.fail("macros", "partitions are not in order west to east")
    return boxes


def check_keepouts(level, design, masters, boxes, failures):
    scale = design["dbu"]
    die = design["die"]
    if level == "part":
        crowding = 0
        for name, component in design["components"].items():
            master = masters.get(component["master"])
            if master is None or not master["class"].startswith("CORE") or component["at"] is None:
                continue
            cell = placed_box(component, master, scale)
            for box in boxes.values():
                if (cell[0] < box[2] + MACRO_HALO - EPSILON and cell[2] > box[0] - MACRO_HALO + EPSILON and
                        cell[1] < box[3] + MACRO_HALO - EPSILON and cell[3] > box[1] - MACRO_HALO + EPSILON):
                    crowding += 1
                    break
        if crowding:
            failures.fail("keep-outs", f"{crowding} cells inside the {MACRO_HALO} um macro halos")
        failures.note("keep-outs", f"{len(boxes)} macros, {crowding} cells inside their {MACRO_HALO} um halos")
        return
    north = sorted((box, name) for name, box in boxes.items() if int(name[-1]) < 4)
    south = sorted((box, name) for name, box in boxes.items() if int(name[-1]) >= 4)
    channels = []
    for row in (north, south):
        channels.append((f"west of {row[0][1]}", row[0][0][0] - die[0]))
        channels.append((f"east of {row[-1][1]}", die[2] - row[-1][0][2]))
        for (left, left_name), (right, right_name) in zip(row, row[1:]):
            channels.append((f"between {left_name} and {right_name}", right[0] - left[2]))
    north = [box for box, name in north]
    south = [box for box, name in south]
    channels.append(("north of the north row", die[3] - max(box[3] for box in north)))
    channels.append(("south of the south row", min(box[1] for box in south) - die[1]))
    for where, width in channels:
        if width > TOP_CHANNEL_MAX + EPSILON:
            failures.fail("keep-outs", f"the channel {where} is {width:.2f} um, over {TOP_CHANNEL_MAX}")
    spine = min(box[1] for box in north) - max(box[3] for box in south)
    failures.note("keep-outs", f"widest channel {max(width for where, width in channels):.2f} um, spine {spine:.2f} um")


def check_utilization(level, design, masters, failures):
    rows = design["rows"]
    heights = sorted({round(row[1], 3) for row in rows})
    if len(heights) < 2:
        failures.fail("utilization", "the DEF has too few rows to find the core")
        return
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + row_height)
    used = 0.0
    unplaced = 0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            failures.fail("utilization", f"no LEF for {component['master']}")
            return
        if component["at"] is None:
            unplaced += 1
            continue
        if master["class"].startswith(("CORE", "BLOCK")) and "SPACER" not in master["class"]:
            if re.match(r"^(FILLER|DECAP)", component["master"]):
                continue
            used += master["size"][0] * master["size"][1]
    if unplaced:
        failures.fail("utilization", f"{unplaced} instances are not placed")
    utilization = 100.0 * used / ((core[2] - core[0]) * (core[3] - core[1]))
    if level == "part" and abs(utilization - PART_UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.fail("utilization", f"{utilization:.1f}% against {PART_UTILIZATION}% +/- {UTILIZATION_TOLERANCE}")
    failures.note("utilization", f"{utilization:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core")

    # The partition's core is 3:2, long side along x, to within the row and site grid.
    die = design["die"]
    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = width / height
    if level == "part" and abs(aspect / PART_ASPECT - 1.0) > ASPECT_TOLERANCE:
        failures.fail("outline", f"the core is {width:.2f} x {height:.2f} um, {aspect:.3f} to 1 rather than 3:2")
    failures.note("outline", f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um "
                  f"({(die[2] - die[0]) * (die[3] - die[1]) / 1e6:.4f} mm2), core {aspect:.3f} to 1")


def check_taps(design, masters, failures):
    scale = design["dbu"]
    taps = defaultdict(list)
    cells = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or component["at"] is None or not master["class"].startswith("CORE"):
            continue
        x, y = (value / scale for value in component["at"])
        if master["class"] == "CORE WELLTAP":
            taps[round(y, 3)].append(x)
        else:
            cells.append((name, x + master["size"][0] / 2.0, round(y, 3)))
    far = [name for name, x, y in cells if not any(abs(tap - x) <= TAP_REACH for tap in taps.get(y, ()))]
    if far:
        failures.fail("taps", f"{len(far)} cells lie over {TAP_REACH} um from a tap in their row, such as {far[0]}")


def read_settings(paths):
    """Tcl variables and routing layer commands of the flow scripts."""
    variables = {}
    routing = []
    for path in paths:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"^\s*set\s+(\w+)\s+([^\s;]+)\s*$", line)
                if match:
                    variables[match.group(1)] = match.group(2)
                match = re.search(r"set_routing_layers.*-signal\s+(\S+)", line)
                if match:
                    routing.append((path, match.group(1)))
    return variables, routing


def check_settings(level, variables, failures):
    if level != "part":
        return
    expected = {"die_width_frozen": PART_DIE[0], "die_height_frozen": PART_DIE[1], "macro_halo": MACRO_HALO,
                "bank_gap": BANK_PAIR_GAP}
    for name, value in expected.items():
        if name not in variables:
            failures.fail("settings", f"the flow settings do not set {name}")
        elif abs(float(variables[name]) - value) > EPSILON:
            failures.fail("settings", f"{name} is {variables[name]}, the target is {value}")


def check_layers(level, design, variables, routing, failures):
    top_layer = SIGNAL_TOP_LAYER[level]
    if not routing:
        failures.fail("layers", "no set_routing_layers -signal in the flow settings given")
    for path, value in routing:
        if value.startswith("$"):
            value = variables.get(value[1:], value)
        match = re.match(r"^M(\d+)-M(\d+)$", value)
        if not match:
            failures.fail("layers", f"{path} sets signal layers to {value}, which the check cannot read")
        elif int(match.group(2)) > top_layer:
            failures.fail("layers", f"{path} routes signals up to M{match.group(2)}, over M{top_layer}")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, rect, location, orient in pin["shapes"]:
            number = layer_number(layer)
            if number is None or number > top_layer:
                failures.fail("layers", f"port {name} is on {layer}")
    for name, net in design["nets"].items():
        high = [layer for layer in net["layers"] if (layer_number(layer) or 0) > top_layer]
        if high:
            failures.fail("layers", f"net {name} is routed on {', '.join(sorted(high))}")
    if level == "top":
        for name, use, layers in design["special"]:
            power = {layer for layer in layers if layer_number(layer) in POWER_ONLY_LAYERS}
            if power and use not in ("POWER", "GROUND"):
                failures.fail("layers", f"special net {name} ({use}) uses {', '.join(sorted(power))}")
        power_layers = {layer for name, use, layers in design["special"] for layer in layers}
        for layer in ("M8", "M9"):
            if layer not in power_layers:
                failures.fail("layers", f"the power grid has nothing on {layer}")


def check_scan(level, design, masters, unstitched_ok, failures):
    drivers = {}
    sinks = defaultdict(list)
    net_of = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["members"]:
            net_of[(instance, pin)] = net_name
            if instance == "PIN":
                port = design["pins"].get(pin)
                if port and port["direction"] == "INPUT":
                    drivers[net_name] = ("PIN", pin)
                else:
                    sinks[net_name].append(("PIN", pin))
                continue
            component = design["components"].get(instance)
            master = masters.get(component["master"]) if component else None
            if master is None or pin not in master["pins"]:
                continue
            if master["pins"][pin]["direction"] == "OUTPUT":
                drivers[net_name] = (instance, pin)
            else:
                sinks[net_name].append((instance, pin))

    def master_of(instance):
        return masters[design["components"][instance]["master"]]

    def signal_pins(instance, direction):
        return [name for name, pin in master_of(instance)["pins"].items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def is_scan_flop(instance):
        pins = master_of(instance)["pins"]
        return "SI" in pins and "SE" in pins and "CLK" in pins

    def is_lockup(instance):
        """A lockup latch on a scan hop (DLL), which passes D to Q while its clock is low."""
        return design["components"][instance]["master"].startswith("DLL")

    def is_flop(instance):
        pins = master_of(instance)["pins"]
        return ("CLK" in pins and ("Q" in pins or "QN" in pins) and "GCLK" not in pins
                and not is_lockup(instance))

    def is_repeater(instance):
        inputs = signal_pins(instance, "INPUT")
        return len(inputs) == 1 and len(signal_pins(instance, "OUTPUT")) == 1 and not is_flop(instance)

    domain_cache = {}

    def clock_root(net_name, depth=0):
        if net_name in domain_cache:
            return domain_cache[net_name]
        driver = drivers.get(net_name)
        root = None
        if driver is None or depth > 64:
            root = None
        elif driver[0] == "PIN":
            root = driver[1]
        elif "GCLK" in master_of(driver[0])["pins"]:
            root = clock_root(net_of.get((driver[0], "CLK")), depth + 1)
        elif is_repeater(driver[0]):
            root = clock_root(net_of.get((driver[0], signal_pins(driver[0], "INPUT")[0])), depth + 1)
        domain_cache[net_name] = root
        return root

    def fanout(net_name):
        """The sinks that a net reaches through buffers and inverters, which repair may share."""
        queue = [net_name]
        seen = {net_name}
        while queue and len(seen) < 10000:
            current = queue.pop(0)
            for member in sinks.get(current, []):
                instance, pin = member
                if instance != "PIN" and is_repeater(instance):
                    following = net_of.get((instance, signal_pins(instance, "OUTPUT")[0]))
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append(following)
                else:
                    yield member

    def reachable(net_name, index):
        """Chain elements that a net reaches."""
        found = []
        for member in fanout(net_name):
            instance, pin = member
            if instance == "PIN":
                if pin == f"scan_out[{index}]":
                    found.append(member)
            elif pin == "SI" and is_scan_flop(instance):
                found.append(member)
            elif pin == "D" and is_lockup(instance):
                found.append(member)
            elif design["components"][instance]["master"] == "ccu_part":
                if pin == f"scan_in[{index}]":
                    found.append(member)
        return found

    flops = [name for name in design["components"] if name in design["components"]
             and design["components"][name]["master"] in masters and is_flop(name)]
    plain = [name for name in flops if not is_scan_flop(name)]
    on_chain = set()
    chains = []
    problems = []
    lockups = 0
    for index in range(SCAN_CHAINS):
        start = f"scan_in[{index}]"
        net_name = net_of.get(("PIN", start))
        length = 0
        domains = set()
        ended = False
        steps = 0
        while net_name is not None and steps < 1000000:
            steps += 1
            found = reachable(net_name, index)
            if ("PIN", f"scan_out[{index}]") in found:
                ended = True
                break
            if len(found) != 1:
                break
            instance, pin = found[0]
            if pin == "SI":
                length += 1
                on_chain.add(instance)
                domains.add(clock_root(net_of.get((instance, "CLK"))))
                net_name = net_of.get((instance, signal_pins(instance, "OUTPUT")[0]))
            elif pin == "D":
                lockups += 1
                domains.add(clock_root(net_of.get((instance, "CLK"))))
                net_name = net_of.get((instance, "Q"))
            else:
                domains.add("clk_ring" if index == RING_CHAIN else "clk_core")
                length += 1
                net_name = net_of.get((instance, f"scan_out[{index}]"))
        chains.append((index, length, domains, ended))
        if not ended:
            problems.append(f"chain {index} does not reach scan_out[{index}] (after {length} elements)")
        expected = "clk_ring" if index == RING_CHAIN else "clk_core"
        if len(domains) > 1:
            failures.fail("scan", f"chain {index} mixes clock domains {sorted(str(domain) for domain in domains)}")
        elif domains and domains != {expected}:
            failures.fail("scan", f"chain {index} is in {sorted(str(domain) for domain in domains)}, expected {expected}")
    # A lockup latch or a scan input may drive scan inputs alone: the functional
    # constraints drop their setup paths on that ground.
    scan_sources = [(name, net_of.get((name, "Q"))) for name in design["components"]
                    if design["components"][name]["master"] in masters and is_lockup(name)]
    if level == "top":
        scan_sources += [(f"scan_in[{index}]", net_of.get(("PIN", f"scan_in[{index}]")))
                         for index in range(SCAN_CHAINS)]
    for instance, output in scan_sources:
        for sink, pin in fanout(output) if output else []:
            if sink == "PIN":
                if not pin.startswith("scan_out["):
                    failures.fail("scan", f"{instance} reaches port {pin}")
            elif pin == "SI" and is_scan_flop(sink):
                continue
            elif design["components"][sink]["master"] == "ccu_part":
                if not pin.startswith("scan_in["):
                    failures.fail("scan", f"{instance} reaches {sink}/{pin}")
            else:
                failures.fail("scan", f"{instance} reaches {sink}/{pin}, not a scan input")
    left_out = [name for name in flops if name not in on_chain]
    if plain:
        problems.append(f"{len(plain)} of {len(flops)} flops are not scan flops, such as {plain[0]}")
    elif left_out:
        problems.append(f"{len(left_out)} of {len(flops)} flops are on no chain, such as {left_out[0]}")
    summary = ", ".join(f"{index}: {length}" for index, length, domains, ended in chains)
    failures.note("scan", f"chain lengths {summary}, {lockups} lockup latches")
    if problems:
        text = "NOT STITCHED: " + "; ".join(problems)
        if unstitched_ok:
            failures.note("scan", text + " (accepted by --unstitched-ok)")
        else:
            failures.fail("scan", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("part", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--settings", action="append", default=[], required=True,
                        help="flow scripts and settings that set the routing layers and targets")
    parser.add_argument("--unstitched-ok", action="store_true",
                        help="report unstitched scan chains without failing")
    arguments = parser.parse_args()

    failures = Failures()
    try:
        masters = read_lefs(arguments.lef)
        design = read_def(arguments.def_file)
        check_utilization(arguments.level, design, masters, failures)
        if arguments.level == "part":
            boxes = check_partition_macros(design, masters, failures)
        else:
            boxes = check_top_macros(design, masters, failures)
        check_taps(design, masters, failures)
        check_keepouts(arguments.level, design, masters, boxes, failures)
        check_pins(arguments.level, design, boxes, failures)
        variables, routing = read_settings(arguments.settings)
        check_settings(arguments.level, variables, failures)
        check_layers(arguments.level, design, variables, routing, failures)
        check_scan(arguments.level, design, masters, arguments.unstitched_ok, failures)
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: could not run: {type(error).__name__}: {error}")
        print("FLOORPLAN FAIL")
        return 1

    for note in failures.notes:
        print(f"note  {note}")
    for item in failures.items:
        print(f"FAIL  {item}")
    if failures.items:
        print("FLOORPLAN FAIL")
    elif any("NOT STITCHED" in note for note in failures.notes):
        print("FLOORPLAN PASS, SCAN NOT STITCHED")
    else:
        print("FLOORPLAN PASS")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
