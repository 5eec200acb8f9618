#!/usr/bin/env python3
"""Power measures priced from a sign-off run (power_price.py SIGNOFF_DIR PRICE_DIR)."""
import csv
import json
import re
import sys
from collections import defaultdict

# Liberty figures of the fakeram views and the kit (SS)
MACRO_EDGE_PJ = 1.345
GROUP_LIMIT = 16
SLACK_LIMIT_PS = 60.0


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def plain(name):
    return name.replace("\\", "")


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.strip())
            if not match:
                raise SystemExit(f"power_price: cannot read activity line: {line.strip()[:80]}")
            activity[plain(match.group(1)).replace("\\$", "$")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise SystemExit(f"power_price: no activity in {path}")
    return activity


def stage_of(instance, cell):
    base = instance.split("/")[-1]
    for prefix, name in (("clk_mid_", "mid buffers"), ("clk_leaf_", "leaf buffers"),
                         ("clk_match_", "matching stages"), ("clk_tap_", "taps"),
                         ("clk_station_", "stations"), ("clk_memory", "memory buffers"),
                         ("clkbuf_", "dec_clk tree")):
        if base.startswith(prefix):
            return name
    if cell.startswith("ICG"):
        return "memory gates" if ".u_store.u_gate" in instance or ".u_ring.u_gate" in instance \
            or ".u_bank.u_gate" in instance else "gate copies"
    return None


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    signoff_dir, price_dir = sys.argv[1:3]
    figures = json.load(open(f"{signoff_dir}/report.json"))["figures"]
    instances = read_tsv(f"{signoff_dir}/power/instances.tsv")
    activity = read_activity(f"{signoff_dir}/activity/activity.tcl")
    clock_rate = activity["clk"][0]
    by_name = {plain(row["instance"]): row for row in instances}

    print("Sign-off groups (mW)\n")
    rows = [[name, f"{figures[name + '_power_mw']:.2f}"] for name in
            ("clock", "sequential", "combinational", "macro", "leakage")]
    rows.append(["total", f"{figures['power_mw']:.2f}"])
    rows.append(["cells (total - macro)", f"{figures['power_mw'] - figures['macro_power_mw']:.2f}"])
    print(table(["group", "mW"], rows))

    # (a) Macro gates: the views charge every clock edge; a gated macro sees
    # only the edges of its accesses
    print("\n(a) Macro clock gates\n")
    edge_mw = MACRO_EDGE_PJ * 1e-12 * clock_rate * 1e3
    cycles = figures.get("bench_cycles")
    rows = []
    saving = 0.0
    buffers = 0.0
    memories = {plain(row["macro"]): row for row in read_tsv(f"{price_dir}/memories.tsv")}
    prices = {plain(row["macro"]): row for row in read_tsv(f"{price_dir}/gate_price.tsv")}
    for macro in sorted(memories):
        duty = activity[f"{macro}.ce_in"][1]
        macro_saving = edge_mw * (1.0 - duty)
        saving += macro_saving
        driver = by_name[plain(memories[macro]["driver"])]
        # The pin's wire toggles only in enabled cycles
        buffer_saving = float(driver["switching_w"]) * 1e3 * (1.0 - duty)
        buffers += buffer_saving
        rows.append([macro.replace(".u_macro", ""), f"{duty * 100:.1f}",
                     f"{float(by_name[macro]['total_w']) * 1e3:.2f}", f"{macro_saving:.2f}",
                     prices[macro]["today_ps"], prices[macro]["price_ps"]])
    print(table(["macro", "enabled %", "today mW", "saving mW", "clk today ps", "clk gated ps"], rows))
    print(f"\nmacro group: -{saving:.1f} mW; clock group (pin wires): -{buffers:.2f} mW; "
          f"each edge {edge_mw:.2f} mW a macro at {clock_rate / 2e9:.2f} GHz"
          + (f"; workload {cycles:.0f} cycles" if cycles else ""))
    latest = max(prices.values(), key=lambda row: float(row["price_ps"]))
    print(f"latest gated memory pin: {latest['price_ps']} ps at {plain(latest['macro'])}")

    # (b) Register groups
    print("\n(b) Register groups\n")
    leaf = [row for row in instances if stage_of(row["instance"], row["cell"]) == "leaf buffers"]
    copy = [row for row in instances if stage_of(row["instance"], row["cell"]) == "gate copies"]
    leaf_mw = sum(float(row["total_w"]) for row in leaf) * 1e3 / max(len(leaf), 1)
    copy_mw = sum(float(row["total_w"]) for row in copy) * 1e3 / max(len(copy), 1)
    flops = defaultdict(list)
    for row in instances:
        match = re.match(r"^(.*)\$_S?DFFE_", plain(row["instance"]))
        if match:
            flops[re.sub(r"\[[0-9]+\]$", "", match.group(1))].append(row)
    rows = []
    left = []
    total = defaultdict(float)
    for group in read_tsv(f"{price_dir}/groups.tsv"):
        count = int(group["flops"])
        slack = group["enable_slack_ps"]
        reason = ""
        if count < GROUP_LIMIT:
            continue
        if group["enable"] == "none":
            reason = "no shared enable found"
        elif slack == "NA" or float(slack) < SLACK_LIMIT_PS:
            reason = f"enable slack {slack} ps"
        enable_pin = group["enable"].replace("/", ".")
        duty = activity.get(enable_pin, (0.0, 0.5))[1]
        duty = min(duty, 1.0 - duty)
        members = flops[group["register"]]
        share = count / max(len(members), 1)
        sequential = sum(float(row["total_w"]) for row in members) * 1e3 * share * (1.0 - duty)
        clock = (leaf_mw - copy_mw) * count / 16.0
        line = [group["register"], group["clock"], count, group["enable_slack_ps"], f"{duty * 100:.1f}",
                f"{sequential:.2f}", f"{clock:.2f}"]
        if reason:
            left.append(line[:4] + [reason])
            continue
        rows.append(line)
        total["sequential"] += sequential
        total["clock"] += clock
        total["flops"] += count
    rows.sort(key=lambda row: -float(row[5]))
    print(table(["register", "clock", "flops", "enable slack ps", "enabled %", "sequential mW", "clock mW"], rows))
    print(f"\n{int(total['flops'])} flops in {len(rows)} groups: sequential -{total['sequential']:.2f} mW, "
          f"clock -{total['clock']:.2f} mW (leaf {leaf_mw * 1e3:.1f} uW, gate copy {copy_mw * 1e3:.1f} uW)")
    if left:
        print("\nLeft out\n")
        print(table(["register", "clock", "flops", "enable slack ps", "reason"], left))

    # (c) The tree by stage
    print("\n(c) Clock tree by stage\n")
    stages = defaultdict(lambda: [0, 0.0, 0.0, 0.0, defaultdict(int)])
    for row in instances:
        stage = stage_of(row["instance"], row["cell"])
        if stage:
            entry = stages[stage]
            entry[0] += 1
            entry[1] += float(row["internal_w"]) * 1e3
            entry[2] += float(row["switching_w"]) * 1e3
            entry[3] += float(row["leakage_w"]) * 1e3
            entry[4][row["cell"].replace("_ASAP7_75t", "")] += 1
    rows = []
    for stage, (count, internal, switching, leakage, cells) in sorted(stages.items(), key=lambda item: -sum(item[1][1:4])):
        rows.append([stage, count, ", ".join(sorted(cells)), f"{internal:.2f}", f"{switching:.2f}",
                     f"{leakage:.2f}", f"{internal + switching + leakage:.2f}",
                     f"{(internal + switching + leakage) * 1e3 / count:.1f}"])
    print(table(["stage", "cells", "masters", "internal mW", "switching mW", "leakage mW", "total mW", "each uW"], rows))

    # (d) Leakage by threshold
    print("\n(d) Leakage by threshold voltage\n")
    flavours = defaultdict(lambda: [0, 0.0, 0.0])
    footprint = defaultdict(lambda: [0, 0.0])
    for row in instances:
        match = re.match(r"(.*)_ASAP7_75t_(SL|L|R)$", row["cell"])
        if not match:
            continue
        base, flavour = match.groups()
        clock = stage_of(row["instance"], row["cell"]) is not None
        key = (flavour, "clock" if clock else "data")
        flavours[key][0] += 1
        flavours[key][1] += float(row["leakage_w"]) * 1e3
        flavours[key][2] += float(row["total_w"]) * 1e3
        footprint[(base, flavour)][0] += 1
        footprint[(base, flavour)][1] += float(row["leakage_w"])
    ratios = []
    for (base, flavour), (count, leakage) in footprint.items():
        if flavour == "SL" and (base, "L") in footprint and leakage > 0:
            lvt_count, lvt_leakage = footprint[(base, "L")]
            ratios.append((lvt_leakage / lvt_count) / (leakage / count))
    ratio = sorted(ratios)[len(ratios) // 2] if ratios else float("nan")
    rows = [[flavour, kind, count, f"{leakage:.3f}", f"{power:.2f}"]
            for (flavour, kind), (count, leakage, power) in sorted(flavours.items())]
    print(table(["Vt", "cells", "count", "leakage mW", "total mW"], rows))
    data_slvt = flavours[("SL", "data")][1]
    print(f"\nLVT leaks {ratio:.2f} of SLVT (median over footprints in this run); "
          f"all data-path SLVT cells to LVT: -{data_slvt * (1 - ratio):.2f} mW at most")


if __name__ == "__main__":
    main()
