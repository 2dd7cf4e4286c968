#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CLOCK = "tclk"
CLOCK_MHZ = 150.0
STA_TOLERANCE = 0.01
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")

VOLTS = {"mV": 1e-3, "V": 1.0}
FARADS = {"ff": 1e-15, "pf": 1e-12}
WATTS = {"mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}


class Failure(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(r"""
    (?P<space>(?:\s|\\\r?\n)+)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>(?:[^\s(){}:;,"/\\]|/(?!\*))+)
""", re.S | re.X)


class Statement:
    def __init__(self, kind, name, args, start):
        self.kind = kind
        self.name = name
        self.args = args
        self.start = start
        self.close = None
        self.children = []

    def groups(self, name):
        return [child for child in self.children if child.kind == "group" and child.name == name]

    def attributes(self, name):
        return [child for child in self.children if child.kind != "group" and child.name == name]

    def walk(self):
        for child in self.children:
            yield child
            yield from child.walk()


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"line {line_of(text, position)}: unreadable text '{text[position:position + 20].split()[0]}'")
        if match.lastgroup in ("word", "string", "punct"):
            tokens.append((match.lastgroup, match.group(), match.start()))
        position = match.end()
    return tokens


def parse(text):
    """Top-level statements of a Liberty file, each with its offsets."""
    tokens = tokenize(text)
    index = 0

    def at(offset):
        return f"line {line_of(text, tokens[offset][2])}" if offset < len(tokens) else "end of file"

    def punct(offset, mark):
        return offset < len(tokens) and tokens[offset][0] == "punct" and tokens[offset][1] == mark

    def value(token):
        return token[1][1:-1] if token[0] == "string" else token[1]

    def body(parent):
        nonlocal index
        while True:
            if index == len(tokens):
                if parent:
                    raise Failure(f"the group {parent.name} at line {line_of(text, parent.start)} is not closed")
                return
            if punct(index, "}"):
                if not parent:
                    raise Failure(f"{at(index)}: '}}' closes no group")
                parent.close = tokens[index][2]
                index += 1
                return
            if tokens[index][0] != "word":
                raise Failure(f"{at(index)}: expected a name, found '{tokens[index][1]}'")
            name, start = tokens[index][1], tokens[index][2]
            index += 1
            if punct(index, ":"):
                index += 1
                if index == len(tokens) or tokens[index][0] == "punct":
                    raise Failure(f"{at(index)}: {name} has no value")
                statement = Statement("simple", name, [value(tokens[index])], start)
                index += 1
                if punct(index, ";"):
                    index += 1
            elif punct(index, "("):
                index += 1
                args = []
                while not punct(index, ")"):
                    if index == len(tokens) or tokens[index][0] == "punct":
                        raise Failure(f"{at(index)}: unreadable arguments of {name}")
                    args.append(value(tokens[index]))
                    index += 1
                    if punct(index, ","):
                        index += 1
                index += 1
                if punct(index, "{"):
                    index += 1
                    statement = Statement("group", name, args, start)
                    body(statement)
                else:
                    statement = Statement("complex", name, args, start)
                    if punct(index, ";"):
                        index += 1
            else:
                raise Failure(f"{at(index)}: {name} is neither an attribute nor a group")
            (parent.children if parent else top).append(statement)

    top = []
    body(None)
    return top


def only(found, what):
    if len(found) != 1:
        raise Failure(f"{what} is found {len(found)} times, not once")
    return found[0]


def number(text, what):
    try:
        result = float(text)
    except ValueError:
        raise Failure(f"{what} '{text}' is not a number")
    if not math.isfinite(result):
        raise Failure(f"{what} '{text}' is not a number")
    return result


def decimal(value):
    """Seven significant digits without an exponent."""
    places = max(0, 6 - math.floor(math.log10(value))) if value > 0 else 0
    return f"{value:.{places}f}"


def unit(text, scales, what):
    match = re.fullmatch(r"(1|10|100)([A-Za-z]+)", text)
    if not match or match[2] not in scales:
        raise Failure(f"{what} '{text}' is not understood")
    return int(match[1]) * scales[match[2]]


def library_of(statements):
    if [(statement.kind, statement.name) for statement in statements] != [("group", "library")]:
        raise Failure("the file does not hold exactly one library group")
    return statements[0]


def units_of(library):
    volts = unit(only(library.attributes("voltage_unit"), "voltage_unit").args[0], VOLTS, "voltage_unit")
    load = only(library.attributes("capacitive_load_unit"), "capacitive_load_unit")
    if load.kind != "complex" or len(load.args) != 2 or load.args[1].lower() not in FARADS:
        raise Failure(f"capacitive_load_unit ({', '.join(load.args)}) is not understood")
    farads = number(load.args[0], "capacitive_load_unit") * FARADS[load.args[1].lower()]
    if farads <= 0:
        raise Failure(f"capacitive_load_unit ({', '.join(load.args)}) is not understood")
    # The energy unit is the load unit times the voltage unit squared, as
    # OpenSTA takes it, so 1 mV with 1 fF is 1e-21 J.
    watts = unit(only(library.attributes("leakage_power_unit"), "leakage_power_unit").args[0], WATTS, "leakage_power_unit")
    return farads * volts * volts, watts


def clock_pin(cell):
    pins = [statement for statement in cell.walk() if statement.kind == "group" and statement.name == "pin" and CLOCK in statement.args]
    pin = only(pins, f"the pin {CLOCK} of the cell {cell.args[0]}")
    if pin not in cell.children or pin.args != [CLOCK]:
        raise Failure(f"the pin {CLOCK} is not a pin group of its own in the cell")
    direction = only(pin.attributes("direction"), f"the direction of {CLOCK}").args[0]
    if direction != "input":
        raise Failure(f"the pin {CLOCK} is an {direction}, not an input")
    return pin


# SIGN-OFF REPORTS
class Report:
    def __init__(self, path):
        self.path = Path(path)
        self.label = f"{self.path.absolute().parent.name}/{self.path.name}"
        try:
            report = json.loads(self.path.read_text())
        except (OSError, ValueError) as error:
            raise Failure(f"cannot read the report {path}: {error}")
        check = (report.get("checks") or {}).get("power") or {}
        if check.get("status") != "pass":
            raise Failure(f"{self.label}: the power check is {check.get('status', 'missing')}, not pass")
        figures = report.get("figures") or {}
        for name in FIGURES:
            if not isinstance(figures.get(name), (int, float)) or isinstance(figures[name], bool) \
                    or not math.isfinite(figures[name]) or figures[name] < 0:
                raise Failure(f"{self.label}: no figure {name}")
        self.top = report.get("top")
        self.total, self.internal, self.switching, self.leakage = (float(figures[name]) for name in FIGURES)

        items = {item.get("name"): item.get("text", "") for item in check.get("items") or []}
        corner = re.search(r"\bcorner (\S+)$", items.get("total", ""))
        if not corner:
            raise Failure(f"{self.label}: the power check names no corner")
        self.corner = corner[1]
        period = re.search(r"signs it off at ([\d.]+) ns", items.get(f"period/{CLOCK}", ""))
        if not period:
            raise Failure(f"{self.label}: the power check states no period of {CLOCK}")
        self.clock_mhz = 1e3 / float(period[1])
        counted = [re.fullmatch(r"each (\S+) counts with the (\S+) mW of its own run", note) for note in check.get("notes") or []]
        self.blocks = dict(match.groups() for match in counted if match)

    def unsplit_mw(self):
        """Power that the run counts from other runs, outside its internal, switching and leakage figures."""
        return self.total - self.internal - self.switching - self.leakage


def block_power(report, block_paths):
    """(dynamic mW, leakage mW, blocks text) of the level with every block that it counts from its own run."""
    # A block counted from its own run enters only power_mw and the macro
    # group, so the level's internal, switching and leakage figures leave it
    # out and the block's report gives its split.
    tolerance = 1e-6 * report.total
    dynamic = report.internal + report.switching
    leakage = report.leakage
    blocks = [Report(path) for path in block_paths]
    named = {block.top: block for block in blocks}
    if len(named) != len(blocks) or set(named) != set(report.blocks):
        raise Failure(f"{report.label} counts {', '.join(sorted(report.blocks)) or 'no block'} from their own runs, "
                      f"and reports of {', '.join(sorted(named)) or 'no block'} are given")
    if len(blocks) > 1:
        raise Failure(f"{report.label} counts several blocks from their own runs, whose shares its figures do not tell apart")
    if not blocks:
        if abs(report.unsplit_mw()) > tolerance:
            raise Failure(f"{report.label}: power_mw differs from the sum of its internal, switching and leakage figures "
                          f"by {report.unsplit_mw():.4f} mW, and no block report is given")
        return dynamic, leakage, ""

    block = blocks[0]
    if block.blocks or abs(block.unsplit_mw()) > 1e-6 * block.total:
        raise Failure(f"{block.label}: its power_mw is not its internal, switching and leakage figures")
    if f"{block.total:.4g}" != report.blocks[block.top]:
        raise Failure(f"{report.label} counts {block.top} at {report.blocks[block.top]} mW, {block.label} gives {block.total:.4g} mW")
    if block.corner != report.corner:
        raise Failure(f"{block.label} is at the corner {block.corner}, {report.label} at {report.corner}")
    copies = report.unsplit_mw() / block.total
    if round(copies) < 1 or abs(copies - round(copies)) > 1e-3:
        raise Failure(f"{report.label}: the power outside its own figures is {copies:.4f} times that of {block.top}")
    copies = round(copies)
    dynamic += copies * (block.internal + block.switching)
    leakage += copies * block.leakage
    if abs(dynamic + leakage - report.total) > tolerance:
        raise Failure(f"{report.label}: {dynamic + leakage:.4f} mW found, power_mw is {report.total:.4f} mW")
    return dynamic, leakage, f" with {copies} x {block.label}"


# CHECK IN OPENSTA
def sta_power(view, cell):
    """(internal, switching, leakage, total) in W of one instance of the cell with the clock at CLOCK_MHZ."""
    with tempfile.TemporaryDirectory() as folder:
        netlist = Path(folder) / "bench.v"
        netlist.write_text(f"module power_bench ({CLOCK});\n  input {CLOCK};\n  {cell} u_block (.{CLOCK}({CLOCK}));\nendmodule\n")
        script = Path(folder) / "power.tcl"
        script.write_text(f"read_liberty {{{Path(view).absolute()}}}\n"
                          f"puts \"LIB CELLS [llength [get_lib_cells */{cell}]]\"\n"
                          f"read_verilog {{{netlist}}}\n"
                          "link_design power_bench\n"
                          f"create_clock -name {CLOCK} -period {1e3 / CLOCK_MHZ:.6f} [get_ports {CLOCK}]\n"
                          "report_power -digits 6\n")
        try:
            run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                                 capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Failure(f"OpenSTA did not run: {error}")
    log = run.stdout + run.stderr
    total = re.search(r"^Total((?:\s+\S+){4})", log, re.M)
    if run.returncode or re.search(r"^(Error|Warning)", log, re.M) or "LIB CELLS 1\n" not in log or not total:
        raise Failure("OpenSTA does not read the view as expected:\n" + log.strip())
    return [number(field, "report_power") for field in total[1].split()]


# ANNOTATION
def main():
    parser = argparse.ArgumentParser(description=f"Add a level's signed-off power to its typical Liberty view, charged to {CLOCK}.")
    parser.add_argument("view", help="typical-corner Liberty view")
    parser.add_argument("report", help="the level's sign-off report.json")
    parser.add_argument("--block", action="append", default=[], metavar="REPORT",
                        help="report.json of a block that the level counts from its own run")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    report = Report(options.report)
    if abs(report.clock_mhz / CLOCK_MHZ - 1) > 0.01:
        raise Failure(f"{report.label} signs {CLOCK} off at {report.clock_mhz:.2f} MHz, not {CLOCK_MHZ:g} MHz")
    dynamic_mw, leakage_mw, blocks = block_power(report, options.block)

    try:
        text = Path(options.view).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {options.view}: {error}")
    library = library_of(parse(text))
    joules, watts = units_of(library)
    cell = only(library.groups("cell"), "a cell group in the library")
    if cell.args != [report.top]:
        raise Failure(f"the view's cell is {', '.join(cell.args)}, the report's level {report.top}")

    # Corner of the view against the report's
    corner = re.fullmatch(r"\w+?_(\d+)p(\d+)V_(m?)(\d+)C", report.corner)
    if not corner:
        raise Failure(f"the corner {report.corner} is not understood")
    volts = float(f"{corner[1]}.{corner[2]}")
    celsius = -float(corner[4]) if corner[3] else float(corner[4])
    if number(only(library.attributes("nom_voltage"), "nom_voltage").args[0], "nom_voltage") != volts \
            or number(only(library.attributes("nom_temperature"), "nom_temperature").args[0], "nom_temperature") != celsius:
        raise Failure(f"the view is not at the corner {report.corner} of {report.label}")

    # Power already in the view
    pin = clock_pin(cell)
    carried = [statement.name for statement in cell.walk() if statement.name in ("internal_power", "leakage_power", "cell_leakage_power")]
    if carried:
        raise Failure(f"the cell already has {', '.join(sorted(set(carried)))}")

    supplies = [group.args for group in cell.groups("pg_pin")
                if [attribute.args for attribute in group.attributes("pg_type")] == [["primary_power"]]]
    if len(supplies) > 1 or any(len(args) != 1 for args in supplies):
        raise Failure(f"the cell has {len(supplies)} primary power pins, so the supply of {CLOCK}'s power is not known")
    supply = f'  related_pg_pin : "{supplies[0][0]}";\n' if supplies else ""

    leakage = leakage_mw * 1e-3 / watts
    energy = dynamic_mw * 1e-3 / (CLOCK_MHZ * 1e6) / joules
    leakage_text, energy_text = decimal(leakage), decimal(energy)

    # Insertions
    first_group = next(child for child in cell.children if child.kind == "group")
    cell_at = text.rfind("\n", 0, first_group.start) + 1
    indent = text[cell_at:first_group.start]
    if indent.strip():
        raise Failure(f"line {line_of(text, first_group.start)}: the cell's first group does not begin its line")
    comment = (f"/* Power from {report.label}{blocks}: the sign-off command's workload power at the typical corner "
               f"({report.corner}), {report.total:.3f} mW, all but the leakage charged to the rising edge of {CLOCK} "
               f"at {CLOCK_MHZ:g} MHz. */")
    cell_text = f"{indent}{comment}\n{indent}cell_leakage_power : {leakage_text};\n"

    pin_at = text.rfind("\n", 0, pin.close) + 1
    if text[pin_at:pin.close].strip():
        raise Failure(f"line {line_of(text, pin.close)}: the pin {CLOCK} does not close on a line of its own")
    inner = text[pin_at:pin.close] + "  "
    pin_text = "".join(f"{inner}{line}" for line in (
        "internal_power() {\n", supply,
        "  rise_power(scalar) {\n", f'    values("{energy_text}");\n', "  }\n",
        "  fall_power(scalar) {\n", '    values("0");\n', "  }\n",
        "}\n") if line)

    if pin_at < cell_at:
        raise Failure(f"the pin {CLOCK} comes before the cell's first group")
    result = text[:cell_at] + cell_text + text[cell_at:pin_at] + pin_text + text[pin_at:]

    # Reparse
    try:
        check_library = library_of(parse(result))
        check_cell = only(check_library.groups("cell"), "a cell group in the library")
        check_pin = clock_pin(check_cell)
        read_leakage = only(check_cell.attributes("cell_leakage_power"), "cell_leakage_power").args
        power = only(check_pin.groups("internal_power"), f"internal_power of {CLOCK}")
        rise = only(only(power.groups("rise_power"), "rise_power").attributes("values"), "values of rise_power").args
        fall = only(only(power.groups("fall_power"), "fall_power").attributes("values"), "values of fall_power").args
    except Failure as error:
        raise Failure(f"the annotated view does not reparse: {error}")
    if read_leakage != [leakage_text] or rise != [energy_text] or fall != ["0"]:
        raise Failure("the annotated view reads back other figures")

    output = Path(options.output)
    partial = output.with_name(output.name + ".partial")
    partial.write_text(result)
    try:
        _, _, leaked, total = sta_power(partial, report.top)
        expected = (dynamic_mw + leakage_mw) * 1e-3
        if abs(total - expected) > STA_TOLERANCE * expected or abs(leaked - leakage_mw * 1e-3) > STA_TOLERANCE * leakage_mw * 1e-3:
            raise Failure(f"OpenSTA gives {total * 1e3:.4f} mW ({leaked * 1e3:.4f} mW leakage) for one {report.top} "
                          f"with {CLOCK} at {CLOCK_MHZ:g} MHz, the report {expected * 1e3:.4f} mW ({leakage_mw:.4f} mW)")
        os.replace(partial, output)
    finally:
        partial.unlink(missing_ok=True)

    print(f"{output}: {report.top} {dynamic_mw:.4f} mW dynamic ({energy_text} in {joules:g} J a {CLOCK} cycle) "
          f"and {leakage_mw:.4f} mW leakage ({leakage_text} x {watts:g} W) from {report.label}{blocks}; "
          f"OpenSTA gives {total * 1e3:.4f} mW at {CLOCK_MHZ:g} MHz ({(total - expected) * 1e3:+.4f} mW)")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        sys.exit(f"liberty_power: {error}")
