#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys

RULES = """
Each release is given as its name, the tile's and the top's report folders
(instances.tsv and report.json of the sign-off command's power check) and
their routed netlists. The tile counts at its own run's figure at every
tile instance of the top, as sign-off counts it.

Attribution rules:
- A register belongs to the unit in its instance name.
- Clock tree: clock gates and every buffer or inverter found by walking back
  from register, macro and tile clock pins, plus clkbuf_*, clkload* and
  clock_* buffers and the clones that timing repair makes of them
  (clone_1_clock_side7144).
- Spare cells (spare_<n>_<kind>, spare_<n>_tie_<k>, spare_<n>_diode) are a
  unit and a class of their own at both levels, so a spare flop counts with
  no unit of the design. Against the report's groups, spare flops count
  with the registers and the other spare cells with the combinational ones.
- The buffers and tie cells of the top's metal revision bits (u_revision.*)
  belong to the status unit.
- Any other cell is followed forward through combinational cells to the
  registers, macro pins, tile input pins, clock gates and output ports that
  it reaches. It goes to the unit that holds most of these endpoints. A tie
  between units, or no endpoint at all, puts it on the unattributed row.
  The BIST data, mask and enable pins of a macro belong to the memory test,
  its other pins to the macro's bank, a tile's input pins to the buses into
  the tiles.
- Cells without an output (fill, decap, antenna diodes) have a row of their
  own.
- Classes take internal and switching power. Leakage of every cell is one
  class of its own.
- Registers are one class, clock pin and data together. The Liberty's
  clock pin tables of a flop depend on the states of D and Q, and the
  reports hold neither those states nor the activity of the tile's gated
  clock, so the clock pin's share cannot be taken out of a register's one
  internal figure.
- Macros are one row per type, both ports together. The report gives one
  figure per macro, and the two ports share the clock, enables and address
  nets but not the data and mask pins, whose activity the reports do not
  hold, so the BIST port's share cannot be taken out either.
- Each class, with its leakage, is printed against the report's clock,
  sequential and combinational figures.

The script stops on a missing file, column or pin, a row that does not
parse, an instance that no rule takes, or a level whose sum differs from
its report's power_mw by more than 0.01 mW.
"""

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.01

# UNITS
# A register takes the first unit whose pattern matches its name. The last
# unit of each list takes the clock tree.
TILE_UNITS = [
    ("event queues", r"g_channel\[\d+\]\.u_queue\."),
    ("counters and delay registers", r"g_channel\[\d+\]\.(u_counters|g_delay)\."),
    ("edge adders", r"g_adder\[\d+\]\."),
    ("launch pipeline", r"u_launch\."),
    ("prefetch queue", r"u_prefetch\."),
    ("group control", r"u_control\."),
    ("mode registers", r"u_mode\."),
    ("status registers", r"u_status\."),
    ("input registers", r"[^.]+$"),
    ("clock gate and clock tree", None),
]

# Memory test patterns come first, so that the fail flags and BIST enables
# in the banks go to the test.
TOP_UNITS = [
    ("memory test", r"(u_memtest\.|half_stage|stage_active|g_period\[\d+\]\.(u_port\.|u_bank\.(fail|bist_enable))"
                    r"|g_group\[\d+\]\.u_slice\.(g_port\[\d+\]\.|memtest_|test_hold|g_bank\[\d+\]\.u_bank\.(fail|bist_enable)))"),
    ("link FIFOs", r"g_group\[\d+\]\.u_slice\.u_fifo\."),
    ("packet decoders", r"g_group\[\d+\]\.u_slice\.u_decoder\."),
    ("period prefetch", r"g_group\[\d+\]\.u_slice\.u_prefetch\."),
    ("offset banks", r"g_group\[\d+\]\.u_slice\.(g_bank\[\d+\]\.u_bank\.|read_valid|read_set_q)"),
    ("period banks", r"g_period\[\d+\]\.u_bank\."),
    ("status", r"u_status\."),
    ("burst sync", r"u_burst_sync\."),
    ("reset synchronizers", r"(u_(tclk|lclk)_\w+\.u_sync\.|u_lclk_read_side\.|tclk_any_reset_q_n|g_group\[\d+\]\.u_slice\.(link_rst|read_reset_q_n))"),
    ("wake and read slot", r"(slot\$|g_group\[\d+\]\.u_slice\.(own_slot|wake|tile_idle))"),
    ("clock trunk, taps and trees", None),
]

