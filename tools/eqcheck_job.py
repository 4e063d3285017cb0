#!/usr/bin/env python3
"""Job file and netlist copy for eqcheck of a placed partition against its RTL."""

import argparse
import os
import re
import sys


def drop_output_port(text, port):
    """Turn an output port of the first module into a plain wire."""
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"the netlist has no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                          lambda match: f"wire{match.group(1) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"no declaration of output {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--job", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--lib", action="append", default=[])
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    for port in args.remove_port:
        text = drop_output_port(text, port)
    with open(args.out, "w") as copy:
        copy.write(text)

    # The checker refuses paths through links, so every path is written resolved.
    libs = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        f"  - ['in/{os.path.basename(args.out)}', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libs}]",
        "mode: replace",
        # The RTL reads past the end of its 24-entry request table, which the reference
        # keeps as x, and the registers only meet once both resets have been held.
        "golden_x: dont_care",
        "reset: {rst_core_n: 0, rst_ring_n: 0}",
        "reset_cycles: 4",
        "coarse_cells: true",
        "clock: ['clk_core', 'clk_ring']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"hints: ['{os.path.realpath(args.stages)}']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
    ]
    with open(args.job, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
