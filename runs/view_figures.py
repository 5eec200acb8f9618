#!/usr/bin/env python3
"""Figures of a revision's hand-off views for the integration notes.

usage: view_figures.py BUILD > runs/signoff-NNN/views_REVISION.txt

Reads BUILD/views/rse_{SS,TT,FF}.lib (written by make views) and
BUILD/logs/views_check_{SS,TT,FF,func,shift}.log (written by make
views-check), and prints for each corner the clk pin's clock tree path
tables at the smallest input slew (rise) and its minimum_period, the
abstract's boundary figures (latest and earliest clk to output, largest
input hold after the clk edge, latest dec_clk to output), and the flat
timing of the views' netlist in each mode. Fails on a missing file, table
or report section.
"""
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def fail(message):
    sys.exit(f"view_figures: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def clock_pin(lib, path):
    """min/max clock tree path (rise, first value) and minimum_period of clk."""
    start = lib.find('pin("clk")')
    if start < 0:
        fail(f"{path} has no pin clk")
    end = lib.find("pin(", start + 1)
    block = lib[start:end if end > 0 else len(lib)]
    figures = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(r"timing_type : %s;\s*cell_rise\([^)]*\) \{\s*values\(\"([-0-9.]+)," % kind, block)
        if not match:
            fail(f"{path}: clk has no {kind} rise table")
        figures[kind] = float(match.group(1))
    match = re.search(r"timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(\"([-0-9.]+)\"", block)
    if not match:
        fail(f"{path}: clk has no minimum_period")
    figures["minimum_period"] = float(match.group(1))
    return figures


def section(log, heading, path):
    """Rows (endpoint, required, actual, slack, kind) of one end-format group."""
    start = log.find(heading + "\n")
    if start < 0:
        fail(f"{path} has no section '{heading}'")
    rows = []
    for line in log[start:].split("\n")[5:]:
        match = re.match(r"^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(", line)
        if not match:
            break
        rows.append((match.group(1), float(match.group(3)), float(match.group(4)), float(match.group(5)), match.group(2)))
    if not rows:
        fail(f"{path}: section '{heading}' has no rows")
    return rows


def earliest_output(log, path):
    """Arrival of the min path to an output clocked by clk."""
    for block in log.split("Startpoint: ")[1:]:
        if "(output port clocked by clk)" not in block.split("\n")[1]:
            continue
        if "min_delay" not in block and "library hold" not in block and "Path Type: min" not in block:
            continue
        endpoint = block.split("\n")[1].split()[1]
        match = re.search(r"^\s+(-?[0-9.]+)\s+data arrival time", block, re.M)
        if match:
            return endpoint, float(match.group(1))
    fail(f"{path} has no min path to a clk output")


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    build = argv[1]
    views = os.path.join(build, "views")
    logs = os.path.join(build, "logs")
    print(f"Views of {build}: clk pin of the Liberty models (rise, smallest input slew), ps")
    print("corner min_clock_tree_path max_clock_tree_path minimum_period")
    for corner in CORNERS:
        path = os.path.join(views, f"rse_{corner}.lib")
        figures = clock_pin(read(path), path)
        print(f"{corner} {figures['min_clock_tree_path']:.1f} {figures['max_clock_tree_path']:.1f} "
              f"{figures['minimum_period']:.1f}")
    print()
    print("Abstract timed alone, clocks ideal at its pins, no outside delay (views_check), ps")
    print("corner clk_to_output_latest clk_to_output_earliest input_hold_largest dec_clk_to_output_latest")
    for corner in CORNERS:
        path = os.path.join(logs, f"views_check_{corner}.log")
        log = read(path)
        setup_clk = section(log, "max_delay/setup group clk", path)
        setup_dec = [row for row in section(log, "max_delay/setup group dec_clk", path) if row[4] == "output"]
        hold_clk = section(log, "min_delay/hold group clk", path)
        if not setup_dec:
            fail(f"{path}: no dec_clk output path")
        endpoint, arrival = earliest_output(log, path)
        print(f"{corner} {setup_clk[0][2]:.1f} ({setup_clk[0][0]}) {arrival:.1f} ({endpoint}) "
              f"{hold_clk[0][1]:.1f} ({hold_clk[0][0]}) {setup_dec[0][2]:.1f} ({setup_dec[0][0]})")
    print()
    print("Flat timing of the views' netlist, SPEF and SDC at SS (views_check)")
    for mode in MODES:
        path = os.path.join(logs, f"views_check_{mode}.log")
        match = re.search(r"^views_check: flat %s SS: setup slack (-?[0-9.]+) ps, hold slack (-?[0-9.]+) ps$" % mode,
                          read(path), re.M)
        if not match:
            fail(f"{path} has no flat {mode} line")
        print(f"{mode} setup {match.group(1)} ps hold {match.group(2)} ps")


if __name__ == "__main__":
    main(sys.argv)
