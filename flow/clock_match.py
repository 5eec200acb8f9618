#!/usr/bin/env python3
"""Matching stages of the clk distribution's taps, from a built tree's
extracted figures.

    python3 flow/clock_match.py CLOCK_SS CLOCK_FF STAGES_SS STAGES_FF [MATCH_NOW] > MATCH

Reads the clock report (flow/clock_report.tcl) and the stage report
(flow/clock_stages.tcl) at SS and at FF of a tree built by
flow/clock_stations.tcl. The stage reports give the matching stages (cells
clk_match_TAP_K) in front of each tap and a stage's delay at each corner,
the mean cell delay of the stages that follow another matching stage. A
tap's mean without its matching stages is its registers' mean less those
stages' delay; the latest such mean sets the target, and every other tap
gets the whole stages that bring it nearest the target, so that a lead of
under half a stage stays. The counts come from SS; a tap
whose SS count leaves it more than half a stage ahead at FF as well is
counted from FF, since hold pays for it there, unless that count leaves
it more than half a stage behind at SS.

Memory clock pins are sinks of the same tree. Each memory gets the whole
matching stages below its tap's station that bring its pin nearest the
registers' mean at SS, at least one, since the last stage drives the wire
to the memory's gate. MATCH_NOW, the file the layout was built with, gives
the stages a memory has now; a memory without a line there hangs from its
tap's output, whose cell stands in for the last stage. Prints the file that
CLOCK_STATION_MATCH reads, with each tap's and memory's figures as comments.

    --paths PATHS [--skew-cap PS]

PATHS is the setup path report at SS (flow/clock_paths.tcl) of the same
layout. While a listed path misses, one stage more on the capture tap or
one less on the launch tap of a missing path is taken where that raises
the worst slack of all listed paths, or keeps it and lowers their summed
miss, as predicted by whole stages at SS; every tap stays within one stage
of its count from the means, and the spread at each corner within the cap
(default 55 ps) or the spread before these moves. A fixed end (port,
memory) does not move.
"""
import re
import sys


def read_report(path):
    taps = {}
    pattern = re.compile(r"clock_report: clk:\s+clk_tap_(\d+) arrival ([\d.]+), (\d+) registers "
                         r"([\d.]+) / ([\d.]+) / ([\d.]+) ps, local tree mean ([\d.]+) ps")
    with open(path) as report:
        for line in report:
            found = pattern.search(line)
            if found:
                tap = int(found.group(1))
                taps[tap] = {"arrival": float(found.group(2)), "earliest": float(found.group(4)),
                             "mean": float(found.group(5)), "latest": float(found.group(6))}
    if not taps:
        sys.exit(f"clock_match: no tap lines in {path}")
    return taps


def read_memories(path):
    memories = {}
    mean = None
    pin = re.compile(r"clock_report: clk: memory ([\d.]+) \([-+\d.]+ from the mean\) (\S+)/\S+$")
    registers = re.compile(r"clock_report: clk: \d+ register clock pins, insertion min [\d.]+ mean ([\d.]+)")
    with open(path) as report:
        for line in report:
            found = pin.search(line.strip())
            if found:
                memories[found.group(2)] = float(found.group(1))
            found = registers.search(line)
            if found:
                mean = float(found.group(1))
    if not memories or mean is None:
        sys.exit(f"clock_match: no memory pins or register mean in {path}")
    return memories, mean


def read_memory_counts(path):
    counts = {}
    with open(path) as listed:
        for line in listed:
            found = re.match(r"\s*memory\s+(\S+)\s+(\d+)\s*$", line)
            if found:
                counts[found.group(1)] = int(found.group(2))
    return counts


def read_stages(path):
    counts = {}
    delays = []
    pattern = re.compile(r"clock_stages: clk_match_(\d+)_(\d+) .* cell\s+([\d.]+) ps")
    with open(path) as report:
        for line in report:
            found = pattern.search(line)
            if found:
                tap = int(found.group(1))
                counts[tap] = counts.get(tap, 0) + 1
                if int(found.group(2)) > 0:
                    delays.append(float(found.group(3)))
    if not delays:
        sys.exit(f"clock_match: no matching stage after another in {path}")
    return counts, sum(delays) / len(delays)


