#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_splice.py : routed nets of one DEF into another
# ----------------------------------------------------------------------------
import argparse
import re
import sys


def fail(message):
    sys.exit(f"def_splice: {message}")


def section(text, name, optional=False):
    """Start and end offsets of a DEF section's statements, and its count."""
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        if optional:
            return None
        fail(f"no {name} section")
    return match.start(2), match.end(2), int(match.group(1))


def statements(body):
    """The section's statements as (name, text), each from '- ' to ' ;'."""
    found = []
    for match in re.finditer(r"^ *- (\S+)(.*?) ;\n", body, re.S | re.M):
        found.append((match.group(1), match.group(0)))
    return found


def via_names(statement):
    return set(re.findall(r"\)\s+(\w+)(?=\s|$)", statement))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--into", required=True, help="DEF whose nets are replaced")
    parser.add_argument("--routed", required=True, help="DEF that holds the routed nets")
    parser.add_argument("--nets", required=True, help="names of the nets to take, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.into) as handle:
        into = handle.read()
    with open(arguments.routed) as handle:
        routed = handle.read()
    with open(arguments.nets) as handle:
        wanted = [line.strip() for line in handle if line.strip()]

    start, end, count = section(into, "NETS")
    into_nets = statements(into[start:end])
    if len(into_nets) != count:
        fail(f"{arguments.into}: NETS gives {count} nets and holds {len(into_nets)}")
    routed_start, routed_end, _ = section(routed, "NETS")
    routed_nets = dict(statements(routed[routed_start:routed_end]))

    # A routed net must join the same pins as the net it replaces
    def pins(statement):
        head = statement.split("+ ROUTED")[0]
        return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))

    replaced = 0
    names = {name for name, _ in into_nets}
    output = []
    for name, statement in into_nets:
        if name in wanted:
            if name not in routed_nets:
                fail(f"net {name} is not among the routed nets")
            new = routed_nets[name]
            if pins(new) != pins(statement):
                fail(f"net {name} joins other pins in {arguments.routed}")
            if "+ ROUTED" not in new:
                fail(f"net {name} has no wires in {arguments.routed}")
            output.append(new)
            replaced += 1
        else:
            output.append(statement)
    missing = [name for name in wanted if name not in names]
    if missing:
        fail(f"nets not in {arguments.into}: {' '.join(missing)}")

    # Vias that the routed nets use must be defined in the result
    used = set()
    for name in wanted:
        used |= via_names(routed_nets[name])
    into_vias = section(into, "VIAS", optional=True)
    defined = {name for name, _ in statements(into[into_vias[0]:into_vias[1]])} if into_vias else set()
    routed_vias = section(routed, "VIAS", optional=True)
    routed_defined = dict(statements(routed[routed_vias[0]:routed_vias[1]])) if routed_vias else {}
    extra = [routed_defined[name] for name in sorted(used) if name in routed_defined and name not in defined]

    result = into[:start] + "".join(output) + into[end:]
    if extra:
        if not into_vias:
            fail("the routed nets use generated vias and the DEF has no VIAS section")
        vias_start, vias_end, vias_count = section(result, "VIAS")
        result = (result[:vias_start].replace(f"VIAS {vias_count} ;", f"VIAS {vias_count + len(extra)} ;")
                  + result[vias_start:vias_end] + "".join(extra) + result[vias_end:])

    with open(arguments.out, "w") as handle:
        handle.write(result)
    print(f"def_splice: {replaced} nets replaced, {len(extra)} vias added, {arguments.out}")


if __name__ == "__main__":
    main()
