#!/usr/bin/env python3
"""Compares the final revision's layout with the base's: outline, pins (names,
layers, shapes, places), memories (names, masters, places, orientations) and
the supply wires (every stripe, rail and via of the grid).

    compare_frozen.py BASE_DEF FINAL_DEF MACRO_MASTERS
"""
import collections
import sys


def statements(lines, end):
    """DEF statements of one section, as word lists, up to END <section>."""
    words = []
    for line in lines:
        if line.startswith("END " + end):
            break
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def read(path, masters):
    layout = {"outline": None, "pins": {}, "memories": {}, "supply": collections.Counter()}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                layout["outline"] = " ".join(words[1:])
            elif words[0] == "PINS":
                for statement in statements(lines, "PINS"):
                    layout["pins"][statement[1]] = " ".join(statement[2:])
            elif words[0] == "COMPONENTS":
                for statement in statements(lines, "COMPONENTS"):
                    if statement[2] in masters:
                        layout["memories"][statement[1]] = " ".join(statement[2:])
            elif words[0] == "SPECIALNETS":
                for statement in statements(lines, "SPECIALNETS"):
                    net = statement[1]
                    segment = []
                    for word in statement[2:] + ["NEW"]:
                        if word in ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD", ";") and segment:
                            if segment[0] in ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD"):
                                layout["supply"][net + " " + " ".join(segment[1:])] += 1
                            segment = []
                        segment.append(word)
    for key in ("pins", "memories", "supply"):
        if not layout[key]:
            sys.exit("compare_frozen: no %s in %s" % (key, path))
    if layout["outline"] is None:
        sys.exit("compare_frozen: no outline in %s" % path)
    return layout


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    masters = set(sys.argv[3].split(","))
    base = read(sys.argv[1], masters)
    final = read(sys.argv[2], masters)
    faults = 0

    if base["outline"] != final["outline"]:
        print("FAIL outline: %s, base %s" % (final["outline"], base["outline"]))
        faults += 1

    for key, label in (("pins", "pin"), ("memories", "memory")):
        names = sorted(set(base[key]) | set(final[key]))
        differ = [name for name in names if base[key].get(name) != final[key].get(name)]
        for name in differ[:10]:
            print("FAIL %s %s: %s, base %s" % (label, name, final[key].get(name, "missing"), base[key].get(name, "missing")))
        faults += len(differ)
        print("compare_frozen: %d %s compared, %d differ" % (len(names), key, len(differ)))

    only_base = base["supply"] - final["supply"]
    only_final = final["supply"] - base["supply"]
    for segment in list(only_base)[:5]:
        print("FAIL supply wire missing: %s" % segment)
    for segment in list(only_final)[:5]:
        print("FAIL supply wire added: %s" % segment)
    differ = sum(only_base.values()) + sum(only_final.values())
    faults += differ
    print("compare_frozen: %d supply wires compared, %d differ" % (sum(base["supply"].values()), differ))

    if faults:
        print("compare_frozen: FAIL, %d differences" % faults)
        sys.exit(1)
    print("compare_frozen: ok")


if __name__ == "__main__":
    main()
