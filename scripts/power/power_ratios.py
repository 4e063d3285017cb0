#!/usr/bin/env python3
"""Group power at full, two-of-eight and idle load, and the two ratios of the specification."""

import argparse
import re
import sys
from pathlib import Path

# Limits and macro figures of the specification (Ongaret-CCU plan, Power estimate)
IDLE_CELL_LIMIT_PCT = 15.0
TWO_ACTIVE_TOTAL_LIMIT_PCT = 40.0
MACRO_ACTIVE_MW = {"fakeram_256x128": 6.0, "fakeregfile_64x64": 2.5, "fakeregfile_128x64": 3.0}
MACRO_DESELECTED_MW = {"fakeram_256x128": 0.3}
MACROS_PER_PARTITION = {"fakeram_256x128": 4, "fakeregfile_64x64": 4, "fakeregfile_128x64": 1}

PARTITIONS = [f"u_part{index}" for index in range(8)]
MIN_ANNOTATED_PCT = 95.0
WINDOW_TOLERANCE = 0.01
DEFAULT_MAP = {"full": "workload", "two_active": "two_active", "idle": "idle"}
ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")


class Missing(Exception):
    pass


def read_report(path, expected):
    """Power rows, annotation and macro duties of each instance in a level's report."""
    if not path.is_file():
        raise Missing(f"{path} is missing")
    instances = {}
    durations = []
    parasitics = None
    current = None
    for line in path.read_text().splitlines():
        words = line.split()
        if line.startswith("saif_pins "):
            match = re.search(r"duration (\d+) x (\d+) (\w+)", line)
            if not match:
                raise Missing(f"{path}: no duration in '{line}'")
            scale = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[match.group(3)]
            durations.append(int(match.group(1)) * int(match.group(2)) * scale)
        elif line.startswith("POWER parasitics "):
            parasitics = words[2]
        elif line.startswith("POWER instance "):
            current = {"rows": {}, "macros": [], "annotated": None, "unannotated": None}
            instances[words[2]] = current
        elif current is not None and words[:1] == ["saif"] and len(words) == 2:
            current["annotated"] = int(words[1])
        elif current is not None and words[:1] == ["unannotated"] and len(words) == 2:
            current["unannotated"] = int(words[1])
        elif current is not None and ROW.match(line):
            name, _internal, _switching, _leakage, total = ROW.match(line).groups()
            current["rows"][name] = float(total) * 1e3
        elif line.startswith("MACRO "):
            _, instance, macro, master, pin, _, duty, origin = words
            if origin != "saif":
                raise Missing(f"{path}: {instance} {macro}/{pin} has {origin} activity, not the simulator's")
            instances[instance]["macros"].append((macro, master, pin, float(duty)))
    if parasitics is None:
        raise Missing(f"{path}: no line on parasitics")
    if sorted(instances) != sorted(expected):
        raise Missing(f"{path}: instances {sorted(instances)}, expected {sorted(expected)}")
    for name, instance in instances.items():
        if "Total" not in instance["rows"] or "Macro" not in instance["rows"]:
            raise Missing(f"{path}: no power table for {name}")
        if instance["annotated"] is None or instance["unannotated"] is None:
            raise Missing(f"{path}: no annotation count for {name}")
        pins = instance["annotated"] + instance["unannotated"]
        share = 100.0 * instance["annotated"] / pins if pins else 0.0
        if share < MIN_ANNOTATED_PCT:
            raise Missing(f"{path}: {name} has activity on {share:.1f}% of its pins, {MIN_ANNOTATED_PCT}% needed")
    return instances, durations, parasitics


def macro_power(macros, path, name, full_load):
    """Macro power of one partition copy, by the specification's reading and by access rate alone.

    At full load every macro is taken at its accessed figure. Otherwise a bank draws
    its deselected figure plus its access rate times the difference, and a register
    file, which has one figure, draws it at every rate. The second sum scales the
    register files by their access rate too, and is reported for comparison only."""
    duties = {}
    for macro, master, pin, duty in macros:
        duties.setdefault((macro, master), {})[pin] = duty
    counts = {}
    specified = 0.0
    scaled = 0.0
    rates = {}
    for (macro, master), pins in duties.items():
        active = MACRO_ACTIVE_MW[master]
        if master in MACRO_DESELECTED_MW:
            rate = pins["ce_in"]
            bank = MACRO_DESELECTED_MW[master] + rate * (active - MACRO_DESELECTED_MW[master])
            specified += active if full_load else bank
            scaled += bank
        else:
            rate = min(1.0, pins["ren_in"] + pins["wen_in"])
            specified += active
            scaled += rate * active
        counts[master] = counts.get(master, 0) + 1
        rates.setdefault(master, []).append(rate)
    if counts != MACROS_PER_PARTITION:
        raise Missing(f"{path}: {name} has macros {counts}, expected {MACROS_PER_PARTITION}")
    return specified, scaled, rates


