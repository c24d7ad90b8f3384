#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py : input logic of changed registers for a functional ECO
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL)")
CONSTANT = re.compile(r"^1'b([01])$")


def fail(message):
    sys.exit(f"eco_cones: {message}")


# ============================================================================
# Netlists
# ============================================================================

def split_nets(text):
    """Nets of one connection, a concatenation listed from its top bit."""
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def db_form(token):
    """A net's name as the database keeps it: an escaped name has its
    brackets escaped, a bit of a declared bus keeps them."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def read_netlist(path):
    """Instances as name -> (master, {pin: [nets]}), and the port directions."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    ports = {}
    forms = {}
    statement_pattern = re.compile(r"(\\\S+\s|[^;])*;", re.S)
    for match in statement_pattern.finditer(text):
        statement = match.group(0)[:-1].strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            body = statement[len(word):].strip()
            width = 1
            bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body, re.S)
            names = bus.group(3) if bus else body
            for name in names.split(","):
                name = clean(name)
                if bus:
                    high, low = int(bus.group(1)), int(bus.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = word
                else:
                    ports[name] = word
            continue
        if word in ("module", "wire", "endmodule", "assign"):
            if word == "assign":
                fail(f"assign statements are not read: {statement[:80]}")
            continue
        head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not head:
            continue
        master, name, body = head.group(1), clean(head.group(2)), head.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body, re.S):
            tokens = [net for net in split_nets(pin.group(2)) if net.strip()]
            nets = [clean(net) for net in tokens]
            for net, token in zip(nets, tokens):
                forms[net] = db_form(token)
            pins[pin.group(1)] = nets
        instances[name] = (master, pins)
    return instances, ports, forms


def read_directions(lef_paths):
    """Pin directions of every cell in the LEF files, and the blocks among them."""
    directions = {}
    blocks = set()
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    directions.setdefault(macro, {})
                elif fields[0] == "CLASS" and macro and pin is None and fields[1] == "BLOCK":
                    blocks.add(macro)
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = fields[1].lower()
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
    return directions, blocks


