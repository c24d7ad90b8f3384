#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# frozen_except.py : frozen-layout exceptions of the bus mute ECO
# ----------------------------------------------------------------------------
import argparse
import sys

BEGIN = "# BEGIN exceptions, written by scripts/frozen_except.py from the ECO's removed cells"
END = "# END exceptions"

# New flip-flops on the spine's clock leaves
NEW_FLOPS = ["u_spine.u_reg_bridge.mute*", "u_spine.u_bus_adder.transfer_mute*",
             "u_spine.u_bus_adder.out_mute*"]


def section(removed):
    names = NEW_FLOPS + removed
    lines = [BEGIN, "except = ["]
    for index in range(0, len(names), 4):
        row = ", ".join(f'"{name}"' for name in names[index:index + 4])
        lines.append(f"  {row}{',' if index + 4 < len(names) else ''}")
    lines += ["]", END]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--removed", required=True, help="cells that the ECO removed, one a line")
    parser.add_argument("--toml", required=True, help="sign-off configuration with the section")
    parser.add_argument("--check", action="store_true", help="fail if the section differs, write nothing")
    args = parser.parse_args()

    with open(args.removed) as handle:
        removed = sorted(line.strip() for line in handle if line.strip())
    with open(args.toml) as handle:
        text = handle.read()
    if BEGIN not in text or END not in text:
        sys.exit(f"frozen_except: {args.toml} has no generated section")
    head = text[:text.index(BEGIN)]
    tail = text[text.index(END) + len(END) + 1:]
    updated = head + section(removed) + tail
    if args.check:
        if updated != text:
            sys.exit(f"frozen_except: the exceptions in {args.toml} differ from the {len(removed)} cells "
                     f"in {args.removed}; run make mute-frozen and commit the file")
        print(f"frozen_except: {args.toml} lists the {len(removed)} removed cells")
        return
    with open(args.toml, "w") as handle:
        handle.write(updated)
    print(f"frozen_except: {len(removed)} removed cells written to {args.toml}")


if __name__ == "__main__":
    main()
