#!/usr/bin/env python3
# Partition views against the partition: is the top's early derate on the views' arcs safe?
#
# Usage: scripts/view_arcs.py --views DIR --arrivals DIR --tile-sdc FILE --top-sdc FILE [FILE...]
#
# The partition's timing views hold one clock-to-output delay an arc. For each output and corner
# this compares the arc, at the load that the partition's constraints put on its outputs, with the
# earliest and latest arrivals that the partition itself reports (scripts/view_arcs.tcl). The check
# fails if an earliest arrival lies below the arc times the early derate that the top's constraints
# give the partition's views. The latest arrivals are printed, not judged: flat timing judges setup
# across the partition boundary.
import argparse
import re
import sys
from pathlib import Path

CORNERS = ["slow", "fast", "typical"]


def fail(message):
    print(f"view-arcs FAIL: {message}")
    sys.exit(1)


def interpolate(index, values, load):
    if load < index[0] or load > index[-1]:
        fail(f"load {load} fF lies outside the view's table ({index[0]} to {index[-1]} fF)")
    for i in range(len(index) - 1):
        if index[i] <= load <= index[i + 1]:
            return values[i] + (values[i + 1] - values[i]) * (load - index[i]) / (index[i + 1] - index[i])
    fail("unreachable table lookup")


def view_arcs(path, load):
    """Return {output: smallest of its rising-edge cell_rise and cell_fall at the load}."""
    text = path.read_text()
    arcs = {}
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction : output;(.*?)\n    \}', text, re.S):
        name, body = pin.group(1), pin.group(2)
        delays = []
        for timing in re.finditer(r'related_pin : "clk";\s*timing_type : rising_edge;(.*?)\n      \}', body, re.S):
            for kind in ("cell_rise", "cell_fall"):
                table = re.search(kind + r'\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', timing.group(1))
                if table is None:
                    fail(f"{path.name}: {name} has no {kind} table")
                index = [float(x) for x in table.group(1).split(",")]
                values = [float(x) for x in table.group(2).split(",")]
                delays.append(interpolate(index, values, load))
        if not delays:
            fail(f"{path.name}: output {name} has no clock-to-output arc")
        arcs[name] = min(delays)
    if not arcs:
        fail(f"{path.name}: no output pins read")
    return arcs


def top_early_derate(paths):
    derates = set()
    for path in paths:
        found = re.findall(r"set_timing_derate -early ([0-9.]+) -cell_delay \$partition_views", path.read_text())
        if len(found) != 1:
            fail(f"{path}: {len(found)} early derates on the partition's views, not one")
        derates.add(float(found[0]))
    if len(derates) != 1:
        fail(f"the top's constraints disagree on the early derate: {sorted(derates)}")
    return derates.pop()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--arrivals", type=Path, required=True)
    parser.add_argument("--tile-sdc", type=Path, required=True)
    parser.add_argument("--top-sdc", type=Path, nargs="+", required=True)
    args = parser.parse_args()

    loads = re.findall(r"set_load ([0-9.]+) \[all_outputs\]", args.tile_sdc.read_text())
    if len(loads) != 1:
        fail(f"{args.tile_sdc}: {len(loads)} output loads, not one")
    load = float(loads[0])
    derate = top_early_derate(args.top_sdc)
    print(f"view-arcs: arcs at {load} fF; the top's early derate on the views {derate}")

    worst_early = None
    for corner in CORNERS:
        arcs = view_arcs(args.views / f"cdep_tile_{corner}.lib", load)
        arrivals_file = args.arrivals / f"{corner}.txt"
        if not arrivals_file.exists():
            fail(f"no arrivals {arrivals_file}")
        early, late = [], []
        for line in arrivals_file.read_text().splitlines():
            fields = line.split()
            if len(fields) != 3:
                fail(f"{arrivals_file}: unparsed line '{line}'")
            name, earliest, latest = fields
            if name not in arcs:
                fail(f"{corner}: output {name} has no arc in the view")
            if "NA" in (earliest, latest):
                fail(f"{corner}: output {name} has no timed path from clk")
            early.append((float(earliest) / arcs[name], name, float(earliest), arcs[name]))
            late.append((float(latest) / arcs[name], name))
        if len(early) != len(arcs):
            fail(f"{corner}: {len(early)} outputs with arrivals, {len(arcs)} arcs in the view")
        early.sort()
        late.sort()
        ratio, name, earliest, arc = early[0]
        print(f"view-arcs: {corner}: {len(early)} outputs; earliest / arc {early[0][0]:.4f} to {early[-1][0]:.3f}, "
              f"least at {name} ({earliest:.1f} ps against {arc:.1f} ps); "
              f"latest / arc {late[0][0]:.3f} to {late[-1][0]:.3f} (most at {late[-1][1]}, not judged)")
        if worst_early is None or ratio < worst_early[0]:
            worst_early = (ratio, name, corner)
    ratio, name, corner = worst_early
    if ratio < derate:
        fail(f"earliest arrival {ratio:.4f} of the view's arc at {name} ({corner}), below the top's early derate {derate}")
    print("view-arcs PASS")


if __name__ == "__main__":
    main()