def read_paths(path):
    paths = []
    pattern = re.compile(r"clock_paths: path (-?[\d.]+) (\S+) (\S+) (\S+)$")
    ended = False
    with open(path) as report:
        for line in report:
            found = pattern.search(line.strip())
            if found:
                taps = []
                for name in (found.group(2), found.group(3)):
                    tap = re.fullmatch(r"clk_tap_(\d+)", name)
                    if not tap and name != "fixed":
                        sys.exit(f"clock_match: unknown tap {name} in {path}")
                    taps.append(int(tap.group(1)) if tap else None)
                paths.append((float(found.group(1)), taps[0], taps[1], found.group(4)))
            elif re.search(r"clock_paths: \d+ endpoints", line):
                ended = True
    if not ended:
        sys.exit(f"clock_match: {path} has no closing line from flow/clock_paths.tcl")
    return paths


def main():
    args = sys.argv[1:]
    paths_file = None
    skew_cap = 55.0
    while "--paths" in args or "--skew-cap" in args:
        for flag in ("--paths", "--skew-cap"):
            if flag in args:
                index = args.index(flag)
                if index + 1 >= len(args):
                    sys.exit(__doc__)
                value = args[index + 1]
                del args[index:index + 2]
                if flag == "--paths":
                    paths_file = value
                else:
                    skew_cap = float(value)
    if len(args) not in (4, 5):
        sys.exit(__doc__)
    sys.argv[1:] = args
    corners = {"SS": read_report(sys.argv[1]), "FF": read_report(sys.argv[2])}
    stages, ss_stage = read_stages(sys.argv[3])
    ff_stages, ff_stage = read_stages(sys.argv[4])
    if set(corners["SS"]) != set(corners["FF"]) or stages != ff_stages:
        sys.exit("clock_match: the reports list different taps or stages")
    taps = sorted(corners["SS"])
    counts = {}
    figures = {}
    for corner, report in corners.items():
        stage = {"SS": ss_stage, "FF": ff_stage}[corner]
        bare = {tap: report[tap]["mean"] - stages.get(tap, 0) * stage for tap in taps}
        target = max(bare.values())
        counts[corner] = {tap: max(0, round((target - bare[tap]) / stage)) for tap in taps}
        figures[corner] = (stage, bare, target)
    chosen = {}
    for tap in taps:
        count = counts["SS"][tap]
        leads = {}
        for corner in ("SS", "FF"):
            stage, bare, target = figures[corner]
            leads[corner] = target - bare[tap] - count * stage
        if leads["FF"] > figures["FF"][0] / 2:
            stage, bare, target = figures["SS"]
            if target - bare[tap] - counts["FF"][tap] * stage >= -stage / 2:
                count = counts["FF"][tap]
        chosen[tap] = count

    # Skew: one stage more on the tap of the earliest register, or one less
    # on the tap of the latest, while that narrows the wider corner's spread
    # and keeps each tap within one stage of its matched mean
    def spread(trial, corner):
        stage = figures[corner][0]
        report = corners[corner]
        shift = {tap: (trial[tap] - stages.get(tap, 0)) * stage for tap in taps}
        return (max(report[tap]["latest"] + shift[tap] for tap in taps)
                - min(report[tap]["earliest"] + shift[tap] for tap in taps))

    def worst(trial):
        return max(spread(trial, "SS"), spread(trial, "FF"))

    moves = []
    while True:
        best = None
        for tap in taps:
            for step in (1, -1):
                trial = dict(chosen)
                trial[tap] += step
                if trial[tap] < 0 or abs(trial[tap] - counts["SS"][tap]) > 1:
                    continue
                if worst(trial) < worst(chosen) - 0.5 and (best is None or worst(trial) < worst(best[0])):
                    best = (trial, tap, step)
        if best is None:
            break
        moves.append(f"clk_tap_{best[1]} {best[2]:+d}: spread {worst(chosen):.1f} to {worst(best[0]):.1f} ps")
        chosen = best[0]

    # Useful skew by whole stages on the worst setup paths at SS
    setup_moves = []
    if paths_file:
        paths = read_paths(paths_file)
        for _, capture, launch, _ in paths:
            for tap in (capture, launch):
                if tap is not None and tap not in chosen:
                    sys.exit(f"clock_match: clk_tap_{tap} of {paths_file} is not in the clock report")

        def predicted(trial):
            def shift(tap):
                return 0 if tap is None else trial[tap] - stages.get(tap, 0)
            return [slack + (shift(capture) - shift(launch)) * ss_stage
                    for slack, capture, launch, _ in paths]

        caps = {corner: max(skew_cap, spread(chosen, corner)) for corner in ("SS", "FF")}

        def allowed(trial):
            return (all(trial[tap] >= 0 and abs(trial[tap] - counts["SS"][tap]) <= 1 for tap in taps)
                    and all(spread(trial, corner) <= caps[corner] for corner in ("SS", "FF")))

        def score(trial):
            slacks = predicted(trial)
            return min(slacks), sum(min(0.0, slack) for slack in slacks)

        while True:
            slacks = predicted(chosen)
            now = score(chosen)
            if now[0] >= 0:
                break
            candidates = set()
            for slack, (_, capture, launch, _) in zip(slacks, paths):
                if slack < 0:
                    if capture is not None:
                        candidates.add((capture, 1))
                    if launch is not None:
                        candidates.add((launch, -1))
            best = None
            for tap, step in sorted(candidates):
                trial = dict(chosen)
                trial[tap] += step
                if not allowed(trial):
                    continue
                after = score(trial)
                better = after[0] > now[0] + 0.5 or (after[0] >= now[0] - 0.05 and after[1] > now[1] + 1.0)
                if better and (best is None or after > best[3]):
                    best = (trial, tap, step, after)
            if best is None:
                break
            worst = min(range(len(paths)), key=lambda index: slacks[index])
            setup_moves.append(f"clk_tap_{best[1]} {best[2]:+d}: listed setup at SS {now[0]:.1f} to "
                               f"{best[3][0]:.1f} ps (worst end {paths[worst][3]}), missed {now[1]:.0f} to "
                               f"{best[3][1]:.0f} ps, spread {spread(best[0], 'SS'):.1f} / "
                               f"{spread(best[0], 'FF'):.1f} ps")
            chosen = best[0]

    # Memories against the registers' mean, from the tap's input
    memories = {}
    for corner, index in (("SS", 1), ("FF", 2)):
        memories[corner] = read_memories(sys.argv[index])
    now = read_memory_counts(sys.argv[5]) if len(sys.argv) == 6 else {}
    if any(count < 1 for count in now.values()):
        sys.exit(f"clock_match: a memory in {sys.argv[5]} has no stage")
    if set(memories["SS"][0]) != set(memories["FF"][0]):
        sys.exit("clock_match: the reports list different memories")
    memory_rows = []
    for macro in sorted(memories["SS"][0]):
        bare = {}
        for corner in ("SS", "FF"):
            stage = {"SS": ss_stage, "FF": ff_stage}[corner]
            arrival = memories[corner][0][macro]
            bare[corner] = arrival - ((now[macro] - 1) * stage if macro in now else 0.0)
        count = 1 + max(0, round((memories["SS"][1] - bare["SS"]) / ss_stage))
        memory_rows.append((macro, count, {corner: (memories[corner][0][macro], bare[corner],
                                                    bare[corner] + (count - 1) * {"SS": ss_stage, "FF": ff_stage}[corner]
                                                    - memories[corner][1]) for corner in ("SS", "FF")}))

    print("# Matching stages of the clk taps, written by flow/clock_match.py from")
    for path in sys.argv[1:]:
        print(f"#   {path}")
    if paths_file:
        print(f"#   --paths {paths_file}")
    for corner in ("SS", "FF"):
        stage, bare, target = figures[corner]
        print(f"# {corner}: stage {stage:.1f} ps, target mean without matching {target:.1f} ps, "
              f"spread {spread(chosen, corner):.1f} ps")
    for move in moves:
        print(f"# for skew, {move}")
    for move in setup_moves:
        print(f"# for setup, {move}")
    print("# tap       stages   SS: mean, without, lead after   FF: mean, without, lead after")
    for tap in taps:
        count = chosen[tap]
        ss_stage, ss_bare, _ = figures["SS"]
        ff_stage, ff_bare, _ = figures["FF"]
        print(f"clk_tap_{tap} {count}")
        print(f"#   {corners['SS'][tap]['mean']:.1f}, {ss_bare[tap]:.1f}, {figures['SS'][2] - ss_bare[tap] - count * ss_stage:.1f}"
              f"   {corners['FF'][tap]['mean']:.1f}, {ff_bare[tap]:.1f}, {figures['FF'][2] - ff_bare[tap] - count * ff_stage:.1f}")
    print(f"# register mean: SS {memories['SS'][1]:.1f} ps, FF {memories['FF'][1]:.1f} ps")
    print("# memory    stages   SS: pin, with one stage, offset after   FF: pin, with one stage, offset after")
    for macro, count, figures_by_corner in memory_rows:
        print(f"memory {macro} {count}")
        print("#   " + "   ".join(f"{pin:.1f}, {bare:.1f}, {offset:+.1f}" for pin, bare, offset
                                    in (figures_by_corner["SS"], figures_by_corner["FF"])))


main()
