#!/usr/bin/env python3
"""Group power at full, two-of-eight and idle load, and the two ratios of the specification."""

import argparse
import gzip
import re
import sys
from pathlib import Path

# Limits and macro figures of the specification (Ongaret-CCU plan, Power estimate)
IDLE_CELL_LIMIT_PCT = 15.0
TWO_ACTIVE_TOTAL_LIMIT_PCT = 40.0
CLOCK_PERIOD_NS = 1.0
BANK = "fakeram_256x128"
BANK_DESELECTED_MW = 0.3
BANK_ACCESS_MW = 5.7
REGISTER_FILE_MW = {"fakeregfile_64x64": 2.5, "fakeregfile_128x64": 3.0}
MACROS_PER_PARTITION = {BANK: 4, "fakeregfile_64x64": 4, "fakeregfile_128x64": 1}

PARTITIONS = [f"u_part{index}" for index in range(8)]
CLUSTERS = 8
MIN_ANNOTATED_PCT = 95.0
WINDOW_TOLERANCE = 0.01
DUTY_TOLERANCE = 0.02
DEFAULT_MAP = {"full": "workload", "two_active": "two_active", "idle": "idle"}
ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
PINS = re.compile(r"^saif_pins \S+ (\S+): .* duration (\d+) x (\d+) (\w+), clock (\S+) (\d+) toggles$")
COUNT = re.compile(r"^POWER COUNT (\S+) (\S+) edges (\d+) first (\d+) second (\d+) either (\d+)$")
MACRO_PATH = re.compile(r"\.(u_part\d+)\.(.+)\.u_power_count$")
CLUSTER_PATH = re.compile(r"\.g_cluster\[(\d+)\]\.u_cluster\.u_power_count$")
TIME_UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
POWER_UNITS = {"1nW": 1e-6, "1uW": 1e-3, "1mW": 1.0}


class Missing(Exception):
    pass


def read_leakage(paths):
    """Leakage of each macro's Liberty model, in mW."""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?', text)
        if not unit or unit.group(1) not in POWER_UNITS:
            raise Missing(f"{path}: no leakage_power_unit that the script knows")
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
            value = re.compile(r"cell_leakage_power\s*:\s*([\d.eE+-]+)").search(text, cell.end())
            if value:
                leakage[cell.group(1)] = float(value.group(1)) * POWER_UNITS[unit.group(1)]
    for master in REGISTER_FILE_MW:
        if master not in leakage:
            raise Missing(f"no cell_leakage_power for {master} in {', '.join(map(str, paths))}")
    return leakage


def read_report(path, expected):
    """Power rows, annotation, macro duties and clock toggles of each instance in a level's report."""
    if not path.is_file():
        raise Missing(f"{path} is missing")
    instances = {}
    pins = {}
    parasitics = None
    current = None
    for line in path.read_text().splitlines():
        words = line.split()
        if line.startswith("saif_pins ") and not line.startswith("saif_pins: "):
            match = PINS.match(line)
            if not match:
                raise Missing(f"{path}: cannot read '{line}'")
            scope, count, step, unit, clock, toggles = match.groups()
            name = scope.rsplit("/", 1)[1] if scope.rsplit("/", 1)[1] in expected else "top"
            pins[name] = {"duration_ns": int(count) * int(step) * TIME_UNITS[unit], "clock": clock,
                          "toggles": int(toggles)}
        elif line.startswith("POWER parasitics "):
            parasitics = words[2]
        elif line.startswith("POWER instance "):
            current = {"rows": {}, "duties": {}, "annotated": None, "unannotated": None}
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
            instances[instance]["duties"][(macro, pin)] = float(duty)
    if parasitics is None:
        raise Missing(f"{path}: no line on parasitics")
    if sorted(instances) != sorted(expected) or sorted(pins) != sorted(expected):
        raise Missing(f"{path}: instances {sorted(instances)} with pin activity for {sorted(pins)}, "
                      f"expected {sorted(expected)}")
    for name, instance in instances.items():
        if "Total" not in instance["rows"] or "Macro" not in instance["rows"]:
            raise Missing(f"{path}: no power table for {name}")
        if instance["annotated"] is None or instance["unannotated"] is None:
            raise Missing(f"{path}: no annotation count for {name}")
        total = instance["annotated"] + instance["unannotated"]
        share = 100.0 * instance["annotated"] / total if total else 0.0
        if share < MIN_ANNOTATED_PCT:
            raise Missing(f"{path}: {name} has activity on {share:.1f}% of its pins, {MIN_ANNOTATED_PCT}% needed")
        instance.update(pins[name])
    return instances, parasitics


