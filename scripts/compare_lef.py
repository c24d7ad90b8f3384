#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_lef.py : a block's abstract against a base, pin by pin
# ----------------------------------------------------------------------------
"""Compares a LEF abstract with another abstract or with a pin table
written from one (--table). Pins are compared statement by statement, in
any order. Against an abstract, every other statement must match too;
against a table, the block's name, class, origin and size."""

import argparse
import re
import sys

PIN = re.compile(r"^\s*PIN (\S+)\n.*?^\s*END \1\n", re.S | re.M)
HEADER = re.compile(r"^\s*(MACRO|FOREIGN|CLASS|ORIGIN|SIZE)\b")
TABLE_TITLE = "# pin table"


def fail(message):
    sys.exit(f"compare_lef: FAIL  {message}")


def read_abstract(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    pins = {}
    for match in PIN.finditer(text):
        pins[match.group(1)] = [line.strip() for line in match.group(0).splitlines() if line.strip()]
    rest = [line.strip() for line in PIN.sub("", text).splitlines()
            if line.strip() and not line.startswith("#")]
    header = [line for line in rest if HEADER.match(line)]
    if not pins:
        fail(f"no pin in {path}")
    if not any(line.startswith("SIZE") for line in header):
        fail(f"no SIZE statement in {path}")
    return pins, rest, header


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith(TABLE_TITLE):
        fail(f"{path} is not a pin table")
    pins = {}
    header = []
    current = None
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("HEADER "):
            header.append(line[7:])
        elif line.startswith("PIN "):
            current = line.split()[1]
            pins[current] = [line]
        elif line.startswith("  ") and current:
            pins[current].append(line.strip())
        else:
            fail(f"{path}, line {number}: cannot read '{line}'")
    if not pins or not header:
        fail(f"{path} holds no pin or no header")
    return pins, header


def write_table(path, source, pins, header, note):
    with open(path, "w") as out:
        out.write(f"{TABLE_TITLE} of {header[0].split()[1]}, written by scripts/compare_lef.py --write-table from {source}\n")
        if note:
            out.write(f"# {note}\n")
        for line in header:
            out.write(f"HEADER {line}\n")
        for lines in pins.values():
            out.write(lines[0] + "\n")
            for line in lines[1:]:
                out.write("  " + line + "\n")
    print(f"compare_lef: {len(pins)} pins of {source} written to {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("base", nargs="?")
    parser.add_argument("--table", action="store_true", help="the base is a pin table")
    parser.add_argument("--write-table", metavar="OUT")
    parser.add_argument("--note", default="")
    arguments = parser.parse_args()

    pins, rest, header = read_abstract(arguments.abstract)
    if arguments.write_table:
        write_table(arguments.write_table, arguments.abstract, pins, header, arguments.note)
        return
    if not arguments.base:
        parser.error("a base abstract or table is needed")

    if arguments.table:
        base_pins, base_header = read_table(arguments.base)
        others_differ = header != base_header
        what = "the block's name, class, origin or size"
    else:
        base_pins, base_rest, _ = read_abstract(arguments.base)
        others_differ = rest != base_rest
        what = "statements outside the pins"
    differ = sorted(name for name in set(pins) | set(base_pins) if pins.get(name) != base_pins.get(name))
    if differ or others_differ:
        where = f"pins {' '.join(differ[:10])} ({len(differ)} in all)" if differ else what
        fail(f"{arguments.abstract} and {arguments.base} differ in {where}")
    shapes = sum(len(lines) for lines in pins.values())
    print(f"compare_lef: PASS  {len(pins)} pins and {shapes} pin statements the same, and {what.replace(' or ', ' and ')}")


if __name__ == "__main__":
    main()
