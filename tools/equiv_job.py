#!/usr/bin/env python3
"""Writes the eqcheck job of one level and the copy of its netlist that the job reads.

The check runs in WORK, with its inputs in WORK/inputs, both by their real paths, because eqcheck refuses a path
through a symbolic link and an input in its own working folder.
"""

import argparse
import json
import pathlib
import re
import sys

# the complement of a gate, with the same pin names, for the check's test on a bad netlist
COMPLEMENTS = [("BUF", "INVx2"), ("INV", "BUFx2"), ("AND2", "NAND2x1"), ("NAND2", "AND2x2"), ("OR2", "NOR2x1"),
               ("NOR2", "OR2x2"), ("XOR2", "XNOR2x1"), ("XNOR2", "XOR2x1")]


def remove_ports(text, ports):
    """The module's header loses each port, whose output declaration becomes a wire, so its drivers stay."""
    header, bracket, body = text.partition(");")
    if not bracket:
        sys.exit("equiv_job: no module header in the netlist")
    for port in ports:
        header, count = re.subn(rf"\s*\b{re.escape(port)}\b\s*,|,\s*\b{re.escape(port)}\b(?=\s*$)", "", header)
        body, declared = re.subn(rf"^(\s*)output(\s+(?:\[[^]]*\]\s*)?){re.escape(port)}\s*;",
                                 rf"\1wire\2{port};", body, count=1, flags=re.M)
        if not count or not declared:
            sys.exit(f"equiv_job: the netlist has no output port {port}")
    return header + bracket + body


def invert_driver(text, port):
    """The cell that drives the port is swapped for its complement."""
    offset = 0
    for statement in text.split(";"):
        if f".Y({port})" in statement:
            match = re.match(r"\s*((\w+?)x\w+?_ASAP7_75t_(\w))\s", statement)
            if not match:
                break
            cell, kind, flavour = match.groups()
            for prefix, complement in COMPLEMENTS:
                if kind == prefix:
                    swapped = f"{complement}_ASAP7_75t_{flavour}"
                    print(f"equiv_job: {cell} driving {port} becomes {swapped}")
                    where = offset + match.start(1)
                    return text[:where] + swapped + text[where + len(cell):]
            sys.exit(f"equiv_job: {port} is driven by {cell}, which has no complement here")
        offset += len(statement) + 1
    sys.exit(f"equiv_job: no gate drives {port}")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="designs/LEVEL.json, which gives the top and its clocks")
    parser.add_argument("netlist")
    parser.add_argument("work", help="the check's folder; the reference is already in WORK/inputs")
    parser.add_argument("libraries", nargs="+")
    parser.add_argument("--hints", required=True, help="the folder of synthesis stages")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--budget", type=int, required=True, help="seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--invert-driver", metavar="PORT")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    work = pathlib.Path(args.work).resolve()
    inputs = work / "inputs"
    for needed in (inputs / "ref.v", inputs / "ref.v.boxes", pathlib.Path(args.hints)):
        if not needed.exists():
            sys.exit(f"equiv_job: {needed} is missing")

    text = remove_ports(pathlib.Path(args.netlist).read_text(), args.remove_port)
    if args.invert_driver:
        text = invert_driver(text, args.invert_driver)
    (inputs / "net.v").write_text(text)

    constants = ", ".join(f"{name}: {value}" for name, value in (hold.split("=") for hold in args.hold))
    lines = [
        "input_paths:",
        "  - ['inputs/ref.v', 'inputs/ref.v.boxes']",
        "  - ['inputs/net.v', 'inputs/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(pathlib.Path(name).resolve() for name in args.libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]
    # glitches and crossings between the clocks go unchecked here; the sign-off's crossing check covers them
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    lines += [
        f"hints: {quoted([pathlib.Path(args.hints).resolve()])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