def read_counts(path):
    """Window cycles, and the enabled edges of every macro and cluster model in the window."""
    if not path.is_file():
        raise Missing(f"{path} is missing")
    cycles = None
    macros = {name: {} for name in PARTITIONS}
    clusters = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:2] == ["POWER", "CYCLES"] and len(words) == 3:
            cycles = int(words[2])
            continue
        match = COUNT.match(line)
        if not match:
            raise Missing(f"{path}: cannot read '{line}'")
        where, kind, edges, first, second, either = match.groups()
        counts = {"edges": int(edges), "first": int(first), "second": int(second), "either": int(either)}
        macro = MACRO_PATH.search(where)
        cluster = CLUSTER_PATH.search(where)
        if kind == "cluster" and cluster:
            clusters[int(cluster.group(1))] = counts
        elif kind in MACROS_PER_PARTITION and macro and macro.group(1) in macros:
            macros[macro.group(1)][macro.group(2)] = dict(counts, master=kind)
        else:
            raise Missing(f"{path}: a count of {kind} at {where}, which belongs to no partition or cluster")
    if cycles is None:
        raise Missing(f"{path}: no count of the window's cycles")
    for name, found in macros.items():
        kinds = {}
        for counts in found.values():
            kinds[counts["master"]] = kinds.get(counts["master"], 0) + 1
        if kinds != MACROS_PER_PARTITION:
            raise Missing(f"{path}: {name} has counts for {kinds}, expected {MACROS_PER_PARTITION}")
    if sorted(clusters) != list(range(CLUSTERS)):
        raise Missing(f"{path}: counts for clusters {sorted(clusters)}, expected 0 to {CLUSTERS - 1}")
    return cycles, macros, clusters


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


def macro_power(master, rate, leakage):
    """Power of one macro by the model, and with a register file at its figure in every cycle."""
    if master == BANK:
        power = BANK_DESELECTED_MW + rate * BANK_ACCESS_MW
        return power, power
    figure = REGISTER_FILE_MW[master]
    return rate * figure + (1.0 - rate) * leakage[master], figure


def activity_problems(load, figures, parts, top, macros):
    """Reasons why a window's activity cannot stand for its load."""
    problems = []
    cycles = figures["cycles"]
    if abs(cycles * CLOCK_PERIOD_NS - figures["window_ns"]) > CLOCK_PERIOD_NS:
        problems.append(f"{cycles} clock cycles counted in a window of {figures['window_ns']} ns")
    for name, instance in list(parts.items()) + [("top", top)]:
        if instance["toggles"] < 2 * cycles - 2:
            problems.append(f"clock {instance['clock']} of {name} toggled {instance['toggles']} times "
                            f"in {cycles} cycles")
    for name in PARTITIONS:
        duties = parts[name]["duties"]
        for macro, counts in macros[name].items():
            if counts["master"] == BANK:
                pairs = [("ce_in", counts["either"])]
            else:
                pairs = [("ren_in", counts["first"]), ("wen_in", counts["second"])]
            for pin, enabled in pairs:
                if (macro, pin) not in duties:
                    problems.append(f"no activity of {name} {macro}/{pin} in the timer's report")
                elif abs(duties[(macro, pin)] - enabled / cycles) > DUTY_TOLERANCE:
                    problems.append(f"{name} {macro}/{pin} is high {duties[(macro, pin)]:.3f} of the window, "
                                    f"but enabled at {enabled} of {cycles} edges")
    accessed = [counts["either"] for found in macros.values() for counts in found.values()]
    if load == "full" and min(accessed) == 0:
        problems.append(f"{accessed.count(0)} macros not accessed in the full-load window")
    if load == "two_active" and max(accessed) == 0:
        problems.append("no macro accessed in the two-of-eight window")
    return problems