CLOCK_NAMES = r"(clone_\d+_)?(clkbuf_|clkload|clock_)"
BIST_PINS = ("A_BIST_DIN", "A_BIST_BM", "A_BIST_EN")
SHARED_PINS = ("A_CLK", "A_MEN", "A_WEN", "A_REN", "A_ADDR")
TO_TILES = "buses into the tiles"
TO_PORTS = "output ports"
NO_OUTPUT = "fill, decap and antenna cells"
UNATTRIBUTED = "unattributed logic"
REGISTERS = "registers (clock pin and data)"

# Cells that go to a unit by name alone, whatever they drive.
SPARE_CELLS = "spare cells"
TILE_NAMED = [(SPARE_CELLS, r"spare_\d+_\w+$")]
TOP_NAMED = TILE_NAMED + [("status", r"u_revision\.")]


def fail(message):
    sys.exit(f"power_account: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def base(pin):
    return pin.split("[")[0]


# LIBERTY
def read_liberty(paths):
    cells = {}
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
        stack, cell = [], None
        for match in token.finditer(text):
            group, argument, attribute, value = match.groups()
            if group:
                name = argument.strip().strip('"')
                stack.append((group, name))
                if group == "cell":
                    cell = cells[name] = {"pins": {}, "clocks": set(), "functions": {}, "kind": "logic"}
                elif cell and group in ("ff", "latch") and len(stack) == 3:
                    cell["kind"] = "register"
                elif cell and group == "memory":
                    cell["kind"] = "macro"
            elif match.group(0) == "}":
                if not stack:
                    fail(f"unbalanced braces in {path}")
                if stack.pop()[0] == "cell":
                    cell = None
            elif cell and stack and attribute:
                value = value.strip().strip('"')
                if attribute == "clock_gating_integrated_cell" and len(stack) == 2:
                    cell["kind"] = "clock gate"
                if stack[-1][0] not in ("pin", "bus"):
                    continue
                pin = base(stack[-1][1])
                if attribute == "direction" and value in ("input", "output", "inout"):
                    cell["pins"][pin] = value
                elif attribute == "clock" and value == "true":
                    cell["clocks"].add(pin)
                elif attribute == "function":
                    cell["functions"][pin] = value.replace(" ", "")
        if stack:
            fail(f"unbalanced braces in {path}")
    for cell in cells.values():
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if cell["kind"] == "logic" and len(inputs) == 1 and len(outputs) == 1:
            function = cell["functions"].get(outputs[0])
            if function in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})"):
                cell["kind"] = "buffer"
    if not cells:
        fail("no Liberty cells read")
    return cells


