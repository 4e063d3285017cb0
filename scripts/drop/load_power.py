#!/usr/bin/env python3
"""Power of each partition copy and of the top's cells at every load, from a power run."""

import argparse
import hashlib
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "power"))
import power_ratios  # noqa: E402

LOADS = ("full", "two_active", "idle")
COLUMNS = ["load", "instance", "cells_mw", "macros_mw", "power_mw"]


class InputError(Exception):
    pass


def read_report(path):
    """Each load's total and the partition cells by copy, as the power run's report gives them."""
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"missing input: {path}")
    lines = path.read_text().splitlines()
    broken = [line for line in lines if line.startswith(("FAIL missing", "FAIL activity"))]
    if broken:
        raise InputError(f"{path} reports a window that cannot stand for its load: {broken[0]}")
    totals = {}
    copies = {}
    layouts = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["layout"] and len(words) == 4:
            layouts[words[1]] = words[3]
        elif len(words) == 12 and words[0] in LOADS:
            totals[words[0]] = float(words[9])
        elif words[0:1] and words[0] in LOADS and words[1:5] == ["partition", "cells", "mW", "by"]:
            copies[words[0]] = [float(value) for value in words[6:]]
    for load in LOADS:
        if load not in totals or load not in copies:
            raise InputError(f"{path}: no total or partition cells of load {load}")
    return totals, copies, layouts


def check_layouts(layouts, netlists):
    """The netlists given must be those that the power run timed."""
    for netlist in netlists:
        path = Path(netlist)
        if not path.is_file():
            raise InputError(f"missing input: {path}")
        if netlist not in layouts:
            raise InputError(f"the power run names no layout {netlist}, only {', '.join(sorted(layouts))}")
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        if not digest.startswith(layouts[netlist]):
            raise InputError(f"{netlist} is {digest[:12]}, but the power run timed {layouts[netlist]}")


def load_rows(runs, load, test, leakage):
    figures = power_ratios.load_figures(load, runs / test, leakage)
    if figures["problems"]:
        raise InputError(f"{runs / test}: {figures['problems'][0]}")
    rows = []
    for index, name in enumerate(power_ratios.PARTITIONS):
        macros = 0.0
        for counts in figures["macros"][name].values():
            modelled, _ = power_ratios.macro_power(counts["master"], counts["either"] / figures["cycles"], leakage)
            macros += modelled
        cells = figures["part_cell_mw"][index]
        rows.append((load, name, cells, macros, cells + macros))
    rows.append((load, "top", figures["top_cell_mw"], 0.0, figures["top_cell_mw"]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, type=Path, help="folder of the power run")
    parser.add_argument("--liberty", required=True, type=Path, nargs="+", help="the macros' Liberty models")
    parser.add_argument("--netlist", action="append", default=[], help="a netlist that the power run must have timed")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        totals, copies, layouts = read_report(args.runs / "power.txt")
        check_layouts(layouts, args.netlist)
        leakage = power_ratios.read_leakage(args.liberty)
        rows = []
        for load in LOADS:
            rows += load_rows(args.runs, load, power_ratios.DEFAULT_MAP[load], leakage)
    except (InputError, power_ratios.Missing, OSError, KeyError, ValueError) as error:
        print(f"Error: {error}")
        return 2

    # The sums must give back the run's own report.
    for load in LOADS:
        mine = [row for row in rows if row[0] == load]
        total = sum(row[4] for row in mine)
        cells = [round(row[2], 2) for row in mine if row[1] != "top"]
        if abs(total - totals[load]) > 0.01 or cells != copies[load]:
            print(f"Error: load {load} adds up to {total:.2f} mW with cells {cells}, "
                  f"but the power report gives {totals[load]:.2f} mW with {copies[load]}")
            return 2

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with args.out.open("w") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for load, instance, cells, macros, power in rows:
            stream.write(f"{load}\t{instance}\t{cells:.4f}\t{macros:.4f}\t{power:.4f}\n")
    for load in LOADS:
        parts = [row[4] for row in rows if row[0] == load and row[1] != "top"]
        top = [row[4] for row in rows if row[0] == load and row[1] == "top"][0]
        print(f"load {load}: partitions {min(parts):.2f} to {max(parts):.2f} mW, top cells {top:.2f} mW, "
              f"group {totals[load]:.2f} mW")
    print(f"load table written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