def load_figures(load, folder, leakage):
    start, end = read_window(folder / "window.log")
    parts, part_parasitics = read_report(folder / "part.rpt", PARTITIONS)
    tops, top_parasitics = read_report(folder / "top.rpt", ["top"])
    top = tops["top"]
    cycles, macros, clusters = read_counts(folder / "counts.txt")
    for name, instance in list(parts.items()) + [("top", top)]:
        if abs(instance["duration_ns"] - (end - start)) > WINDOW_TOLERANCE * (end - start):
            raise Missing(f"{folder}: activity of {name} covers {instance['duration_ns']:.0f} ns, "
                          f"the window {end - start} ns")
    if cycles == 0:
        raise Missing(f"{folder}: no clock cycle counted in the window")

    figures = {"window_ns": end - start, "cycles": cycles, "part_cell_mw": [], "bank_mw": 0.0,
               "register_file_mw": 0.0, "register_file_flat_mw": 0.0, "rates": {}, "macros": macros,
               "clusters": clusters, "estimate": top_parasitics == "none" or part_parasitics == "none"}
    for name in PARTITIONS:
        rows = parts[name]["rows"]
        figures["part_cell_mw"].append(rows["Total"] - rows["Macro"])
        for counts in macros[name].values():
            rate = counts["either"] / cycles
            modelled, flat = macro_power(counts["master"], rate, leakage)
            if counts["master"] == BANK:
                figures["bank_mw"] += modelled
            else:
                figures["register_file_mw"] += modelled
                figures["register_file_flat_mw"] += flat
            figures["rates"].setdefault(counts["master"], []).append(rate)
    rows = top["rows"]
    figures["top_cell_mw"] = rows["Total"] - rows["Macro"]
    figures["cell_mw"] = sum(figures["part_cell_mw"]) + figures["top_cell_mw"]
    figures["total_mw"] = figures["cell_mw"] + figures["bank_mw"] + figures["register_file_mw"]
    figures["flat_total_mw"] = figures["cell_mw"] + figures["bank_mw"] + figures["register_file_flat_mw"]
    figures["problems"] = activity_problems(load, figures, parts, top, macros)
    return figures


