#!/usr/bin/env python3
"""Area of a tile's standard cells by unit, by class and by master.

    area_account.py CELL_LEF FLOORPLAN_DEF STAGE_DEF

Registers belong to the unit in their instance name. Each combinational
cell is split evenly over the units of the registers, clock gate and output
ports that its fan-out reaches through other combinational cells. The
spare cells, with their ties and diodes, make a unit and a class of their
own, so a spare flop never counts as a register of the design. Fill and
decap are left out. A name that no unit or class takes stops the script, and
so does a table that does not add up to the stage's cells.
"""
import math
import re
import sys

from cell_growth import CLASSES, SPARES, components

UNITS = [
    ("event queue", r"g_channel\[\d+\]\.u_queue\..*"),
    ("channel counters", r"g_channel\[\d+\]\.(u_counters|g_delay)\..*"),
    ("edge adders", r"g_adder\[\d+\]\.u_adder\..*"),
    ("launch pipeline", r"u_launch\..*"),
    ("prefetch queue", r"u_prefetch\..*"),
    ("group control", r"u_control\..*"),
    ("mode registers", r"u_mode\..*"),
    ("status select", r"u_status\..*"),
    ("tile input registers", r"[a-z]\w*(\[\d+\])*(\$.*)?"),
    ("clock gate", r"u_clock_gate\..*"),
    ("output ports", None),
]
UNLOADED = "unloaded cells"
SPARE_CELLS = "spare cells"

FLOPS = [
    ("flops: queue entries", r"g_channel\[\d+\]\.u_queue\.entry_(fine|release|type|valid|due)(\[\d+\])*(\$.*)?"),
    ("flops: queue free ranks", r"g_channel\[\d+\]\.u_queue\.free_rank(\[\d+\])*(\$.*)?"),
    ("flops: queue outputs", r"g_channel\[\d+\]\.u_queue\.(edge_valid|edge_fine|released)(\[\d+\])*(\$.*)?"),
    ("flops: adder sum and wait", r"g_adder\[\d+\]\.u_adder\.(sum|wait)_[a-z]+(\[\d+\])*(\$.*)?"),
    ("flops: channel counters", r"g_channel\[\d+\]\.(u_counters|g_delay)\..*"),
    ("flops: offset input", r"offset_q(\[\d+\])*(\$.*)?"),
    ("flops: other inputs", r"[a-z]\w*(\[\d+\])*(\$.*)?"),
    ("flops: prefetch queue", r"u_prefetch\..*"),
    ("flops: launch context", r"u_launch\..*"),
    ("flops: control, status, mode", r"u_(control|status|mode)\..*"),
]
CLASS_ORDER = [label for label, _ in FLOPS] + [
    "clock gate", "synthesis logic", "resizing", "tie cells", "port buffers", "repair: slew", "repair: setup",
    "repair: fanout", "repair: wire length", "repair: capacitance", "hold cells", "antenna diodes", "clock tree",
    SPARE_CELLS]


# Latches are sg13g2_dlh* and sg13g2_dll*. The delay cells (sg13g2_dlygate*)
# of hold repair and of the clock tree's side branches are not registers.
def is_register(master):
    return re.match(r"sg13g2_(s?df|dl[hl])", master) is not None


def is_clock_gate(master):
    return re.match(r"sg13g2_s?lgcp", master) is not None


def first_match(name, table):
    for label, pattern in table:
        if pattern and re.fullmatch(pattern, name):
            return label
    return None


def name_class(name, labels):
    return first_match(name, [(label, pattern) for label, pattern in CLASSES if label in labels])


def lef_cells(path):
    sizes, outputs = {}, {}
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro, pin = words[1], None
                outputs[macro] = set()
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and pin:
                outputs[macro].add(pin)
    if not sizes:
        sys.exit(f"no cell sizes in {path}")
    return sizes, outputs


