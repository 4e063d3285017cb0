#!/usr/bin/env python3
"""Trace the scan chains of a netlist, and make bad copies of it for the shift test."""

import argparse
import re
import sys
from collections import defaultdict

# Cell families by name
SCAN_FLOP_PREFIXES = ("SDF",)
PLAIN_FLOP_PREFIXES = ("DFF",)
BUFFER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV", "CKINV")
CLOCK_GATE_PREFIXES = ("ICG",)
LATCH_PREFIXES = ("DLL",)
CLOCK_PATH_OUTPUTS = ("Y", "GCLK")

# The first stage of a synchronizer is the flop named meta in ccu_sync and
# ccu_reset_sync, whatever suffix synthesis gives it.
FIRST_STAGE = re.compile(r"\.meta(\[\d+\])?(\$.*)?$")

TOKEN = re.compile(
    r"""\\(?P<escaped>\S+)
    |//[^\n]*
    |/\*.*?\*/
    |(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    |(?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    |(?P<mark>[()\[\]{},;:=#.])
    |(?P<space>\s+)
    |(?P<other>.)""",
    re.X | re.S,
)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}
DIRECTIONS = {"input", "output", "inout"}


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None or kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"line {line}: cannot read {match.group()!r}")
        value = match.group(kind)
        tokens.append((kind, value, match.start()))
    return tokens


def constant_bits(literal):
    size, _, rest = literal.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b") if digits not in ("x", "z") else digits
    bits = bits.replace("?", "z")
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    bits = (pad * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


def bus_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.spans = {}
        self.assigns = []

    def port_bits(self, port):
        if port in self.ranges:
            return bus_bits(port, *self.ranges[port])
        return [port]


class Parser:
    def __init__(self, tokens, text):
        self.tokens = tokens
        self.text = text
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "", len(self.text))

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("the netlist ends inside a statement")
        if value is not None and token[1] != value:
            self.fail(f"expected {value!r}, found {token[1]!r}")
        self.index += 1
        return token

    def fail(self, message):
        line = self.text.count("\n", 0, self.peek()[2]) + 1
        raise NetlistError(f"line {line}: {message}")

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail(f"expected a module, found {self.peek()[1]!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in DIRECTIONS:
                    self.fail("ANSI port lists are not read")
                self.take()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            self.statement(module)
        self.take("endmodule")
        return module

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def statement(self, module):
        kind, word, start = self.peek()
        if word in DECLARATIONS:
            self.take()
            direction = word if word in DIRECTIONS else None
            while self.peek()[1] in DECLARATIONS:
                self.take()
            span = self.range() if self.peek()[1] == "[" else None
            while True:
                name = self.take()[1]
                if span:
                    module.ranges[name] = span
                if direction:
                    module.directions[name] = direction
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                break
            self.take(";")
        elif word == "assign":
            self.take()
            while True:
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                if len(left) != len(right):
                    self.fail("an assignment joins buses of different widths")
                module.assigns.extend(zip(left, right))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                break
            self.take(";")
        elif kind in ("name", "escaped"):
            self.instance(module, start)
        else:
            self.fail(f"cannot read a statement starting {word!r}")

    def instance(self, module, start):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"{name}: only named connections are read")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        end = self.take(";")[2] + 1
        if name in module.instances:
            self.fail(f"instance {name} appears twice")
        module.instances[name] = (cell, pins)
        module.spans[name] = (start, end)

    def skip_group(self):
        depth = 0
        while True:
            word = self.take()[1]
            depth += word == "("
            depth -= word == ")"
            if depth == 0:
                return

    def expression(self, module):
        kind, word, _ = self.peek()
        if word == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                break
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(word if "'" in word else f"32'd{word}")
        if kind in ("name", "escaped"):
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                first = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    last = int(self.take()[1])
                    self.take("]")
                    return bus_bits(word, first, last)
                self.take("]")
                return [f"{word}[{first}]"]
            if kind == "name" and word in module.ranges:
                return bus_bits(word, *module.ranges[word])
            return [word]
        self.fail(f"cannot read an expression starting {word!r}")


