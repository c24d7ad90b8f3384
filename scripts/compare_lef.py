#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_lef.py : two abstracts of one block, pin by pin
# ----------------------------------------------------------------------------
"""Compares two LEF abstracts: every pin's statements, and the rest of
each file, with blank lines and the order of the pins set aside."""

import argparse
import re
import sys


def parts(path):
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n.*?^\s*END \1\n", text, re.S | re.M):
        pins[match.group(1)] = [line.strip() for line in match.group(0).splitlines() if line.strip()]
    rest = re.sub(r"^\s*PIN (\S+)\n.*?^\s*END \1\n", "", text, flags=re.S | re.M)
    return pins, [line.strip() for line in rest.splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()

    first_pins, first_rest = parts(arguments.first)
    second_pins, second_rest = parts(arguments.second)
    if not first_pins:
        sys.exit(f"compare_lef: FAIL  no pin in {arguments.first}")
    differ = sorted(name for name in set(first_pins) | set(second_pins)
                    if first_pins.get(name) != second_pins.get(name))
    if differ or first_rest != second_rest:
        where = f"pins {' '.join(differ[:10])}" if differ else "statements outside the pins"
        sys.exit(f"compare_lef: FAIL  {arguments.first} and {arguments.second} differ in {where}")
    shapes = sum(len(lines) for lines in first_pins.values())
    print(f"compare_lef: PASS  {len(first_pins)} pins and {shapes} pin statements the same, and every other statement")


if __name__ == "__main__":
    main()
