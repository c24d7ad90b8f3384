#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bump_map.py : supply bump sources from the top grid's M9 straps
# ----------------------------------------------------------------------------
"""Write the [power] sources of the top's sign-off configuration.

Each rail's bumps stand on a 50 um lattice, symmetric about the die's
vertical centre line, with the other rail's lattice offset by half a pitch
in both axes. Every M9 strap of the bump's net that lies wholly under its
16 um pad is fed at three points along the pad. Bumps whose pad reaches
into the PLL keep-out are left out.
"""

import argparse
import re
import sys

BEGIN = "# BEGIN bump sources, written by scripts/bump_map.py from the top grid"
END = "# END bump sources"


def read_straps(def_path, layer):
    """Return {net: [(x_min, x_max)]} of the vertical straps on layer, in um."""
    units = None
    die = None
    straps = {}
    net = None
    in_special = False
    shape = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                    continue
                match = shape.search(line)
                if not match or match.group(1) != layer:
                    continue
                width = int(match.group(2))
                x_start = int(match.group(3))
                x_end = x_start if match.group(5) == "*" else int(match.group(5))
                if x_start != x_end:
                    continue
                straps.setdefault(net, []).append(((x_start - width / 2) / units,
                                                   (x_start + width / 2) / units))
    if units is None or die is None:
        sys.exit(f"bump_map: no UNITS or DIEAREA in {def_path}")
    die_box = (die[0] / units, die[1] / units, die[-2] / units, die[-1] / units)
    return die_box, straps


def lattice(first, last, start, pitch):
    """Values start + k * pitch inside [first, last]."""
    k = -int((start - first) // pitch)
    values = []
    while start + k * pitch <= last:
        if start + k * pitch >= first:
            values.append(start + k * pitch)
        k += 1
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="top DEF with the supply grid")
    parser.add_argument("--toml", required=True, help="sign-off configuration to update")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width, um")
    parser.add_argument("--keepout", type=float, default=60.0, help="PLL keep-out at the south-east corner, um")
    args = parser.parse_args()

    die, straps = read_straps(args.def_path, "M9")
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"bump_map: no M9 straps of {net} in {args.def_path}")

    x_min, y_min, x_max, y_max = die
    half = args.pad / 2
    centre_x = (x_min + x_max) / 2
    origin = {"VDD": (centre_x, y_min + args.pitch / 2),
              "VSS": (centre_x + args.pitch / 2, y_min + args.pitch)}

    lines = [BEGIN, "[power]"]
    for net in ("VDD", "VSS"):
        x_start, y_start = origin[net]
        points = []
        bumps = 0
        for y in lattice(y_min + half, y_max - half, y_start, args.pitch):
            for x in lattice(x_min + half, x_max - half, x_start, args.pitch):
                if x + half > x_max - args.keepout and y - half < y_min + args.keepout:
                    continue
                under = [(low + high) / 2 for low, high in straps[net]
                         if low >= x - half and high <= x + half]
                if not under:
                    sys.exit(f"bump_map: no {net} strap wholly under the pad at ({x:.2f}, {y:.2f})")
                bumps += 1
                for strap_x in sorted(under):
                    for offset in (-half + 2, 0.0, half - 2):
                        points.append(f'["M9", {strap_x:.3f}, {y + offset:.3f}]')
        print(f"bump_map: {net} {bumps} bumps, {len(points)} source points")
        lines.append(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            lines.append("  " + ", ".join(points[index:index + 4]) + ",")
        lines[-1] = lines[-1].rstrip(",")
        lines.append("]")
    lines.append(END)

    with open(args.toml) as handle:
        text = handle.read()
    if BEGIN not in text or END not in text:
        sys.exit(f"bump_map: {args.toml} has no generated bump section")
    head = text[:text.index(BEGIN)]
    tail = text[text.index(END) + len(END):]
    with open(args.toml, "w") as handle:
        handle.write(head + "\n".join(lines) + tail)


if __name__ == "__main__":
    main()