def read_netlists(paths):
    modules = {}
    texts = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        try:
            found = Parser(tokenize(text), text).modules()
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}") from None
        for name, module in found.items():
            if name in modules:
                raise NetlistError(f"{path}: module {name} is defined twice")
            modules[name] = module
            texts[name] = (path, text)
    return modules, texts


def starts(cell, prefixes):
    return cell.startswith(prefixes)


class Connectivity:
    """Nets of one module after its assignments are merged, with the loads of each."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = defaultdict(list)
        for name, (cell, pins) in module.instances.items():
            child = modules.get(cell)
            for pin, bits in pins.items():
                if child:
                    formal = child.port_bits(pin)
                else:
                    formal = [pin] if len(bits) == 1 else bus_bits(pin, len(bits) - 1, 0)
                if len(formal) != len(bits):
                    raise NetlistError(f"{module.name}: {name}.{pin} has {len(bits)} bits, not {len(formal)}")
                for formal_bit, bit in zip(formal, bits):
                    self.loads[self.root(bit)].append((name, formal_bit))
        self.drivers = {}
        for name, (cell, pins) in module.instances.items():
            for pin in CLOCK_PATH_OUTPUTS:
                if pin in pins and pins[pin]:
                    self.drivers[self.root(pins[pin][0])] = name
        self.outputs = {}
        self.inputs = {}
        for port, direction in module.directions.items():
            side = self.outputs if direction == "output" else self.inputs
            for bit in module.port_bits(port):
                side[self.root(bit)] = bit

    def root(self, net):
        path = []
        while net in self.parent:
            path.append(net)
            net = self.parent[net]
        for step in path:
            self.parent[step] = net
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first == second:
            return
        # A constant stays the root, so a tied net is seen as such
        if second.startswith("1'b"):
            first, second = second, first
        self.parent[second] = first

    def pin_net(self, instance, pin):
        cell, pins = self.module.instances[instance]
        bits = pins.get(pin)
        if not bits:
            return None
        return self.root(bits[0])


class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.elements = []
        self.length = 0
        self.inversions = 0
        self.buffers = 0
        self.inverters = 0
        self.fault = None
        # Lockup latches of this module's hops, each with what launches into it, and
        # the count with those inside blocks
        self.latches = []
        self.latch_count = 0
        self.latch_faults = []


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.nets = {}
        self.cache = {}

    def connectivity(self, name):
        if name not in self.nets:
            self.nets[name] = Connectivity(self.modules[name], self.modules)
        return self.nets[name]

    def hops(self, name, net):
        """Scan inputs and outputs that a net reaches through buffers, inverters and lockup latches."""
        nets = self.connectivity(name)
        module = self.modules[name]
        found = []
        stack = [(net, 0, 0, ())]
        seen = set()
        while stack:
            net, buffers, inverters, latches = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if nets.outputs.get(net, "").startswith("scan_out"):
                found.append(("port", nets.outputs[net], buffers, inverters, latches))
            for instance, pin in nets.loads.get(net, ()):
                cell = module.instances[instance][0]
                if starts(cell, BUFFER_PREFIXES) and pin == "A":
                    following = nets.pin_net(instance, "Y")
                    if following:
                        stack.append((following, buffers + 1, inverters, latches))
                elif starts(cell, INVERTER_PREFIXES) and pin == "A":
                    following = nets.pin_net(instance, "Y")
                    if following:
                        stack.append((following, buffers, inverters + 1, latches))
                elif starts(cell, LATCH_PREFIXES) and pin == "D":
                    following = nets.pin_net(instance, "Q")
                    if following:
                        stack.append((following, buffers, inverters, latches + (instance,)))
                elif starts(cell, SCAN_FLOP_PREFIXES) and pin == "SI":
                    found.append(("flop", instance, buffers, inverters, latches))
                elif cell in self.modules and pin.startswith("scan_in"):
                    found.append(("block", (instance, pin), buffers, inverters, latches))
        return found

    def trace(self, name, port_bit):
        key = (name, port_bit)
        if key in self.cache:
            return self.cache[key]
        nets = self.connectivity(name)
        module = self.modules[name]
        chain = Chain(port_bit)
        net = nets.root(port_bit)
        visited = set()
        last = f"port {port_bit}"
        launcher = ("port", port_bit)
        while True:
            found = self.hops(name, net)
            if not found:
                chain.fault = f"breaks after {last}: its output reaches no scan input or scan output"
                break
            if len(found) > 1:
                targets = ", ".join(describe(item) for item in found[:4])
                chain.fault = f"forks after {last} into {targets}"
                break
            kind, target, buffers, inverters, latches = found[0]
            chain.buffers += buffers
            chain.inverters += inverters
            chain.inversions += inverters
            chain.latches.extend((latch, launcher) for latch in latches)
            chain.latch_count += len(latches)
            if kind == "port":
                chain.end = target
                break
            if kind == "flop":
                if target in visited:
                    chain.fault = f"loops back to {target} after {last}"
                    break
                visited.add(target)
                chain.elements.append(("flop", target))
                chain.length += 1
                cell, pins = module.instances[target]
                output = "QN" if "QN" in pins else "Q"
                chain.inversions += output == "QN"
                net = nets.pin_net(target, output)
                last = f"flop {chain.length} ({target})"
                launcher = ("flop", target)
                if net is None:
                    chain.fault = f"breaks at {last}: its output is open"
                    break
                continue
            instance, pin = target
            child = self.trace(module.instances[instance][0], pin)
            if child.fault:
                chain.fault = f"inside {instance}, chain from {pin} {child.fault}"
                break
            chain.elements.append(("block", instance, pin, child))
            chain.length += child.length
            chain.inversions += child.inversions
            chain.buffers += child.buffers
            chain.inverters += child.inverters
            chain.latch_count += child.latch_count
            chain.latch_faults.extend(f"inside {instance}, {fault}" for fault in child.latch_faults)
            launcher = ("block", instance, child)
            cell, pins = module.instances[instance]
            port = child.end.split("[")[0]
            if port not in pins:
                chain.fault = f"breaks after {instance} {child.end}: the pin is open"
                break
            net = nets.root(pins[port][self.modules[cell].port_bits(port).index(child.end)])
            last = f"{instance} {child.end}"
            if net.startswith("1'b"):
                chain.fault = f"breaks after {last}: it is tied to {net}"
                break
        chain.latch_faults.extend(self.check_latches(name, chain))
        self.cache[key] = chain
        return chain

    def clock_source(self, name, net, through_gates):
        """Where a clock net comes from through buffers, and through clock gates if asked:
        ("port", port), ("gate", instance), or None."""
        nets = self.connectivity(name)
        module = self.modules[name]
        while net is not None:
            if net in nets.inputs:
                return ("port", nets.inputs[net])
            driver = nets.drivers.get(net)
            if driver is None:
                return None
            cell = module.instances[driver][0]
            if starts(cell, BUFFER_PREFIXES + INVERTER_PREFIXES):
                net = nets.pin_net(driver, "A")
            elif starts(cell, CLOCK_GATE_PREFIXES):
                if not through_gates:
                    return ("gate", driver)
                net = nets.pin_net(driver, "CLK")
            else:
                return None
        return None

    def clock_leaf(self, name, net):
        """The clock gate or input port at the root of the leaf tree that a clock net belongs to."""
        source = self.clock_source(name, net, through_gates=False)
        return None if source is None else " ".join(source)

    def launch_leaf(self, name, launcher):
        """The leaf tree that clocks what launches into a hop, or None where nothing does."""
        nets = self.connectivity(name)
        if launcher[0] == "flop":
            return self.clock_leaf(name, nets.pin_net(launcher[1], "CLK"))
        if launcher[0] == "block":
            instance, child = launcher[1], launcher[2]
            cell, pins = self.modules[name].instances[instance]
            ports = self.domains(cell, child)
            if len(ports) != 1 or None in ports or next(iter(ports)) not in pins:
                return None
            return self.clock_leaf(name, nets.pin_net(instance, next(iter(ports))))
        return None

    def check_latches(self, name, chain):
        """A lockup latch must be clocked by the leaf tree that launches into it."""
        nets = self.connectivity(name)
        faults = []
        for latch, launcher in chain.latches:
            own = self.clock_leaf(name, nets.pin_net(latch, "CLK"))
            launched = self.launch_leaf(name, launcher)
            source = " ".join(launcher[:2])
            if launched is None:
                faults.append(f"lockup latch {latch} follows {source}, which has no leaf tree of its own")
            elif own != launched:
                faults.append(f"lockup latch {latch} is clocked from {own or 'no clock port'}, "
                              f"but {source} launches into it from {launched}")
        return faults

    def clock_port(self, name, net):
        """The input port that a clock net comes from through buffers and clock gates."""
        source = self.clock_source(name, net, through_gates=True)
        return None if source is None else source[1]

    def domains(self, name, chain):
        """Clock ports of the module that the flops and lockup latches of a chain take their clocks from."""
        found = set()
        nets = self.connectivity(name)
        module = self.modules[name]
        for latch, _ in chain.latches:
            found.add(self.clock_port(name, nets.pin_net(latch, "CLK")))
        for element in chain.elements:
            if element[0] == "flop":
                found.add(self.clock_port(name, nets.pin_net(element[1], "CLK")))
                continue
            cell, pins = module.instances[element[1]]
            for inner in self.domains(cell, element[3]):
                if inner is None or inner.split("[")[0] not in pins:
                    found.add(None)
                    continue
                bit = pins[inner.split("[")[0]][self.modules[cell].port_bits(inner.split("[")[0]).index(inner)]
                found.add(self.clock_port(name, nets.root(bit)))
        return found

    def flops_on(self, chains):
        """Scan flops of every module that the chains pass, by module."""
        on = defaultdict(set)

        def walk(module, chain):
            for element in chain.elements:
                if element[0] == "flop":
                    on[module].add(element[1])
                else:
                    walk(self.modules[module].instances[element[1]][0], element[3])

        for module, chain in chains:
            walk(module, chain)
        return on


def describe(item):
    kind, target = item[0], item[1]
    if kind == "port":
        return f"port {target}"
    if kind == "flop":
        return f"flop {target}"
    return f"{target[0]} {target[1]}"


def closed_loops(tracer, name, flops):
    """How many of the given flops feed each other round a closed loop."""
    module = tracer.modules[name]
    nets = tracer.connectivity(name)
    successor = {}
    for instance in flops:
        pins = module.instances[instance][1]
        net = nets.pin_net(instance, "QN" if "QN" in pins else "Q")
        following = [hop[1] for hop in tracer.hops(name, net)] if net else []
        if len(following) == 1 and following[0] in flops:
            successor[instance] = following[0]
    in_loop = set()
    for instance in flops:
        path = {}
        current = instance
        while current in successor and current not in path and current not in in_loop:
            path[current] = len(path)
            current = successor[current]
        if current in path:
            in_loop.update(list(path)[path[current]:])
    return len(in_loop)


def read_expected(path):
    expected = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) (\S+) (\d+) flops", line)
            if match:
                expected[int(match.group(1))] = int(match.group(3))
    if not expected:
        raise NetlistError(f"{path}: no chain lengths in it")
    return expected


def trace_command(arguments):
    modules, _ = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise NetlistError(f"module {arguments.top} is not in the netlists")
    top = modules[arguments.top]
    tracer = Tracer(modules)
    expected = read_expected(arguments.expect) if arguments.expect else {}

    if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
        raise NetlistError(f"{arguments.top} has no scan_in and scan_out buses")
    inputs = top.port_bits("scan_in")[::-1]
    chains = [tracer.trace(arguments.top, bit) for bit in inputs]

    faults = []
    chain_domains = {}
    for index, chain in enumerate(chains):
        if chain.fault:
            faults.append(f"chain {index} {chain.fault}")
        elif chain.end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {chain.end}, not scan_out[{index}]")
        if not chain.fault and index in expected and expected[index] != chain.length:
            faults.append(f"chain {index} has {chain.length} flops, but {expected[index]} were stitched into it")
        clock = arguments.ring_clock if index == arguments.ring_chain else arguments.core_clock
        found = chain_domains[index] = tracer.domains(arguments.top, chain)
        if found != {clock}:
            named = ", ".join(sorted(domain or "no clock port" for domain in found))
            faults.append(f"chain {index} takes its clocks from {named}, not {clock} alone")
        final = end_flop(chain, modules, arguments.top, last=True)
        if not chain.fault and FIRST_STAGE.search(final.split("/")[-1]):
            faults.append(f"chain {index} ends on the first stage of a synchronizer, {final}")
        faults.extend(f"chain {index}: {fault}" for fault in chain.latch_faults)
        passed = [element[1] for element in chain.elements if element[0] == "block"]
        if not chain.fault and arguments.blocks is not None and passed != arguments.blocks.split():
            named = ", ".join(passed) or "no block"
            faults.append(f"chain {index} passes {named}, not {', '.join(arguments.blocks.split())}")

    # Flops left off the chains
    on = tracer.flops_on([(arguments.top, chain) for chain in chains])
    visited = {arguments.top}
    for chain in chains:
        for element in chain.elements:
            if element[0] == "block":
                visited.add(top.instances[element[1]][0])
    for name in sorted(visited):
        module = modules[name]
        scan = {inst for inst, (cell, _) in module.instances.items() if starts(cell, SCAN_FLOP_PREFIXES)}
        plain = sorted(inst for inst, (cell, _) in module.instances.items() if starts(cell, PLAIN_FLOP_PREFIXES))
        off_chain = sorted(scan - on[name])
        if off_chain and not any(chain.fault for chain in chains):
            closed = closed_loops(tracer, name, set(off_chain))
            faults.append(f"{name}: {len(off_chain)} scan flops are on no chain, {closed} of them in "
                          f"closed loops, such as {off_chain[0]}")
        elif off_chain:
            faults.append(f"{name}: {len(off_chain)} scan flops are on no traced chain, such as {off_chain[0]}")
        if plain:
            faults.append(f"{name}: {len(plain)} flops have no scan input, such as {plain[0]}")

    longest = max((chain.length for chain in chains if not chain.fault), default=0)
    cycles = 2 * longest + arguments.margin

    lines = []
    lines.append(f"netlist {' '.join(arguments.netlist)}, top {arguments.top}")
    lines.append(f"{'chain':<6}{'in':<12}{'out':<13}{'clock':<18}{'flops':>7}{'inverters':>11}{'buffers':>9}"
                 f"{'latches':>9}  parity  first and last flop")
    for index, chain in enumerate(chains):
        parity = "invert" if chain.inversions % 2 else "same"
        clock = "+".join(sorted(domain or "?" for domain in chain_domains[index])) or "-"
        first = end_flop(chain, modules, arguments.top, last=False)
        final = end_flop(chain, modules, arguments.top, last=True)
        status = f"  BROKEN: {chain.fault}" if chain.fault else ""
        lines.append(f"{index:<6}{chain.start:<12}{str(chain.end):<13}{clock:<18}{chain.length:>7}{chain.inverters:>11}"
                     f"{chain.buffers:>9}{chain.latch_count:>9}  {parity:<6}  {first} .. {final}{status}")
    lines.append(f"shift cycles {cycles} (twice the longest chain and {arguments.margin})")
    for fault in faults:
        lines.append(f"FAIL {fault}")
    lines.append("chains FAIL" if faults else "chains traced")
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(report)

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write(f"+scan_chains={len(chains)}\n+scan_cycles={cycles}\n")
            for index, chain in enumerate(chains):
                length = -1 if chain.fault else chain.length
                handle.write(f"+scan_length_{index}={length}\n+scan_invert_{index}={chain.inversions % 2}\n")

    if arguments.order:
        with open(arguments.order, "w") as handle:
            for index, chain in enumerate(chains):
                for position, element in enumerate(chain.elements, 1):
                    if element[0] == "flop":
                        handle.write(f"{index} {position} {element[1]}\n")
                    else:
                        handle.write(f"{index} {position} {element[1]} {element[2]} {element[3].length} flops\n")
    return 1 if faults else 0


def end_flop(chain, modules, module, last):
    elements = reversed(chain.elements) if last else chain.elements
    for element in elements:
        if element[0] == "flop":
            return element[1]
        inner = end_flop(element[3], modules, modules[module].instances[element[1]][0], last)
        return f"{element[1]}/{inner}"
    return "-"


# Bad copies
# Each line of a recipe names flops by chain and position (from 1), so the recipe
# holds for any placement of the same netlist:
#   swap_si CHAIN POSITION CHAIN POSITION
#   tie_se CHAIN POSITION 0|1

def edit_command(arguments):
    modules, texts = read_netlists([arguments.netlist])
    module = modules[arguments.top]
    path, text = texts[arguments.top]
    tracer = Tracer(modules)
    chains = [tracer.trace(arguments.top, bit) for bit in module.port_bits("scan_in")[::-1]]

    def flop(chain, position):
        elements = chains[int(chain)].elements
        position = int(position)
        if not 1 <= position <= len(elements) or elements[position - 1][0] != "flop":
            raise NetlistError(f"chain {chain} has no flop at position {position}")
        return elements[position - 1][1]

    replacements = {}

    def pin_text(instance, pin):
        start, end = module.spans[instance]
        statement = replacements.get(instance, text[start:end])
        match = re.search(r"\.%s\s*\(([^()]*)\)" % pin, statement)
        if not match:
            raise NetlistError(f"{instance} has no {pin} connection")
        return statement, match

    with open(arguments.recipe) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "swap_si" and len(words) == 5:
                first, second = flop(*words[1:3]), flop(*words[3:5])
                first_statement, first_match = pin_text(first, "SI")
                second_statement, second_match = pin_text(second, "SI")
                replacements[first] = (first_statement[:first_match.start(1)] + second_match.group(1)
                                       + first_statement[first_match.end(1):])
                replacements[second] = (second_statement[:second_match.start(1)] + first_match.group(1)
                                        + second_statement[second_match.end(1):])
                print(f"swap_si: {first} and {second} swap their scan inputs")
            elif words[0] == "tie_se" and len(words) == 4 and words[3] in ("0", "1"):
                target = flop(*words[1:3])
                statement, match = pin_text(target, "SE")
                replacements[target] = (statement[:match.start(1)] + f"1'b{words[3]}"
                                        + statement[match.end(1):])
                print(f"tie_se: {target} has its scan enable tied to {words[3]}")
            else:
                raise NetlistError(f"{arguments.recipe}:{number}: cannot read {line.strip()!r}")

    pieces = []
    cursor = 0
    for instance in sorted(replacements, key=lambda name: module.spans[name][0]):
        start, end = module.spans[instance]
        pieces.append(text[cursor:start])
        pieces.append(replacements[instance])
        cursor = end
    pieces.append(text[cursor:])
    with open(arguments.out, "w") as handle:
        handle.write("".join(pieces))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace", help="trace every chain from scan_in to scan_out")
    trace.add_argument("--netlist", action="append", required=True, help="netlist file, repeated for blocks")
    trace.add_argument("--top", required=True)
    trace.add_argument("--expect", help="the stitch report, whose chain lengths the netlist must match")
    trace.add_argument("--core-clock", default="clk_core", help="clock of every chain but the ring chain")
    trace.add_argument("--ring-clock", default="clk_ring")
    trace.add_argument("--ring-chain", type=int, default=4)
    trace.add_argument("--blocks", help="block instances that every chain must pass, in order")
    trace.add_argument("--margin", type=int, default=64, help="shift cycles beyond twice the longest chain")
    trace.add_argument("--report")
    trace.add_argument("--plusargs", help="chain lengths and parities for the testbench")
    trace.add_argument("--order", help="every chain's flops in shift order")

    edit = commands.add_parser("edit", help="write a copy of a netlist with the faults of a recipe")
    edit.add_argument("--netlist", required=True)
    edit.add_argument("--top", required=True)
    edit.add_argument("--recipe", required=True)
    edit.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            return trace_command(arguments)
        return edit_command(arguments)
    except (NetlistError, OSError) as error:
        print(f"chains FAIL: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