# NETLIST
# A routed netlist of one module: port and wire declarations and cell
# instances whose pins connect to nets, bits or concatenations.
def read_netlist(path):
    text = "\n".join(line for line in read_text(path).splitlines() if not line.lstrip().startswith("//"))
    tokens = [match.group(1) or match.group(0) for match in re.finditer(r"\\(\S+)|[\w$]+|\S", text)]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path} ends early")
        word = tokens[position]
        if expected and word != expected:
            fail(f"{path}: expected '{expected}', found '{word}' at token {position}")
        position += 1
        return word

    def peek():
        return tokens[position] if position < len(tokens) else None

    def bit_range():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)

    def net():
        name = take()
        if peek() == "[":
            take("[")
            bit = take()
            take("]")
            return [f"{name}[{bit}]"]
        if name in vectors:
            return [f"{name}[{bit}]" for bit in vectors[name]]
        return [name]

    take("module")
    module = take()
    while take() != ";":
        pass
    ports, vectors, instances = {}, {}, {}
    while True:
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            bits = bit_range() if peek() == "[" else None
            while True:
                name = take()
                if bits is not None:
                    vectors[name] = bits
                if word != "wire":
                    for bit in ([f"{name}[{b}]" for b in bits] if bits is not None else [name]):
                        ports[bit] = word
                if take() == ";":
                    break
            continue
        cell, name = word, take()
        pins = []
        take("(")
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            nets = []
            if peek() == "{":
                take("{")
                while True:
                    nets += net()
                    if take() == "}":
                        break
            elif peek() != ")":
                nets = net()
            take(")")
            if len(nets) == 1:
                pins.append((pin, nets[0]))
            else:
                pins += [(f"{pin}[{len(nets) - 1 - k}]", bit) for k, bit in enumerate(nets)]
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        instances[name] = (cell, pins)
    return module, ports, instances


