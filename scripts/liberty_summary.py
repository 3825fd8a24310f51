#!/usr/bin/env python3
import argparse
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
CLOCKS = ("clk", "pclk")
INTERFACES = (
    ("Sample stream", r"s_axis_.*"),
    ("Report stream", r"m_axis_.*"),
    ("APB", r"apb_.*"),
    ("Scan", r"scan_.*|test_mode"),
    ("Resets", r"rst_n|presetn"),
)

# A group or timing type missing here fails the summary, so that a new kind of arc is never skipped unseen.
LIBRARY_GROUPS = {"lu_table_template", "type", "cell"}
CELL_GROUPS = {"pg_pin", "pin", "bus"}
PIN_GROUPS = {"timing"}
TABLE_GROUPS = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}
SETUP_TYPES = {"setup_rising", "recovery_rising"}
HOLD_TYPES = {"hold_rising", "removal_rising"}
OUTPUT_TYPES = {"rising_edge"}
TREE_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}
CLOCK_CHECK_TYPES = {"min_pulse_width", "minimum_period"}


class LibertyError(Exception):
    pass


# PARSER
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " \n", text)
    tokens = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        tokens.append((match.group(0), line))
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


class Parser:
    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.position = 0

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise LibertyError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("file ends inside a group")
        return self.tokens[self.position][0]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            self.fail(f"expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def arguments(self):
        self.take("(")
        values = []
        while self.peek() != ")":
            value = self.take()
            if value in "(){}:;":
                self.fail(f"unparsed token {value!r} in a list of values")
            values.append(unquote(value))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        return values

    def body(self, group):
        while True:
            name = self.take()
            if name == "}":
                return
            if name in "(){}:;,":
                self.fail(f"unparsed token {name!r} in {group.kind}")
            line = self.tokens[self.position - 1][1]
            if self.peek() == ":":
                self.take(":")
                value = self.take()
                if value in "(){}:;,":
                    self.fail(f"attribute {name} has no value")
                self.take(";")
                group.attributes[name] = unquote(value)
            elif self.peek() == "(":
                values = self.arguments()
                if self.peek() == "{":
                    self.take("{")
                    child = Group(name, values, line)
                    self.body(child)
                    group.groups.append(child)
                else:
                    self.take(";")
                    group.complex[name] = values
            else:
                self.fail(f"unparsed statement {name} {self.peek()}")


def parse(path):
    if not os.path.isfile(path):
        raise LibertyError(f"{path}: file missing")
    parser = Parser(path, tokenize(open(path, errors="replace").read()))
    if parser.take() != "library":
        parser.fail("the file does not begin with a library group")
    library = Group("library", parser.arguments(), parser.tokens[0][1])
    parser.take("{")
    parser.body(library)
    if parser.position != len(parser.tokens):
        parser.fail("text after the library group")
    return library


# TABLES
def numbers(text, where):
    try:
        return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]
    except ValueError:
        raise LibertyError(f"{where}: unreadable numbers {text[:40]!r}")


def templates(library, path):
    result = {}
    for group in library.find("lu_table_template"):
        variables = [group.attributes.get(f"variable_{axis}") for axis in (1, 2, 3)]
        if variables[2] is not None:
            raise LibertyError(f"{path}:{group.line}: template {group.args[0]} has three variables")
        axes = []
        for axis, variable in enumerate(variables[:2], start=1):
            if variable is None:
                continue
            index = group.complex.get(f"index_{axis}")
            axes.append((variable, numbers(index[0], f"{path}:{group.line}") if index else None))
        result[group.args[0]] = axes
    return result


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < point:
        upper += 1
    lower = upper - 1
    fraction = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + fraction * (values[upper] - values[lower])


def evaluate(table, library_templates, point, where):
    name = table.args[0] if table.args else ""
    flat = []
    for row in table.complex.get("values", []):
        flat.extend(numbers(row, where))
    if not flat:
        raise LibertyError(f"{where}: table {table.kind} has no values")
    if name == "scalar":
        if len(flat) != 1:
            raise LibertyError(f"{where}: scalar table {table.kind} holds {len(flat)} values")
        return flat[0]
    if name not in library_templates:
        raise LibertyError(f"{where}: table {table.kind} uses unknown template {name!r}")
    axes = []
    for number, (variable, index) in enumerate(library_templates[name], start=1):
        if f"index_{number}" in table.complex:
            index = numbers(table.complex[f"index_{number}"][0], where)
        if index is None:
            raise LibertyError(f"{where}: table {table.kind} has no index_{number}")
        if variable not in point:
            raise LibertyError(f"{where}: table {table.kind} varies with {variable}, which the summary does not set")
        axes.append((index, point[variable]))
    expected = 1
    for index, _ in axes:
        expected *= len(index)
    if len(flat) != expected:
        raise LibertyError(f"{where}: table {table.kind} holds {len(flat)} values for {expected} index points")
    if len(axes) == 1:
        return interpolate(axes[0][0], flat, axes[0][1])
    (first, first_point), (second, second_point) = axes
    width = len(second)
    rows = [interpolate(second, flat[row * width:(row + 1) * width], second_point) for row in range(len(first))]
    return interpolate(first, rows, first_point)


