#!/usr/bin/env python3
"""Share of SLVT standard cells in each level's netlist and in the whole group."""

import argparse
import os
import re
import sys
from collections import Counter

CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = ("input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri")


class NetlistError(Exception):
    pass


def read_modules(path, modules):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";endmodule;", text)
    current = None
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        words = statement.split()
        if words[0] == "module":
            name = re.match(r"module\s+(\\\S+|[\w$]+)", statement).group(1)
            if name in modules:
                raise NetlistError(f"{path}: module {name} is defined twice")
            current = {"cells": Counter(), "children": Counter(), "file": path}
            modules[name] = current
        elif words[0] == "endmodule":
            current = None
        elif current is None:
            raise NetlistError(f"{path}: statement outside a module: {statement[:60]}")
        elif words[0] in DECLARATIONS:
            continue
        else:
            match = re.match(r"^(\\\S+|[\w$]+)\s+(#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]\.]+)\s*\(", statement)
            if not match:
                raise NetlistError(f"{path}: cannot read: {statement[:80]}")
            current["cells"][match.group(1)] += 1


def count(module_name, modules, macros, expand, seen=()):
    """Standard cells and SLVT cells of a module, with those of its submodules' copies if expand."""
    if module_name in seen:
        raise NetlistError(f"module {module_name} instantiates itself")
    cells = 0
    slvt = 0
    for master, number in modules[module_name]["cells"].items():
        if PHYSICAL_ONLY.match(master) or master in macros:
            continue
        match = CELL_NAME.search(master)
        if match:
            cells += number
            slvt += number if match.group(1) == "SL" else 0
        elif master in modules:
            if expand:
                below_cells, below_slvt = count(master, modules, macros, expand, seen + (module_name,))
                cells += number * below_cells
                slvt += number * below_slvt
        else:
            raise NetlistError(f"{module_name} holds {number} of {master}, which is no cell, macro or netlist given")
    return cells, slvt


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, in percent")
    parser.add_argument("--top", required=True, help="module of the whole group")
    parser.add_argument("--macro", action="append", default=[], help="a macro that holds no standard cells")
    parser.add_argument("netlists", nargs="+", help="one netlist for each level, the top's first")
    arguments = parser.parse_args()

    missing = [path for path in arguments.netlists if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        print(f"slvt_share: could not run: missing input: {', '.join(missing)}")
        print("SLVT FAIL")
        return 1

    modules = {}
    levels = []
    try:
        for path in arguments.netlists:
            before = set(modules)
            read_modules(path, modules)
            added = [name for name in modules if name not in before]
            if not added:
                raise NetlistError(f"{path} holds no module")
            levels.extend(added)
        if arguments.top not in modules:
            raise NetlistError(f"no netlist defines {arguments.top}")
        macros = set(arguments.macro)
        rows = [(name, *count(name, modules, macros, expand=False)) for name in levels]
        rows.append(("group", *count(arguments.top, modules, macros, expand=True)))
    except (OSError, NetlistError) as error:
        print(f"slvt_share: could not run: {error}")
        print("SLVT FAIL")
        return 1

    failed = False
    print(f"{'level':<12} {'cells':>9} {'SLVT':>8} {'share':>7}")
    for name, cells, slvt in rows:
        if cells == 0:
            print(f"{name:<12} {cells:>9} {slvt:>8}       -")
            print(f"FAIL  {name} has no standard cells")
            failed = True
            continue
        share = 100.0 * slvt / cells
        print(f"{name:<12} {cells:>9} {slvt:>8} {share:>6.1f}%")
        if share > arguments.limit:
            print(f"FAIL  {name}: SLVT share {share:.1f}% is over {arguments.limit:.0f}%")
            failed = True
    print("SLVT FAIL" if failed else "SLVT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
