#!/usr/bin/env python3
"""Move the simulator's net activity onto the pins of a flat netlist's cells.

The simulator writes activity for nets only, while the timer's SAIF reader
annotates pins only, so each cell pin gets the activity of the net on it.
"""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
HEADER_END = re.compile(r"^\s*(wire|input|output|inout)\b.*;\s*$", re.M)
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)")
KEYWORDS = {"module", "endmodule", "wire", "input", "output", "inout", "assign"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path, scope):
    """Net activity directly below the scope, with the file's duration and time unit."""
    wanted = scope.split("/")
    frames = []
    depth = 0
    nets = {}
    duration = None
    timescale = None
    with open(path) as saif:
        for line in saif:
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(TIMESCALE"):
                timescale = " ".join(text.split()[1:]).rstrip(")")
            elif text.startswith("(INSTANCE"):
                frames.append((unescape(text.split(None, 1)[1]), depth))
            elif [frame[0] for frame in frames] == wanted:
                match = SAIF_NET.match(text)
                if match:
                    nets[unescape(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
            plain = re.sub(r"\\.", "", text)
            depth += plain.count("(") - plain.count(")")
            while frames and depth <= frames[-1][1]:
                frames.pop()
    return nets, duration, timescale


def expand(expression):
    """Bits of a connection, most significant first; None for a constant or an open pin."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression.strip("{}").split(",")]
    else:
        parts = [expression]
    bits = []
    for part in parts:
        if not part or re.match(r"^\d+'[bhd]", part):
            bits.append(None)
        else:
            bits.append(unescape(part[1:] if part.startswith("\\") else part).strip())
    return bits


def read_cells(path, module):
    with open(path) as netlist:
        text = netlist.read()
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        sys.exit(f"saif_pins: module {module} not found in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    declarations = list(HEADER_END.finditer(body))
    body = body[declarations[-1].end():] if declarations else body
    cells = []
    for match in STATEMENT.finditer(body):
        cell_type, instance, connections = match.groups()
        if cell_type in KEYWORDS:
            continue
        pins = []
        for pin, expression in CONNECTION.findall(connections):
            bits = expand(expression)
            if len(bits) == 1:
                pins.append((pin, bits[0]))
            else:
                width = len(bits)
                pins.extend((f"{pin}[{width - 1 - index}]", bit) for index, bit in enumerate(bits))
        name = instance[1:] if instance.startswith("\\") else instance
        cells.append((name, pins))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the netlist's module in the SAIF")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--clock", required=True, help="the module's clock net, whose toggles are reported")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    nets, duration, timescale = read_saif(arguments.saif, arguments.scope)
    if not nets or duration is None or timescale is None:
        sys.exit(f"saif_pins: no activity below {arguments.scope} in {arguments.saif}")
    if arguments.clock not in nets:
        sys.exit(f"saif_pins: no clock net {arguments.clock} below {arguments.scope} in {arguments.saif}")
    cells = read_cells(arguments.netlist, arguments.module)
    if not cells:
        sys.exit(f"saif_pins: no cells in {arguments.module} of {arguments.netlist}")

    pins_total = 0
    pins_found = 0
    missing = set()
    with open(arguments.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        out.write('(PROGRAM_NAME "saif_pins.py")\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE {timescale})\n(DURATION {duration})\n")
        out.write(f"(INSTANCE {escape(arguments.module)}\n(NET\n")
        for net, (zero, one, unknown, count) in sorted(nets.items()):
            out.write(f"({escape(net)} (T0 {zero}) (T1 {one}) (TX {unknown}) (TC {count}))\n")
        out.write(")\n")
        for name, pins in cells:
            lines = []
            for pin, net in pins:
                if net is None:
                    continue
                pins_total += 1
                if net not in nets:
                    missing.add(net)
                    continue
                pins_found += 1
                zero, one, unknown, count = nets[net]
                lines.append(f"({escape(pin)} (T0 {zero}) (T1 {one}) (TX {unknown}) (TC {count}))\n")
            if lines:
                out.write(f"(INSTANCE {escape(name)}\n(NET\n{''.join(lines)})\n)\n")
        out.write(")\n)\n")

    share = 100.0 * pins_found / pins_total if pins_total else 0.0
    print(f"saif_pins {arguments.module} {arguments.scope}: {len(cells)} cells, "
          f"{pins_found} of {pins_total} connected pins with activity ({share:.1f}%), "
          f"{len(missing)} nets without activity, duration {duration} x {timescale}, "
          f"clock {arguments.clock} {nets[arguments.clock][3]} toggles")
    if missing:
        print("saif_pins: nets without activity, first few: " + " ".join(sorted(missing)[:5]))


if __name__ == "__main__":
    main()
