#!/usr/bin/env python3
"""Growth of a level's standard cells from the floorplan to a later stage.

    cell_growth.py CELL_LEF FLOORPLAN_DEF STAGE_DEF

Sorts every standard cell of the stage into the class that put it there,
from its instance name and master, and prints count and area per class.
Cells that the floorplan holds are synthesis's; a swap of a plain flop for
its scan twin and any other change of master count as growth of their own.
Fill and blocks are left out. A name that no class takes stops the script,
so that no cell is lost from the account.
"""
import re
import sys

SPARES = r"spare_\d+_\w+"
CLASSES = [
    ("port buffers", r"(input|output)\d+|port_.*"),
    ("repair: slew", r"load_slew\d+"),
    ("repair: setup", r"(rebuffer|remap|split)\d+"),
    ("repair: wire length", r"(max_length|wire)\d+"),
    ("repair: fanout", r"fanout\d+"),
    ("repair: capacitance", r"max_cap\d+"),
    ("hold cells", r"hold(\d+|_compact_\d+)"),
    ("clock tree", r"(clone_\d+_)?(clkbuf_|clkload|clock_).*"),  # timing repair may clone a tree buffer
    ("reset drivers", r"tile_reset_driver.*"),
    ("antenna diodes", r"(ANTENNA_|tile_diode_).*"),
    ("tie cells", r"tie_.*"),
    ("spare cells", SPARES),
]


def lef_sizes(path):
    sizes, macro = {}, None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    if not sizes:
        sys.exit(f"no cell sizes in {path}")
    return sizes


def components(path):
    cells, inside = {}, False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return cells
            elif inside and line.lstrip().startswith("-"):
                words = line.split()
                cells[words[1].replace("\\", "")] = words[2]
    sys.exit(f"no COMPONENTS section in {path}")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sizes = lef_sizes(sys.argv[1])
    start = components(sys.argv[2])
    stage = components(sys.argv[3])

    def own(master):
        return master in sizes and not re.match(r"sg13g2_(fill|decap)", master)

    start = {name: master for name, master in start.items() if own(master)}
    stage = {name: master for name, master in stage.items() if own(master)}
    count, area = {}, {}

    def add(name, cells, um2):
        count[name] = count.get(name, 0) + cells
        area[name] = area.get(name, 0.0) + um2

    for name, master in start.items():
        add("synthesis", 1, sizes[master])
        if name not in stage:
            add("removed by repair", -1, -sizes[master])
        elif stage[name] != master:
            was, now = sizes[master], sizes[stage[name]]
            if master.startswith("sg13g2_df") and stage[name].startswith("sg13g2_sdf"):
                add("scan flops (swap)", 0, now - was)
            elif master.startswith("sg13g2_tie"):
                add("tie cells", 0, now - was)
            else:
                add("resizing", 0, now - was)
    for name, master in stage.items():
        if name in start:
            continue

        # The spare clusters' own ties end in a number too, so spare names
        # are taken before the tie rule.
        if re.fullmatch(SPARES, name):
            add("spare cells", 1, sizes[master])
            continue
        if re.fullmatch(r".*_\d+", name) and master.startswith("sg13g2_tie"):
            add("tie cells", 1, sizes[master])
            continue
        for label, pattern in CLASSES:
            if re.fullmatch(pattern, name):
                add(label, 1, sizes[master])
                break
        else:
            sys.exit(f"no class for {name} ({master})")

    total_count = sum(count.values())
    total_area = sum(area.values())
    if total_count != len(stage) or abs(total_area - sum(sizes[m] for m in stage.values())) > 1.0:
        sys.exit("the classes do not add up to the stage's cells")
    print(f"{'class':24s} {'cells':>8s} {'um2':>10s}")
    for label in ["synthesis", "scan flops (swap)", "resizing", "removed by repair", "tie cells",
                  "port buffers"] + [c[0] for c in CLASSES if c[0] not in ("tie cells", "port buffers")]:
        if label in count:
            print(f"{label:24s} {count[label]:8d} {area[label]:10.0f}")
    print(f"{'routed':24s} {total_count:8d} {total_area:10.0f}")


if __name__ == "__main__":
    main()