# REPORTS
def read_report(folder):
    rows = {}
    path = f"{folder}/instances.tsv"
    text = read_text(path).splitlines()
    reader = csv.reader(text, delimiter="\t")
    header = next(reader, None)
    if header is None or tuple(header) != COLUMNS:
        fail(f"{path}: header is {header}, expected {' '.join(COLUMNS)}")
    for number, fields in enumerate(reader, start=2):
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power figure does not parse: {fields}")
        if not all(math.isfinite(value) for value in values):
            fail(f"{path}:{number}: a power figure is not finite: {fields}")
        internal, switching, leakage, total = (1e3 * value for value in values)
        if abs(internal + switching + leakage - total) > 1e-6:
            fail(f"{path}:{number}: internal, switching and leakage do not add up to total_w")
        if fields[0] in rows:
            fail(f"{path}:{number}: instance {fields[0]} listed twice")
        rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching, "leakage": leakage}
    if not rows:
        fail(f"{path} holds no instances")
    try:
        figures = json.loads(read_text(f"{folder}/report.json"))["figures"]
        signoff_mw = float(figures["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{folder}/report.json has no figures.power_mw ({error})")
    return rows, figures, signoff_mw


# LEVEL
# Sorts every instance of one level into a unit and a class.
def account_level(label, folder, netlist_path, liberty, units, named, blocks):
    rows, figures, signoff_mw = read_report(folder)
    module, ports, instances = read_netlist(netlist_path)
    if set(rows) != set(instances):
        missing = sorted(set(instances) - set(rows))[:3]
        extra = sorted(set(rows) - set(instances))[:3]
        fail(f"{label}: {folder} and {netlist_path} hold different instances (not in the report: {missing}, "
             f"not in the netlist: {extra})")

    def direction(instance, pin):
        cell = instances[instance][0]
        if cell in liberty:
            found = liberty[cell]["pins"].get(base(pin))
        elif cell in blocks:
            found = blocks[cell]["ports"].get(pin)
        else:
            fail(f"{label}: no Liberty or netlist for cell {cell} of {instance}")
        if found is None:
            fail(f"{label}: {cell} has no pin {pin} ({instance})")
        return found

    def kind(instance):
        cell = instances[instance][0]
        return liberty[cell]["kind"] if cell in liberty else "block"

    def is_clock_pin(instance, pin):
        cell = instances[instance][0]
        if cell in liberty:
            return base(pin) in liberty[cell]["clocks"]
        return pin in blocks[cell]["clock ports"]

    driver, loads, outputs = {}, {}, {}
    for port, way in ports.items():
        if way == "input":
            driver[port] = None
        else:
            loads.setdefault(port, []).append((None, port))
    for name, (cell, pins) in instances.items():
        if rows[name]["cell"] != cell:
            fail(f"{label}: {name} is {rows[name]['cell']} in the report and {cell} in the netlist")
        for pin, net in pins:
            if direction(name, pin) == "output":
                driver[net] = (name, pin)
                outputs.setdefault(name, []).append(net)
            else:
                loads.setdefault(net, []).append((name, pin))

    # CLOCK TREE
    clock_tree, clock_ports = set(), set()
    pending = [net for name, (_, pins) in instances.items() for pin, net in pins
               if direction(name, pin) == "input" and is_clock_pin(name, pin)]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if net in driver and source is None:
            clock_ports.add(net)
        elif source and kind(source[0]) in ("buffer", "clock gate"):
            clock_tree.add(source[0])
            pending += [net for pin, net in instances[source[0]][1]
                        if direction(source[0], pin) == "input"
                        and (kind(source[0]) == "buffer" or is_clock_pin(source[0], pin))]
    for name in instances:
        if kind(name) == "clock gate" or (kind(name) == "buffer" and re.match(CLOCK_NAMES, name)):
            clock_tree.add(name)

    # UNITS OF REGISTERS AND MACROS
    clock_unit = units[-1][0]

    def name_unit(name, table=units):
        for unit, pattern in table:
            if pattern and re.match(pattern, name):
                return unit
        return None

    unit_of, class_of, spare_groups = {}, {}, {}
    for name in instances:
        cell = instances[name][0]
        if name in clock_tree:
            unit_of[name], class_of[name] = clock_unit, "clock tree"
        elif name_unit(name, named):
            unit_of[name] = name_unit(name, named)
            group = REGISTERS if kind(name) == "register" else "combinational"
            if unit_of[name] == SPARE_CELLS:
                class_of[name], spare_groups[name] = SPARE_CELLS, group
            else:
                class_of[name] = group
        elif kind(name) == "register":
            unit_of[name] = name_unit(name)
            class_of[name] = REGISTERS
            if unit_of[name] is None:
                fail(f"{label}: no unit for register {name}")
        elif kind(name) == "macro":
            size = re.search(r"\d+x\d+", cell)
            unit_of[name] = class_of[name] = f"{size.group(0) if size else cell} macros, both ports"
            if name_unit(name) is None:
                fail(f"{label}: no bank for macro {name}")
        elif kind(name) == "block":
            unit_of[name] = class_of[name] = "tiles"
        elif name not in outputs:
            unit_of[name], class_of[name] = NO_OUTPUT, "combinational"
        else:
            class_of[name] = "combinational"

    # ENDPOINTS
    # Every endpoint has one bit; a cone is the set of bits that a cell reaches.
    index, masks = {}, {}

    def endpoint(key, unit):
        if key not in index:
            index[key] = len(index)
            masks[unit] = masks.get(unit, 0) | (1 << index[key])
        return 1 << index[key]

    def endpoint_bits(load, pin):
        if load is None:
            return endpoint(("port", pin), TO_PORTS)
        what = kind(load)
        if what == "register":
            return endpoint(load, unit_of[load])
        if what == "macro":
            unit = "memory test" if base(pin) in BIST_PINS else name_unit(load)
            return endpoint((load, unit), unit)
        if what == "block":
            return endpoint(load, TO_TILES)
        if load in clock_tree:
            return endpoint(load, clock_unit)
        return None

    cones = {}

    def cone(name):
        if name in cones:
            if cones[name] is None:
                fail(f"{label}: combinational loop through {name}")
            return cones[name]
        cones[name] = None
        bits = 0
        for net in outputs.get(name, []):
            for load, pin in loads.get(net, []):
                reached = endpoint_bits(load, pin)
                bits |= reached if reached is not None else cone(load)
        cones[name] = bits
        return bits

    sys.setrecursionlimit(50000)
    for name in instances:
        if name in unit_of:
            continue
        bits = cone(name)
        counts = sorted(((bin(bits & mask).count("1"), unit) for unit, mask in masks.items()), reverse=True)
        counts = [entry for entry in counts if entry[0]]
        if not counts or (len(counts) > 1 and counts[0][0] == counts[1][0]):
            unit_of[name] = UNATTRIBUTED
        else:
            unit_of[name] = counts[0][1]

    # MACRO PORTS
    macros = [name for name in instances if kind(name) == "macro"]
    shared = 0
    for name in macros:
        pins = dict(instances[name][1])
        shared += all(net == pins.get(pin.replace("A_", "A_BIST_", 1))
                      for pin, net in pins.items() if base(pin) in SHARED_PINS)

    own_mw = sum(row["internal"] + row["switching"] + row["leakage"] for row in rows.values())
    return {"rows": rows, "unit": unit_of, "class": class_of, "group": {**class_of, **spare_groups},
            "figures": figures, "signoff_mw": signoff_mw,
            "own_mw": own_mw, "module": module, "ports": ports, "clock_ports": clock_ports,
            "tiles": [name for name in instances if kind(name) == "block"], "macros": macros, "shared": shared}


def account_release(name, tile_folder, tile_netlist, top_folder, top_netlist, liberty):
    tile = account_level(f"{name} tile", tile_folder, tile_netlist, liberty, TILE_UNITS, TILE_NAMED, {})
    if tile["tiles"] or tile["macros"]:
        fail(f"{name}: {tile_netlist} holds blocks or macros, which a tile does not")
    if abs(tile["own_mw"] - tile["signoff_mw"]) > TOLERANCE_MW:
        fail(f"{name}: the tile's instances add up to {tile['own_mw']:.3f} mW, "
             f"its report says {tile['signoff_mw']:.3f} mW")
    blocks = {tile["module"]: {"ports": tile["ports"], "clock ports": tile["clock_ports"]}}
    top = account_level(f"{name} top", top_folder, top_netlist, liberty, TOP_UNITS, TOP_NAMED, blocks)
    tiles_mw = len(top["tiles"]) * tile["own_mw"]
    if abs(top["own_mw"] + tiles_mw - top["signoff_mw"]) > TOLERANCE_MW:
        fail(f"{name}: the top's instances and {len(top['tiles'])} tiles add up to "
             f"{top['own_mw'] + tiles_mw:.3f} mW, its report says {top['signoff_mw']:.3f} mW")
    for level in (tile, top):
        unclassified = [instance for instance in level["rows"] if instance not in level["unit"]]
        if unclassified:
            fail(f"{name}: no unit for {unclassified[:3]}")
    return {"tile": tile, "top": top, "tiles_mw": tiles_mw}


# TABLES
def sums(level, key, leakage_apart=False):
    totals = {}
    for name, row in level["rows"].items():
        label = level[key][name]
        power = row["internal"] + row["switching"]
        if leakage_apart:
            totals["leakage"] = totals.get("leakage", 0.0) + row["leakage"]
        else:
            power += row["leakage"]
        totals[label] = totals.get(label, 0.0) + power
    totals.pop("tiles", None)
    return totals


# Rows in the given order, then any others, then the total.
def merged(columns, order):
    labels = [label for label in order if any(label in column for column in columns)]
    labels += sorted({label for column in columns for label in column} - set(labels))
    rows = [(label, [column.get(label, 0.0) for column in columns]) for label in labels]
    return rows + [("total", [sum(column.values()) for column in columns])]


# The share is of the last row, which is the total.
def table(title, heading, names, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "", f"   * - {heading}"]
    if len(names) == 1:
        lines += ["     - mW", "     - share"]
    else:
        lines += [f"     - {name} (mW)" for name in names] + ["     - change (mW)"]
    for label, values in rows:
        lines.append(f"   * - {label}")
        lines += [f"     - {value:.2f}" for value in values]
        if len(names) == 1:
            lines.append(f"     - {100 * values[0] / rows[-1][1][0]:.1f}%")
        else:
            lines.append(f"     - {round(values[1] - values[0], 2) + 0.0:+.2f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Power of a release by level, unit and class, from the sign-off command's power reports.",
        epilog=RULES, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--liberty", action="append", required=True, metavar="LIB",
                        help="typical corner Liberty of the cells and of each macro (repeat for each file)")
    parser.add_argument("--release", action="append", nargs=5, required=True,
                        metavar=("NAME", "TILE_REPORT", "TILE_NETLIST", "TOP_REPORT", "TOP_NETLIST"),
                        help="a release; a second one adds the later release and the change")
    arguments = parser.parse_args()
    if len(arguments.release) > 2:
        fail("at most two releases are compared")

    liberty = read_liberty(arguments.liberty)
    releases = [account_release(*release, liberty) for release in arguments.release]
    names = [release[0] for release in arguments.release]

    # BY LEVEL
    levels = []
    for release in releases:
        tile, top = release["tile"], release["top"]
        macros_mw = sum(row["internal"] + row["switching"] + row["leakage"]
                        for name, row in top["rows"].items() if name in top["macros"])
        parts = [("tile, one instance", tile["own_mw"]),
                 (f"tiles, {len(top['tiles'])} instances", release["tiles_mw"]),
                 ("top's own cells", top["own_mw"] - macros_mw),
                 (f"table macros, {len(top['macros'])} instances", macros_mw),
                 ("total", release["tiles_mw"] + top["own_mw"])]
        levels.append(parts)
    rows = [(label, [parts[i][1] for parts in levels]) for i, (label, _) in enumerate(levels[0])]
    print(table("Power by level", "part", names, rows))
    for name, release in zip(names, releases):
        print(f"Release {name}: sign-off's power_mw is {release['tile']['signoff_mw']:.2f} mW for the tile "
              f"and {release['top']['signoff_mw']:.2f} mW for the block.")
    print()

    # BY UNIT
    tile_order = [unit for unit, _ in TILE_UNITS] + [SPARE_CELLS, TO_PORTS, NO_OUTPUT, UNATTRIBUTED]
    print(table("Tile by unit", "unit", names, merged([sums(r["tile"], "unit") for r in releases], tile_order)))
    top_columns = [sums(r["top"], "unit") for r in releases]
    macro_rows = sorted({label for column in top_columns for label in column if label.endswith("both ports")},
                        reverse=True)
    top_order = ["link FIFOs", "packet decoders", "period prefetch", "offset banks", "period banks", *macro_rows,
                 "memory test", "status", "burst sync", "reset synchronizers", "wake and read slot",
                 TOP_UNITS[-1][0], SPARE_CELLS, TO_TILES, TO_PORTS, NO_OUTPUT, UNATTRIBUTED]
    print(table("Top's own cells and macros by unit", "unit", names, merged(top_columns, top_order)))

    # BY CLASS
    class_order = ["clock tree", REGISTERS, "combinational", SPARE_CELLS, *macro_rows, "leakage"]
    tile_classes = [sums(r["tile"], "class", True) for r in releases]
    top_classes = [sums(r["top"], "class", True) for r in releases]
    print(table("Tile by class", "class", names, merged(tile_classes, class_order)))
    print(table("Top's own cells and macros by class", "class", names, merged(top_classes, class_order)))
    block_classes = []
    for release, tile_class, top_class in zip(releases, tile_classes, top_classes):
        column = dict(top_class)
        for label, value in tile_class.items():
            column[label] = column.get(label, 0.0) + len(release["top"]["tiles"]) * value
        block_classes.append(column)
    print(table("Block by class, tiles included", "class", names, merged(block_classes, class_order)))

    # AGAINST THE REPORT'S GROUPS
    groups = [("clock tree", "clock_power_mw"), (REGISTERS, "sequential_power_mw"),
              ("combinational", "combinational_power_mw")]
    for name, release in zip(names, releases):
        for level in ("tile", "top"):
            account = sums(release[level], "group")
            text = ", ".join(f"{label} {account.get(label, 0.0):.2f} mW against {release[level]['figures'].get(key, math.nan):.2f}"
                             for label, key in groups)
            print(f"Release {name}, {level}, leakage included: {text}.")
        top = release["top"]
        print(f"Release {name}: the BIST port has the clock, enables and address of the functional port "
              f"at {top['shared']} of {len(top['macros'])} macros.")


if __name__ == "__main__":
    main()