# ARCS
def cell_pins(cell, path):
    pins = []
    for group in cell.groups:
        if group.kind not in CELL_GROUPS:
            raise LibertyError(f"{path}:{group.line}: unparsed group {group.kind} in cell {cell.args[0]}")
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            for member in group.groups:
                if member.kind != "pin":
                    raise LibertyError(f"{path}:{member.line}: unparsed group {member.kind} in bus {group.args[0]}")
                pins.append(member)
    return pins


def condition(library, name, path):
    try:
        return float(library.attributes[name])
    except (KeyError, ValueError):
        raise LibertyError(f"{path}: no numeric {name} in the library")


def read_view(path, transition, load):
    library = parse(path)
    for group in library.groups:
        if group.kind not in LIBRARY_GROUPS:
            raise LibertyError(f"{path}:{group.line}: unparsed group {group.kind} in the library")
    if library.attributes.get("time_unit") != "1ns":
        raise LibertyError(f"{path}: time unit {library.attributes.get('time_unit')!r}, not 1ns")
    if library.complex.get("capacitive_load_unit") != ["1", "pF"]:
        raise LibertyError(f"{path}: capacitive load unit {library.complex.get('capacitive_load_unit')}, not 1 pF")
    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, expected one")
    cell = cells[0]
    library_templates = templates(library, path)
    point = {
        "input_net_transition": transition,
        "related_pin_transition": transition,
        "constrained_pin_transition": transition,
        "total_output_net_capacitance": load,
    }

    view = {
        "cell": cell.args[0],
        "voltage": condition(library, "nom_voltage", path),
        "temperature": condition(library, "nom_temperature", path),
        "arcs": [],
        "pins": set(),
    }
    for pin in cell_pins(cell, path):
        name = pin.args[0]
        view["pins"].add(name)
        for timing in pin.groups:
            where = f"{path}:{timing.line}"
            if timing.kind not in PIN_GROUPS:
                raise LibertyError(f"{where}: unparsed group {timing.kind} in pin {name}")
            kind = timing.attributes.get("timing_type", "combinational")
            known = SETUP_TYPES | HOLD_TYPES | OUTPUT_TYPES | TREE_TYPES | CLOCK_CHECK_TYPES
            if kind not in known:
                raise LibertyError(f"{where}: unparsed timing type {kind} on pin {name}")
            tables = {}
            for table in timing.groups:
                if table.kind not in TABLE_GROUPS:
                    raise LibertyError(f"{where}: unparsed group {table.kind} in a timing group of {name}")
                tables[table.kind] = table
            if kind in CLOCK_CHECK_TYPES:
                continue
            if kind in OUTPUT_TYPES | TREE_TYPES:
                delays = [tables[key] for key in ("cell_rise", "cell_fall") if key in tables]
            else:
                delays = [tables[key] for key in ("rise_constraint", "fall_constraint") if key in tables]
            if not delays:
                raise LibertyError(f"{where}: {kind} on {name} has no delay or constraint table")
            values = [evaluate(table, library_templates, point, where) for table in delays]
            related = timing.attributes.get("related_pin", name)
            view["arcs"].append((name, related, kind, min(values), max(values)))
    return view


# SUMMARY
def summarize(view):
    clocks = {}
    for clock in CLOCKS:
        earliest = [arc[3] for arc in view["arcs"] if arc[0] == clock and arc[2] == "min_clock_tree_path"]
        latest = [arc[4] for arc in view["arcs"] if arc[0] == clock and arc[2] == "max_clock_tree_path"]
        if not earliest or not latest:
            raise LibertyError(f"clock {clock} has no clock tree path in cell {view['cell']}")
        clocks[clock] = (min(earliest), max(latest))

    ports = {}
    silent = set(view["pins"]) - set(CLOCKS)
    for label, pattern in INTERFACES:
        members = [pin for pin in view["pins"] if re.fullmatch(pattern, pin)]
        if not members:
            raise LibertyError(f"no pin matches the {label} interface ({pattern})")
        for arc in view["arcs"]:
            name, related, kind, low, high = arc
            if name not in members:
                continue
            silent.discard(name)
            entry = ports.setdefault((label, related), {"setup": [], "hold": [], "latest": [], "earliest": []})
            if kind in SETUP_TYPES:
                entry["setup"].append(high)
            elif kind in HOLD_TYPES:
                entry["hold"].append(high)
            elif kind in OUTPUT_TYPES:
                entry["latest"].append(high)
                entry["earliest"].append(low)
    unmatched = [pin for pin in view["pins"]
                 if pin not in CLOCKS and not any(re.fullmatch(pattern, pin) for _, pattern in INTERFACES)]
    if unmatched:
        raise LibertyError(f"pins in no interface: {', '.join(sorted(unmatched))}")
    return clocks, ports, silent


