#!/usr/bin/env python3
"""Floorplan of the base for the final revision: the base's floorplan DEF with
its outline, rows, tracks, vias, pins, memories, blockages and supply wires,
and without the base's cells, nets and port regions."""
import sys

DROPPED = ("NETS", "REGIONS", "GROUPS")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: base_floorplan_def.py BASE_DEF MACRO_MASTERS OUT_DEF")
    source, masters, target = sys.argv[1], set(sys.argv[2].split(",")), sys.argv[3]
    out = []
    memories = []
    section = None
    record = []
    with open(source) as lines:
        for line in lines:
            words = line.split()
            if section is None and words and words[0] in DROPPED + ("COMPONENTS",):
                section = words[0]
            elif section is not None and line.startswith("END " + section):
                if section == "COMPONENTS":
                    out.append("COMPONENTS %d ;\n" % len(memories))
                    out.extend(memories)
                    out.append(line)
                section = None
            elif section == "COMPONENTS":
                record.append(line)
                if line.rstrip().endswith(";"):
                    fields = "".join(record).split()
                    if fields[2] in masters:
                        if "FIXED" not in fields:
                            sys.exit("base_floorplan_def: memory %s is not fixed" % fields[1])
                        memories.append("".join(record))
                    record = []
            elif section is None:
                out.append(line)

    if not memories:
        sys.exit("base_floorplan_def: no memories of %s in %s" % (",".join(sorted(masters)), source))
    if not any(line.startswith("SPECIALNETS") for line in out):
        sys.exit("base_floorplan_def: no supply wires in %s" % source)
    with open(target, "w") as handle:
        handle.writelines(out)
    print("base_floorplan_def: %d memories with pins, blockages and supply wires" % len(memories))


if __name__ == "__main__":
    main()
