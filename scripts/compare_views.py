#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_views.py : engine timing views against flat timing, arc by arc
# ----------------------------------------------------------------------------
import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = {"max": "setup", "min": "hold"}


def fail(message):
    print(f"compare_views: FAIL  {message}")
    sys.exit(1)


def write_wrapper(netlist, path):
    """The engine's ports around one instance of its view."""
    declarations = []
    names = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith("module mix_engine "):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if match:
                declarations.append(line.strip())
                names.append(match.group(3))
            elif re.match(r"\s*(wire|endmodule|\w+\s+\S+\s*\()", line):
                break
    if not names:
        fail(f"no ports of mix_engine in {netlist}")
    with open(path, "w") as handle:
        handle.write(f"module mix_engine_view ({', '.join(names)});\n")
        for declaration in declarations:
            handle.write(f"  {declaration}\n")
        connections = ", ".join(f".{name}({name})" for name in names)
        handle.write(f"  mix_engine u_engine ({connections});\nendmodule\n")
    return len(names)


def run_session(arguments, role, mode, corner, wrapper):
    report = os.path.join(arguments.out, f"{mode}_{corner}_{role}.txt")
    log = report[:-4] + ".log"
    sdc = os.path.join(arguments.sdc_dir, "mix_engine.sdc" if mode == "func" else f"mix_engine_{mode}.sdc")
    environment = dict(os.environ, VIEW_ROLE=role, VIEW_CORNER=corner, VIEW_SDC=sdc, VIEW_REPORT=report)
    if role == "flat":
        environment.update(VIEW_TOP_NETLIST=arguments.top_netlist, VIEW_SLICE_NETLIST=arguments.slice_netlist,
                           VIEW_TOP_SPEF=os.path.join(arguments.top_parasitics, f"{corner}.spef"),
                           VIEW_SLICE_SPEF=os.path.join(arguments.slice_parasitics, f"{corner}.spef"))
    else:
        environment.update(VIEW_LIB=os.path.join(arguments.lib_dir, f"mix_engine_{mode}_{corner}.lib"),
                           VIEW_WRAPPER=wrapper)
    if os.path.exists(report):
        os.remove(report)
    command = shlex.split(os.environ["PNR"]) + ["scripts/view_timing.tcl"]
    with open(log, "w") as handle:
        status = subprocess.call(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(report):
        with open(log) as handle:
            print("".join(handle.readlines()[-10:]), end="")
        fail(f"{mode} {corner} {role}: the timing run failed (exit {status}), see {log}")
    slacks = {}
    through = {}
    with open(report) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "port":
                slacks[(fields[1], fields[2])] = None if fields[3] == "none" else float(fields[3])
            elif fields[0] == "through":
                through[fields[1]] = int(fields[2])
    if not slacks:
        fail(f"{report} holds no port")
    return slacks, through


def group_of(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-parasitics", required=True)
    parser.add_argument("--slice-parasitics", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if not os.environ.get("PNR"):
        fail("PNR must name the place and route command")
    os.makedirs(arguments.out, exist_ok=True)
    wrapper = os.path.join(arguments.out, "mix_engine_view.v")
    ports = write_wrapper(arguments.top_netlist, wrapper)
    print(f"compare_views: {ports} port declarations of {arguments.top_netlist}")

    # ========================================================================
    # Slack of each port, flat and by the view
    # ========================================================================

    rows = []
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            flat, flat_through = run_session(arguments, "flat", mode, corner, wrapper)
            view, view_through = run_session(arguments, "view", mode, corner, wrapper)
            if set(flat) != set(view):
                fail(f"{mode} {corner}: the flat and view sessions list other ports")
            for check in ("max", "min"):
                print(f"compare_views: {mode:5s} {corner}  input to output paths, {CHECKS[check]}: "
                      f"flat {flat_through[check]}, view {view_through[check]}")

            # Per group: worst slack of each side, and the spread of the
            # view's slack less the flat slack over its bits
            groups = defaultdict(list)
            for (check, name), slack in flat.items():
                groups[(group_of(name), check)].append((slack, view[(check, name)]))
            for (group, check), pairs in sorted(groups.items()):
                timed = [(f, v) for f, v in pairs if f is not None and v is not None]
                flat_only = sum(1 for f, v in pairs if f is not None and v is None)
                view_only = sum(1 for f, v in pairs if f is None and v is not None)
                row = {"mode": mode, "corner": corner, "group": group, "check": CHECKS[check],
                       "bits": len(pairs), "flat_only": flat_only, "view_only": view_only}
                if timed:
                    gaps = [v - f for f, v in timed]
                    row.update(flat=min(f for f, _ in timed), view=min(v for _, v in timed),
                               low=min(gaps), high=max(gaps))
                rows.append(row)

    # ========================================================================
    # Table
    # ========================================================================

    print("compare_views: slack in ps of each port group with every port delay zero against its clock pin;")
    print("compare_views: view - flat above zero means that the view is optimistic")
    print(f"compare_views: {'mode':5s} {'corner':6s} {'group':14s} {'check':5s} {'bits':>4s} "
          f"{'flat':>9s} {'view':>9s} {'view - flat':>19s}  untimed")
    for row in rows:
        untimed = []
        if row["flat_only"]:
            untimed.append(f"{row['flat_only']} by the view")
        if row["view_only"]:
            untimed.append(f"{row['view_only']} flat")
        if "flat" in row:
            figures = (f"{row['flat']:9.1f} {row['view']:9.1f} "
                       f"{row['low']:+9.1f} to {row['high']:+6.1f}")
        else:
            figures = f"{'none':>9s} {'none':>9s} {'':19s}"
        print(f"compare_views: {row['mode']:5s} {row['corner']:6s} {row['group']:14s} {row['check']:5s} "
              f"{row['bits']:4d} {figures}  {', '.join(untimed) if untimed else '-'}")


if __name__ == "__main__":
    main()