def bus_names(pins):
    groups = {}
    for pin in pins:
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin)
        if match:
            groups.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            groups.setdefault(pin, None)
    names = []
    for name, bits in sorted(groups.items()):
        if bits is None:
            names.append(f"``{name}``")
        else:
            names.append(f"``{name}[{max(bits)}:{min(bits)}]``" if len(bits) == max(bits) - min(bits) + 1 else
                         f"``{name}`` ({len(bits)} bits)")
    return names


def figure(values, pick):
    return f"{pick(values):.3f}" if values else "none"


def table_rows(rows):
    lines = []
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def report(folder, label, transition, load, out):
    views = {}
    for corner in CORNERS:
        views[corner] = read_view(os.path.join(folder, f"ketch_tsd_{corner}.lib"), transition, load)
    first = views[CORNERS[0]]
    for corner, view in views.items():
        if view["cell"] != first["cell"] or view["pins"] != first["pins"]:
            raise LibertyError(f"the {corner} view has another cell or pin set than the {CORNERS[0]} view")

    summaries = {corner: summarize(view) for corner, view in views.items()}
    pairs = set(summaries[CORNERS[0]][1])
    for corner in CORNERS[1:]:
        if set(summaries[corner][1]) != pairs:
            raise LibertyError(f"the {corner} view times other interface and clock pairs than the {CORNERS[0]} view")
    strange = sorted(clock for _, clock in pairs if clock not in CLOCKS)
    if strange:
        raise LibertyError(f"port arcs related to {', '.join(strange)}, which is not a clock of the block")

    def corner_name(corner):
        view = views[corner]
        return f"{corner} ({view['voltage']:.2f} V, {view['temperature']:.0f} C)"

    print(f".. list-table:: Clock insertion delay, {label} (ns)", file=out)
    print("   :header-rows: 1", file=out)
    print("", file=out)
    rows = [("Clock", "Corner", "Earliest sink", "Latest sink")]
    for clock in CLOCKS:
        for corner in CORNERS:
            earliest, latest = summaries[corner][0][clock]
            rows.append((f"``{clock}``", corner_name(corner), f"{earliest:.3f}", f"{latest:.3f}"))
    print("\n".join(table_rows(rows)), file=out)
    print("", file=out)

    print(f".. list-table:: Port timing, worst pin of each interface, {label} (ns)", file=out)
    print("   :header-rows: 1", file=out)
    print("", file=out)
    rows = [("Interface", "Clock", "Corner", "Input setup", "Input hold", "Clock to output, latest",
             "Clock to output, earliest")]
    for interface, _ in INTERFACES:
        for clock in CLOCKS:
            if (interface, clock) not in pairs:
                continue
            for corner in CORNERS:
                entry = summaries[corner][1][(interface, clock)]
                rows.append((interface, f"``{clock}``", corner_name(corner), figure(entry["setup"], max),
                             figure(entry["hold"], max), figure(entry["latest"], max), figure(entry["earliest"], min)))
    print("\n".join(table_rows(rows)), file=out)
    print("", file=out)

    silent = summaries[CORNERS[0]][2]
    print(f"Read from ``ketch_tsd_{{{','.join(CORNERS)}}}.lib`` at {transition:g} ns of transition on every input"
          f" and clock pin and {load * 1000:g} fF on every output. Pins without an arc:"
          f" {', '.join(bus_names(silent)) or 'none'}.", file=out)


def main(argv):
    parser = argparse.ArgumentParser(description="Clock insertion and port timing of one revision's Liberty views.")
    parser.add_argument("views", help="folder with ketch_tsd_slow.lib, ketch_tsd_typ.lib and ketch_tsd_fast.lib")
    parser.add_argument("--label", default=None, help="revision name for the table titles")
    parser.add_argument("--transition", type=float, default=0.1, help="transition on input and clock pins, ns")
    parser.add_argument("--load", type=float, default=0.010, help="load on output pins, pF")
    arguments = parser.parse_args(argv)
    label = arguments.label or os.path.basename(os.path.normpath(arguments.views))
    try:
        report(arguments.views, label, arguments.transition, arguments.load, sys.stdout)
    except LibertyError as error:
        print(f"liberty_summary: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