# ============================================================================
# Cones
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--start-netlist", required=True, help="netlist of the start database")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and block LEFs, for pin directions")
    parser.add_argument("--changed", nargs="*", default=[],
                        help="register names (glob) whose input logic the patch changes")
    parser.add_argument("--out", required=True, help="Tcl data file for the ECO stage")
    args = parser.parse_args()

    instances, ports, _ = read_netlist(args.netlist)
    start_instances, _, start_forms = read_netlist(args.start_netlist)
    directions, blocks = read_directions(args.lef)

    def is_output(master, pin):
        if master not in directions:
            return None
        return directions[master].get(pin) == "output"

    # Driver of every net; a concatenation on a macro pin lists its top bit
    # first
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            fail(f"no LEF gives the pins of {master}")
        for pin, nets in pins.items():
            if is_output(master, pin):
                for index, net in enumerate(nets):
                    drivers[net] = (name, pin, len(nets) - 1 - index)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("", port, 0)

    registers = {name for name, (master, _) in instances.items() if SEQUENTIAL.match(master)}
    start_registers = {name for name, (master, _) in start_instances.items() if SEQUENTIAL.match(master)}
    new_registers = sorted(name for name in registers
                           if name not in start_registers and instances[name][0].startswith("DFF"))
    changed_registers = sorted(name for name in registers
                               if name in start_registers
                               and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.changed))
    for pattern in args.changed:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in changed_registers):
            fail(f"no register of both netlists matches {pattern}")
    missing = sorted(name for name in start_registers
                     if name not in registers and start_instances[name][0].startswith(("DFF", "SDF")))
    if missing:
        fail(f"{len(missing)} start registers are gone from the patched netlist, such as {missing[0]}")

    # ========================================================================
    # Logic that the start netlist already has
    # ========================================================================

    # A gate of the patched netlist whose function and inputs equal those of
    # a start gate is that gate: its output is the start gate's output, and
    # the input logic stops there. Buffers and delay cells of the start
    # netlist are seen through, and a gate's function is its cell without
    # drive strength or threshold flavour.
    def function(master):
        match = re.match(r"^(.*?)x\d+(?:p\d+)?(?:f)?_ASAP7_75t_\w+$", master)
        return match.group(1) if match else master

    start_drivers = {}
    for name, (master, pins) in start_instances.items():
        if master not in directions:
            continue
        for pin, nets in pins.items():
            if is_output(master, pin):
                for net in nets:
                    start_drivers[net] = (name, pin)

    def through_buffers(net):
        seen = set()
        while net in start_drivers and net not in seen:
            seen.add(net)
            inst, pin = start_drivers[net]
            master, pins = start_instances[inst]
            if not re.match(r"^(BUF|HB)", master) or "A" not in pins:
                break
            net = pins["A"][0]
        return net

    start_gates = {}
    for name, (master, pins) in start_instances.items():
        if master not in directions or SEQUENTIAL.match(master) or master in blocks:
            continue
        if re.match(r"^(BUF|HB|TAP|FILL|DECAP)", master):
            continue
        outputs = [pin for pin in pins if is_output(master, pin)]
        if len(outputs) != 1:
            continue
        inputs = tuple(sorted((pin, through_buffers(nets[0])) for pin, nets in pins.items()
                              if not is_output(master, pin)))
        start_gates.setdefault((function(master), inputs), pins[outputs[0]][0])

    # Nets of the patched netlist known in the start netlist: the outputs of
    # start registers, then every gate found there, until nothing changes
    known = {}
    for name in registers & start_registers:
        master, pins = instances[name]
        start_master, start_pins = start_instances[name]
        if "QN" in pins and "QN" in start_pins:
            known[pins["QN"][0]] = through_buffers(start_pins["QN"][0])
    for port, direction in ports.items():
        if direction == "input":
            known[port] = port
    gates = [name for name, (master, _) in instances.items()
             if name not in registers and master not in blocks]
    changed = True
    while changed:
        changed = False
        for name in gates:
            master, pins = instances[name]
            outputs = [pin for pin in pins if is_output(master, pin)]
            if len(outputs) != 1 or pins[outputs[0]][0] in known:
                continue
            inputs = []
            for pin, nets in pins.items():
                if not is_output(master, pin):
                    if nets[0] not in known:
                        break
                    inputs.append((pin, known[nets[0]]))
            else:
                match = start_gates.get((function(master), tuple(sorted(inputs))))
                if match is not None:
                    known[pins[outputs[0]][0]] = through_buffers(match)
                    changed = True
    reused = sum(1 for net in known if net not in ports and drivers.get(net, ("", "", 0))[0] not in registers)

    # Backward from the D pin of each target to registers, macro pins, ports,
    # constants and logic that the start netlist has
    cone_cells = {}
    boundary = {}
    anchors = defaultdict(set)
    targets = [(name, "new") for name in new_registers] + [(name, "changed") for name in changed_registers]
    for target, _ in targets:
        master, pins = instances[target]
        if "D" not in pins:
            fail(f"register {target} ({master}) has no D pin")
        stack = list(pins["D"])
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if CONSTANT.match(net):
                boundary[net] = ("constant", CONSTANT.match(net).group(1))
                continue
            if net not in drivers:
                fail(f"net {net} in the input logic of {target} has no driver")
            inst, pin, bit = drivers[net]
            if inst == "":
                boundary[net] = ("port", pin)
                continue
            if inst not in registers and net in known:
                boundary[net] = ("net", start_forms.get(known[net], known[net]))
                continue
            inst_master, inst_pins = instances[inst]
            if inst in registers:
                if inst not in start_registers and inst not in new_registers:
                    fail(f"register {inst} is neither in the start netlist nor new")
                boundary[net] = ("register", inst, pin)
                if inst in start_registers:
                    anchors[target].add(inst)
                continue
            if inst_master in blocks:
                boundary[net] = ("macro", inst, pin, bit)
                continue
            cone_cells[inst] = inst_master
            for in_pin, in_nets in inst_pins.items():
                if not is_output(inst_master, in_pin):
                    stack.extend(in_nets)

    # ========================================================================
    # Tcl data
    # ========================================================================

    def tcl_word(text):
        return "{" + text + "}"

    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/eco_cones.py from {args.netlist} and {args.start_netlist}, do not edit\n")
        out.write("set eco_cells {\n")
        for inst in sorted(cone_cells):
            master, pins = instances[inst]
            links = " ".join(f"{pin} {tcl_word(nets[0])}" for pin, nets in sorted(pins.items()))
            out.write(f"  {{{tcl_word(inst)} {master} {{{links}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for target, kind in targets:
            master, pins = instances[target]
            links = " ".join(f"{pin} {tcl_word(nets[0])}" for pin, nets in sorted(pins.items()))
            reads = " ".join(tcl_word(name) for name in sorted(anchors[target]))
            out.write(f"  {{{tcl_word(target)} {master} {kind} {{{links}}} {{{reads}}}}}\n")
        out.write("}\n")
        out.write("set eco_boundary {\n")
        for net in sorted(boundary):
            out.write(f"  {{{tcl_word(net)} {{{' '.join(tcl_word(str(field)) for field in boundary[net])}}}}}\n")
        out.write("}\n")

    kinds = defaultdict(int)
    for entry in boundary.values():
        kinds[entry[0]] += 1
    print(f"eco_cones: {len(new_registers)} new registers, {len(changed_registers)} changed, "
          f"{len(cone_cells)} cells in their input logic, {reused} gate outputs found in the start netlist")
    print("eco_cones: boundary " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    for kind in ("port", "macro", "constant"):
        for net, entry in sorted(boundary.items()):
            if entry[0] == kind:
                print(f"eco_cones: {kind} {' '.join(entry[1:])} on {net}")


if __name__ == "__main__":
    main()
