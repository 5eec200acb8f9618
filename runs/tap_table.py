#!/usr/bin/env python3
"""Each clk tap's arrival and local tree mean at SS and FF, as a table for a
run record, from two clock reports of flow/clock_report.tcl.

    python3 runs/tap_table.py CLOCK_SS CLOCK_FF

Fails on a report without tap lines or on reports that list other taps.
"""
import re
import sys

PATTERN = re.compile(r"clock_report: clk:\s+clk_tap_(\d+) arrival ([\d.]+), (\d+) registers "
                     r"([\d.]+) / ([\d.]+) / ([\d.]+) ps, local tree mean ([\d.]+) ps")


def read(path):
    taps = {}
    with open(path) as report:
        for line in report:
            found = PATTERN.search(line)
            if found:
                taps[int(found.group(1))] = found.groups()[1:]
    if not taps:
        sys.exit(f"tap_table: no tap lines in {path}")
    return taps


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    ss, ff = read(sys.argv[1]), read(sys.argv[2])
    if set(ss) != set(ff):
        sys.exit("tap_table: the reports list different taps")
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for head in ("tap", "registers", "SS arrival", "SS local mean", "SS latest",
                 "FF arrival", "FF local mean"):
        print(f"   {'*' if head == 'tap' else ' '} - {head}")
    for tap in sorted(ss):
        arrival, registers, _, _, latest, local = ss[tap]
        ff_arrival, _, _, _, _, ff_local = ff[tap]
        cells = [f"clk_tap_{tap}", registers, arrival, local, latest, ff_arrival, ff_local]
        for index, cell in enumerate(cells):
            print(f"   {'*' if index == 0 else ' '} - {cell}")


main()