# A net statement holds its connections before its first '+'; the routing
# after it is skipped.
def connectivity(path):
    directions, nets = {}, []
    section, pin, reading = None, None, False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith(("PINS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END NETS"):
                break
            if line.startswith("END "):
                section = None
                continue
            text = line.strip()
            if section == "PINS":
                if text.startswith("- "):
                    pin = text.split()[1].replace("\\", "")
                match = re.search(r"\+ DIRECTION (\w+)", text)
                if match and pin:
                    directions[pin] = match.group(1)
            elif section == "NETS":
                if text.startswith("- "):
                    nets.append([])
                    reading = True
                    text = text[2:].lstrip().partition(" ")[2]
                if reading:
                    head = re.split(r"[+;]", text, maxsplit=1)
                    for instance, pin_name in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                        nets[-1].append((instance.replace("\\", ""), pin_name.replace("\\", "")))
                    reading = len(head) == 1
    if not nets:
        sys.exit(f"no NETS section in {path}")
    if not directions:
        sys.exit(f"no PINS section in {path}")
    return directions, nets


# Largest remainders, so that a printed column adds up to its printed total.
def rounded(values, total):
    floors = [math.floor(value) for value in values]
    order = sorted(range(len(values)), key=lambda i: floors[i] - values[i])
    for i in order[:round(total) - sum(floors)]:
        floors[i] += 1
    return floors


def by_unit(sizes, outputs, stage, directions, nets):
    labels = [label for label, _ in UNITS]
    bit = {label: 1 << i for i, label in enumerate(labels + [SPARE_CELLS])}
    endpoint = {}
    for name, master in stage.items():
        if is_register(master) or is_clock_gate(master):
            unit = first_match(name, [(SPARE_CELLS, SPARES)] + UNITS)
            if unit is None:
                sys.exit(f"no unit for {name} ({master})")
            endpoint[name] = unit

    # Loads of each cell; None stands for an output port.
    fanout = {}
    for connections in nets:
        drivers, loads = [], []
        for instance, pin in connections:
            if instance == "PIN":
                if directions.get(pin) == "OUTPUT":
                    loads.append(None)
            elif instance in stage:
                if pin in outputs[stage[instance]]:
                    drivers.append(instance)
                else:
                    loads.append(instance)
        for driver in drivers:
            fanout.setdefault(driver, []).extend(loads)

    # A cone in progress is marked None, so that a loop stops the script
    # rather than leaving a cone short.
    cones = {}

    def cone(name):
        if name in cones:
            if cones[name] is None:
                sys.exit(f"combinational loop through {name}")
            return cones[name]
        cones[name] = None
        units = 0
        for load in fanout.get(name, []):
            if load is None:
                units |= bit["output ports"]
            elif load in endpoint:
                units |= bit[endpoint[load]]
            else:
                units |= cone(load)
        cones[name] = units
        return units

    sys.setrecursionlimit(20000)
    rows = labels + [UNLOADED, "clock tree", "port buffers", SPARE_CELLS]
    table = {label: {"cells": 0.0, "flops": 0, "flop um2": 0.0, "logic um2": 0.0, "unshared": 0.0} for label in rows}
    masters, queue_masters = {}, {}
    for name, master in stage.items():
        area = sizes[master]
        unit = endpoint.get(name) or name_class(name, ("clock tree", "port buffers", SPARE_CELLS))
        if unit:
            row = table[unit]
            row["cells"] += 1
            if is_register(master):
                row["flops"] += 1
                row["flop um2"] += area
            else:
                row["logic um2"] += area
                row["unshared"] += area
            continue

        units = cone(name)
        reached = [label for label in bit if units & bit[label]] or [UNLOADED]
        for unit in reached:
            table[unit]["cells"] += 1 / len(reached)
            table[unit]["logic um2"] += area / len(reached)
        if len(reached) == 1:
            table[reached[0]]["unshared"] += area
        masters[master] = masters.get(master, 0) + 1
        if "event queue" in reached:
            queue_masters[master] = queue_masters.get(master, 0.0) + area / len(reached)
    return table, masters, queue_masters


# Flops count at their routed master, scan swap and sizing included. Other
# cells of the floorplan count at their floorplan master, and the change of
# master goes to the resizing row.
def by_class(sizes, start, stage):
    count = dict.fromkeys(CLASS_ORDER, 0)
    area = dict.fromkeys(CLASS_ORDER, 0.0)

    def add(label, cells, um2):
        count[label] += cells
        area[label] += um2

    for name, master in stage.items():
        if re.fullmatch(SPARES, name):
            add(SPARE_CELLS, 1, sizes[master])
        elif is_register(master):
            label = first_match(name, FLOPS)
            if label is None:
                sys.exit(f"no flop class for {name} ({master})")
            add(label, 1, sizes[master])
        elif is_clock_gate(master):
            add("clock gate", 1, sizes[master])
        elif name in start:
            add("tie cells" if master.startswith("sg13g2_tie") else "synthesis logic", 1, sizes[start[name]])
            add("resizing", 0, sizes[master] - sizes[start[name]])
        elif re.fullmatch(r".*_\d+", name) and master.startswith("sg13g2_tie"):
            add("tie cells", 1, sizes[master])
        else:
            label = name_class(name, CLASS_ORDER)
            if label is None:
                sys.exit(f"no class for {name} ({master})")
            add(label, 1, sizes[master])
    return count, area


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sizes, outputs = lef_cells(sys.argv[1])
    start = components(sys.argv[2])
    stage = components(sys.argv[3])
    directions, nets = connectivity(sys.argv[3])

    def own(master):
        return master in sizes and not re.match(r"sg13g2_(fill|decap)", master)

    start = {name: master for name, master in start.items() if own(master)}
    stage = {name: master for name, master in stage.items() if own(master)}
    total_count = len(stage)
    total_area = sum(sizes[master] for master in stage.values())

    units, masters, queue_masters = by_unit(sizes, outputs, stage, directions, nets)
    count, area = by_class(sizes, start, stage)

    # CHECK TOTALS
    unit_count = sum(row["cells"] for row in units.values())
    unit_area = sum(row["flop um2"] + row["logic um2"] for row in units.values())
    if abs(unit_count - total_count) > 1e-6 or abs(unit_area - total_area) > 0.01:
        sys.exit(f"the units give {unit_count:.3f} cells and {unit_area:.2f} um2 "
                 f"against {total_count} cells and {total_area:.2f} um2")
    if sum(count.values()) != total_count or abs(sum(area.values()) - total_area) > 0.01:
        sys.exit(f"the classes give {sum(count.values())} cells and {sum(area.values()):.2f} um2 "
                 f"against {total_count} cells and {total_area:.2f} um2")

    # BY UNIT
    rows = list(units)
    cells = rounded([units[label]["cells"] for label in rows], total_count)
    flop_area = rounded([units[label]["flop um2"] for label in rows], sum(r["flop um2"] for r in units.values()))
    unit_area = rounded([units[label]["flop um2"] + units[label]["logic um2"] for label in rows], total_area)
    print(f"{'unit':22s} {'cells':>8s} {'flops':>6s} {'flop um2':>10s} {'logic um2':>10s} {'unshared':>10s} "
          f"{'um2':>10s} {'share':>7s}")
    for i, label in enumerate(rows):
        row = units[label]
        print(f"{label:22s} {cells[i]:8d} {row['flops']:6d} {flop_area[i]:10d} {unit_area[i] - flop_area[i]:10d} "
              f"{row['unshared']:10.0f} {unit_area[i]:10d} {100 * unit_area[i] / sum(unit_area):6.1f}%")
    print(f"{'routed':22s} {sum(cells):8d} {sum(r['flops'] for r in units.values()):6d} {sum(flop_area):10d} "
          f"{sum(unit_area) - sum(flop_area):10d} {sum(r['unshared'] for r in units.values()):10.0f} "
          f"{sum(unit_area):10d} {100.0:6.1f}%")
    print()

    # BY CLASS
    rows = CLASS_ORDER
    class_area = rounded([area[label] for label in rows], total_area)
    print(f"{'class':30s} {'cells':>8s} {'um2':>10s} {'share':>7s}")
    for i, label in enumerate(rows):
        print(f"{label:30s} {count[label]:8d} {class_area[i]:10d} {100 * class_area[i] / sum(class_area):6.1f}%")
    print(f"{'routed':30s} {sum(count.values()):8d} {sum(class_area):10d} {100.0:6.1f}%")
    print()

    # COMBINATIONAL CELLS BY MASTER
    # The cells that the unit table splits by fan-out, with the event queue's
    # part of their area.
    order = sorted(masters, key=lambda master: -masters[master] * sizes[master])
    shown, rest = order[:15], order[15:]
    master_area = [masters[master] * sizes[master] for master in shown]
    master_area.append(sum(masters[master] * sizes[master] for master in rest))
    queue_area = [queue_masters.get(master, 0.0) for master in shown]
    queue_area.append(sum(queue_masters.get(master, 0.0) for master in rest))
    master_area = rounded(master_area, sum(master_area))
    queue_area = rounded(queue_area, sum(queue_area))
    print(f"{'master':22s} {'cells':>8s} {'um2':>10s} {'queue um2':>10s}")
    for i, master in enumerate(shown):
        print(f"{master:22s} {masters[master]:8d} {master_area[i]:10d} {queue_area[i]:10d}")
    print(f"{f'{len(rest)} other masters':22s} {sum(masters[master] for master in rest):8d} "
          f"{master_area[-1]:10d} {queue_area[-1]:10d}")
    print(f"{'combinational':22s} {sum(masters.values()):8d} {sum(master_area):10d} {sum(queue_area):10d}")


if __name__ == "__main__":
    main()