def read_window(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1].rsplit("_", 2)[1]] = int(words[2])
    if "start" not in figures or "end" not in figures:
        raise Missing(f"{path}: no load window")
    return figures["start"], figures["end"]


def load_figures(folder, full_load):
    start, end = read_window(folder / "window.log")
    parts, part_durations, part_parasitics = read_report(folder / "part.rpt", PARTITIONS)
    top, top_durations, top_parasitics = read_report(folder / "top.rpt", ["top"])
    for duration in part_durations + top_durations:
        if abs(duration - (end - start)) > WINDOW_TOLERANCE * (end - start):
            raise Missing(f"{folder}: activity covers {duration:.0f} ns, the window {end - start} ns")
    if len(part_durations) != len(PARTITIONS) or len(top_durations) != 1:
        raise Missing(f"{folder}: pin activity was not written for every instance")
    figures = {"window_ns": end - start, "part_cell_mw": [], "macro_mw": 0.0, "macro_scaled_mw": 0.0,
               "rates": {}, "estimate": top_parasitics == "none" or part_parasitics == "none"}
    for name in PARTITIONS:
        rows = parts[name]["rows"]
        figures["part_cell_mw"].append(rows["Total"] - rows["Macro"])
        specified, scaled, rates = macro_power(parts[name]["macros"], folder / "part.rpt", name, full_load)
        figures["macro_mw"] += specified
        figures["macro_scaled_mw"] += scaled
        for master, values in rates.items():
            figures["rates"].setdefault(master, []).extend(values)
    rows = top["top"]["rows"]
    figures["top_cell_mw"] = rows["Total"] - rows["Macro"]
    figures["cell_mw"] = sum(figures["part_cell_mw"]) + figures["top_cell_mw"]
    figures["total_mw"] = figures["cell_mw"] + figures["macro_mw"]
    figures["total_scaled_mw"] = figures["cell_mw"] + figures["macro_scaled_mw"]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, type=Path, help="folder with one subfolder a test")
    parser.add_argument("--map", type=Path, help="lines of 'load test' naming the test for each load")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    tests = dict(DEFAULT_MAP)
    if arguments.map:
        for line in arguments.map.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                load, test = line.split()
                tests[load] = test

    lines = []
    failed = False
    loads = {}
    for load in ("full", "two_active", "idle"):
        try:
            loads[load] = load_figures(arguments.runs / tests[load], load == "full")
        except (Missing, KeyError, ValueError) as error:
            lines.append(f"FAIL missing {load}: {error}")
            failed = True

    if loads:
        lines.append(f"{'load':<11} {'test':<11} {'window_ns':>9} {'part_cells_mw':>13} {'top_cells_mw':>12} "
                     f"{'cells_mw':>9} {'macros_mw':>9} {'total_mw':>9} {'scaled_total_mw':>15}")
    for load, figures in loads.items():
        lines.append(f"{load:<11} {tests[load]:<11} {figures['window_ns']:>9} {sum(figures['part_cell_mw']):>13.2f} "
                     f"{figures['top_cell_mw']:>12.2f} {figures['cell_mw']:>9.2f} {figures['macro_mw']:>9.2f} "
                     f"{figures['total_mw']:>9.2f} {figures['total_scaled_mw']:>15.2f}")
    for load, figures in loads.items():
        cells = " ".join(f"{value:.2f}" for value in figures["part_cell_mw"])
        lines.append(f"{load} partition cells mW by copy: {cells}")
        for master, rates in sorted(figures["rates"].items()):
            lines.append(f"{load} {master} access rate: mean {sum(rates) / len(rates):.3f}, "
                         f"min {min(rates):.3f}, max {max(rates):.3f}")
        if figures["estimate"]:
            lines.append(f"{load}: a netlist without parasitics, so its figures are estimates")

    if "full" in loads:
        full = loads["full"]
        checks = []
        if "idle" in loads:
            checks.append(("idle_cell_ratio_pct", 100.0 * loads["idle"]["cell_mw"] / full["cell_mw"],
                           IDLE_CELL_LIMIT_PCT))
        if "two_active" in loads:
            checks.append(("two_active_total_ratio_pct", 100.0 * loads["two_active"]["total_mw"] / full["total_mw"],
                           TWO_ACTIVE_TOTAL_LIMIT_PCT))
            lines.append("note two_active_total_ratio_pct with every macro scaled by its access rate: "
                         f"{100.0 * loads['two_active']['total_scaled_mw'] / full['total_scaled_mw']:.1f}")
        for name, value, limit in checks:
            verdict = "PASS" if value <= limit else "FAIL"
            failed = failed or verdict == "FAIL"
            lines.append(f"{verdict} {name} {value:.2f} (limit {limit:.0f})")
        if len(checks) != 2:
            failed = True
            lines.append("FAIL a ratio could not be formed")

    lines.append("power FAIL" if failed else "power PASS")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