def count_lines(load, figures):
    """Access counts by partition, and the cluster models' requests, for the report."""
    cycles = figures["cycles"]
    lines = []
    for name in PARTITIONS:
        found = sorted(figures["macros"][name].items())
        banks = " ".join(str(counts["either"]) for _, counts in found if counts["master"] == BANK)
        tags = " ".join(str(counts["either"]) for _, counts in found if counts["master"] == "fakeregfile_64x64")
        buffer = [counts for _, counts in found if counts["master"] == "fakeregfile_128x64"][0]
        lines.append(f"{load} {name} accessed cycles of {cycles}: banks {banks}; tags {tags}; "
                     f"buffer {buffer['either']} (read {buffer['first']}, write {buffer['second']})")
    presented = [counts["first"] for counts in figures["clusters"].values()]
    accepted = [counts["second"] for counts in figures["clusters"].values()]
    lines.append(f"{load} cluster requests in {cycles} cycles: presented {min(presented)} to {max(presented)}, "
                 f"accepted {min(accepted)} to {max(accepted)} ({100.0 * min(accepted) / cycles:.1f} to "
                 f"{100.0 * max(accepted) / cycles:.1f}%)")
    for master, rates in sorted(figures["rates"].items()):
        lines.append(f"{load} {master} access rate: mean {sum(rates) / len(rates):.3f}, "
                     f"min {min(rates):.3f}, max {max(rates):.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, type=Path, help="folder with one subfolder a test")
    parser.add_argument("--map", type=Path, help="lines of 'load test' naming the test for each load")
    parser.add_argument("--liberty", required=True, type=Path, nargs="+", help="the macros' Liberty models")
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
    layouts = arguments.runs / "layouts.sha256"
    if layouts.is_file() and layouts.read_text().strip():
        for line in layouts.read_text().splitlines():
            digest, name = line.split()
            lines.append(f"layout {name} sha256 {digest[:12]}")
    else:
        lines.append(f"FAIL missing layouts: no checksums of the netlists in {layouts}")
        failed = True
    try:
        leakage = read_leakage(arguments.liberty)
    except (Missing, OSError) as error:
        lines.append(f"FAIL missing leakage: {error}")
        failed = True
    if not failed:
        for load in ("full", "two_active", "idle"):
            try:
                loads[load] = load_figures(load, arguments.runs / tests[load], leakage)
            except (Missing, KeyError, ValueError, ZeroDivisionError, IndexError) as error:
                lines.append(f"FAIL missing {load}: {error}")
                failed = True

    if loads:
        files = ", ".join(f"{master} {value:.4f} mW" for master, value in sorted(leakage.items())
                          if master in REGISTER_FILE_MW)
        lines.append(f"macro model: a bank draws {BANK_DESELECTED_MW} mW plus {BANK_ACCESS_MW} mW times its "
                     "access rate; a register file draws its figure times its access rate, and the leakage "
                     f"of its Liberty model when deselected ({files})")
        lines.append("the register files' leakage comes from a typical-only model, so every total is an estimate")
        lines.append(f"{'load':<11} {'test':<16} {'window_ns':>9} {'cycles':>6} {'part_cells_mw':>13} "
                     f"{'top_cells_mw':>12} {'cells_mw':>9} {'banks_mw':>8} {'files_mw':>8} {'total_mw':>9} "
                     f"{'flat_files_mw':>13} {'flat_total_mw':>13}")
    for load, figures in loads.items():
        lines.append(f"{load:<11} {tests[load]:<16} {figures['window_ns']:>9} {figures['cycles']:>6} "
                     f"{sum(figures['part_cell_mw']):>13.2f} {figures['top_cell_mw']:>12.2f} "
                     f"{figures['cell_mw']:>9.2f} {figures['bank_mw']:>8.2f} {figures['register_file_mw']:>8.2f} "
                     f"{figures['total_mw']:>9.2f} {figures['register_file_flat_mw']:>13.2f} "
                     f"{figures['flat_total_mw']:>13.2f}")
    for load, figures in loads.items():
        cells = " ".join(f"{value:.2f}" for value in figures["part_cell_mw"])
        lines.append(f"{load} partition cells mW by copy: {cells}")
        lines.extend(count_lines(load, figures))
        if figures["estimate"]:
            lines.append(f"{load}: a netlist without parasitics, so its figures are estimates")
    for load, figures in loads.items():
        for problem in figures["problems"]:
            lines.append(f"FAIL activity {load}: {problem}")
            failed = True

    if "full" in loads:
        full = loads["full"]
        checks = []
        if "idle" in loads:
            checks.append(("idle_cell_ratio_pct", 100.0 * loads["idle"]["cell_mw"] / full["cell_mw"],
                           IDLE_CELL_LIMIT_PCT))
        if "two_active" in loads:
            checks.append(("two_active_total_ratio_pct", 100.0 * loads["two_active"]["total_mw"] / full["total_mw"],
                           TWO_ACTIVE_TOTAL_LIMIT_PCT))
        for name, value, limit in checks:
            verdict = "PASS" if value <= limit else "FAIL"
            failed = failed or verdict == "FAIL"
            lines.append(f"{verdict} {name} {value:.2f} (limit {limit:.0f})")
        if len(checks) != 2:
            failed = True
            lines.append("FAIL a ratio could not be formed")
        if "two_active" in loads:
            bound = 100.0 * loads["two_active"]["flat_total_mw"] / full["flat_total_mw"]
            lines.append(f"bound two_active_total_ratio_pct {bound:.2f} (limit {TWO_ACTIVE_TOTAL_LIMIT_PCT:.0f}, "
                         f"{'under' if bound <= TWO_ACTIVE_TOTAL_LIMIT_PCT else 'over'}) with every register "
                         "file at its figure in every cycle")
        if "idle" in loads:
            lines.append("bound idle_cell_ratio_pct is the figure above, since it counts standard cells only")

    lines.append("power FAIL" if failed else "power PASS")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
