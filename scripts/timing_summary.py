#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

MODES = (("func", "Functional mode"), ("shift", "Shift mode"))
CORNERS = (("slow", "slow_1p08V_125C", "slow"), ("typ", "typ_1p20V_25C", "typical"),
           ("fast", "fast_1p32V_m40C", "fast"))
REVISIONS = {"base": "the base block", "derot": "revision B"}
WORST_COUNT = 3
COUNT_WORDS = {1: "one", 2: "two", 3: "three", 4: "four", 5: "five"}

# Buffers by the repair's instance names and by cell. Port buffers (input*, output*) and hold delay cells count too.
BUFFER_INSTANCE = re.compile(r"(rebuffer|load_slew|fanout|split|wire|hold|input|output)\d+")
BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate)\w*")

KNOWN_TEXT = [re.compile(pattern) for pattern in (
    r"clock \S+ \((rise|fall) edge\)", r"clock source latency", r"clock network delay \((propagated|ideal)\)",
    r"clock uncertainty", r"clock reconvergence pessimism", r"library (setup|hold|recovery|removal) time",
    r"data arrival time", r"data required time", r"slack \((MET|VIOLATED)\)", r"(max|min)_delay",
    r"(input|output) external delay")]


class SummaryError(Exception):
    pass


# TIMING REPORTS

class Line:
    def __init__(self, number, values, text):
        self.number = number
        self.fanout = values.get("Fanout")
        self.cap = values.get("Cap")
        self.delay = values.get("Delay")
        self.time = values.get("Time")
        self.text = text
        self.pin = self.cell = None
        match = re.fullmatch(r"(\S+) \(([^()\s]+)\)", text)
        if match and ("/" in match.group(1) or match.group(2) in ("in", "out")):
            self.pin, self.cell = match.groups()

    @property
    def instance(self):
        if self.cell in ("in", "out"):
            return self.pin
        return self.pin.rsplit("/", 1)[0]

    @property
    def is_port(self):
        return self.cell in ("in", "out")


class TimingPath:
    def __init__(self, source, number):
        self.source = source
        self.number = number
        self.startpoint = self.endpoint = self.group = self.kind = None
        self.columns = None
        self.lines = []
        self.slack = None

    def where(self):
        return f"{self.source}:{self.number}"


def split_numbers(text):
    tokens = text.split()
    numbers = []
    while tokens and re.fullmatch(r"-?\d+(\.\d+)?", tokens[0]):
        numbers.append(tokens.pop(0))
    return numbers, " ".join(tokens)


def read_paths(path):
    if not path.is_file():
        raise SummaryError(f"{path}: missing")
    paths = []
    current = None
    description = False
    for number, raw in enumerate(path.read_text(errors="replace").splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        if line.startswith("Startpoint:"):
            if current is not None and current.slack is None:
                raise SummaryError(f"{current.where()}: path ends without a slack line")
            current = TimingPath(path, number)
            paths.append(current)
            current.startpoint = point_name(line[len("Startpoint:"):])
            description = True
            continue
        if current is None:
            raise SummaryError(f"{path}:{number}: line before the first path: {line}")
        if line.startswith("Endpoint:"):
            current.endpoint = point_name(line[len("Endpoint:"):])
            description = True
        elif line.startswith("(") and description:
            description = False
        elif line.startswith("Path Group:"):
            current.group = line.split(":", 1)[1].strip()
            description = False
        elif line.startswith("Path Type:"):
            current.kind = line.split(":", 1)[1].strip()
        elif line.split()[-1] == "Description":
            current.columns = line.split()[:-1]
            if not {"Delay", "Time"} <= set(current.columns):
                raise SummaryError(f"{path}:{number}: unknown column header: {line}")
        elif re.fullmatch(r"-+", line):
            continue
        elif current.columns is None:
            raise SummaryError(f"{path}:{number}: unparsed line: {line}")
        elif current.slack is not None:
            raise SummaryError(f"{path}:{number}: line after the slack of its path: {line}")
        else:
            numbers, text = split_numbers(line)
            if len(numbers) > len(current.columns):
                raise SummaryError(f"{path}:{number}: more figures than columns: {line}")
            values = dict(zip(current.columns[len(current.columns) - len(numbers):], map(float, numbers)))
            if text[:2] in ("^ ", "v "):
                text = text[2:]
            entry = Line(number, values, text)
            if entry.pin is None and not any(pattern.fullmatch(text) for pattern in KNOWN_TEXT):
                raise SummaryError(f"{path}:{number}: unparsed line: {line}")
            if entry.time is None:
                raise SummaryError(f"{path}:{number}: no time on the line: {line}")
            current.lines.append(entry)
            if text.startswith("slack ("):
                current.slack = entry.time
    if not paths:
        raise SummaryError(f"{path}: no path in the report")
    if paths[-1].slack is None:
        raise SummaryError(f"{paths[-1].where()}: path ends without a slack line (report cut short)")
    for timing_path in paths:
        if None in (timing_path.endpoint, timing_path.group, timing_path.kind):
            raise SummaryError(f"{timing_path.where()}: path without an endpoint, group or type")
    return paths


def point_name(text):
    text = text.strip()
    match = re.fullmatch(r"(\S+)(?: \((.*)\))?", text)
    if not match:
        raise SummaryError(f"unparsed start or end point: {text}")
    return match.group(1)


# PATH ANALYSIS

class PathFacts:
    pass


def analyse(timing_path, tolerance):
    lines = timing_path.lines
    texts = [line.text for line in lines]
    if "data arrival time" not in texts or "data required time" not in texts:
        raise SummaryError(f"{timing_path.where()}: no data arrival or required time")
    arrival_end = texts.index("data arrival time")
    required_end = texts.index("data required time", arrival_end)
    arrival = lines[:arrival_end]
    required = lines[arrival_end + 1:required_end]

    # Times add up
    for section in (arrival, required):
        previous = 0.0
        for line in section:
            if line.delay is not None and abs(previous + line.delay - line.time) > tolerance:
                raise SummaryError(f"{timing_path.source}:{line.number}: time {line.time} does not follow "
                                   f"{previous} plus {line.delay}")
            previous = line.time
    slack = lines[required_end].time - lines[arrival_end].time
    if timing_path.kind == "min":
        slack = -slack
    if abs(slack - timing_path.slack) > tolerance:
        raise SummaryError(f"{timing_path.where()}: slack {timing_path.slack} does not follow from the arrival and "
                           "required times")

    facts = PathFacts()
    facts.path = timing_path
    facts.slack = timing_path.slack

    # Launch
    launch_edge = next((line.time for line in arrival if line.text.startswith("clock ") and "edge)" in line.text),
                       None)
    external = next((index for index, line in enumerate(arrival) if line.text == "input external delay"), None)
    if external is not None:
        if external == 0:
            raise SummaryError(f"{timing_path.where()}: input delay without a clock before it")
        launch_time = arrival[external - 1].time
        data_start = external
    else:
        start_index = next((index for index, line in enumerate(arrival)
                            if line.pin and line.instance == timing_path.startpoint), None)
        if start_index is None or start_index + 1 >= len(arrival):
            raise SummaryError(f"{timing_path.where()}: no line of startpoint {timing_path.startpoint}")
        launch_time = arrival[start_index].time
        data_start = start_index + 1
    end_line = arrival[-1]
    if end_line.pin is None or end_line.instance != timing_path.endpoint:
        raise SummaryError(f"{timing_path.where()}: last arrival line is not endpoint {timing_path.endpoint}")

    # Capture
    capture_edge = next((line.time for line in required if line.text.startswith("clock ") and "edge)" in line.text),
                        None)
    capture_time = None
    facts.reference_pin = False
    network = [line for line in required if line.text.startswith("clock network delay")]
    if network:
        capture_time = network[0].time
    else:
        clock_lines = []
        for line in required:
            if line.pin is None and not line.text.startswith("clock ") or line.text in (
                    "clock uncertainty", "clock reconvergence pessimism"):
                break
            if line.pin:
                clock_lines.append(line)
        own = [line for line in clock_lines if not line.is_port and line.instance == timing_path.endpoint]
        if own:
            capture_time = own[0].time
        elif clock_lines and capture_edge is not None:
            capture_time = clock_lines[-1].time
            facts.reference_pin = True
    facts.skew = None
    if None not in (launch_edge, capture_edge, capture_time):
        facts.skew = (capture_time - capture_edge) - (launch_time - launch_edge)
    facts.reference_pin = facts.reference_pin or external is not None

    # Data path stages
    data = arrival[data_start:]
    facts.data_delay = end_line.time - launch_time
    facts.launch_delay = 0.0
    stages = []
    for position, line in enumerate(data):
        if line.delay is None:
            raise SummaryError(f"{timing_path.source}:{line.number}: data path line without a delay")
        if line.pin is None:
            if line.text != "input external delay":
                raise SummaryError(f"{timing_path.source}:{line.number}: unexpected line in the data path")
            facts.launch_delay += line.delay
        elif position == len(data) - 1:
            continue
        elif line.is_port or line.instance == timing_path.startpoint and not stages:
            facts.launch_delay += line.delay
            if not line.is_port:
                stages.append(("launch", line))
        else:
            if stages and stages[-1][1].pin and stages[-1][1].instance == line.instance and stages[-1][0] != "launch":
                raise SummaryError(f"{timing_path.source}:{line.number}: input pins are listed, which this "
                                   "script does not read")
            kind = "buffer" if BUFFER_INSTANCE.fullmatch(line.instance) or BUFFER_CELL.fullmatch(line.cell) \
                else "logic"
            stages.append((kind, line))
    shares = {"launch": facts.launch_delay, "logic": 0.0, "buffer": 0.0}
    for kind, line in stages:
        if kind != "launch":
            shares[kind] += line.delay
    # The wire into the endpoint goes with the stage that drives it.
    last_kind = stages[-1][0] if stages else "launch"
    shares[last_kind] += end_line.delay or 0.0
    if abs(sum(shares.values()) - facts.data_delay) > tolerance * (len(data) + 2):
        raise SummaryError(f"{timing_path.where()}: stage delays do not add up to the data path")
    facts.shares = shares
    facts.logic_stages = sum(1 for kind, _ in stages if kind == "logic")
    facts.buffer_stages = sum(1 for kind, _ in stages if kind == "buffer")

    cell_arcs = [line for _, line in stages]
    if not cell_arcs:
        facts.largest = None
    else:
        facts.largest = max(cell_arcs, key=lambda line: line.delay)
        if facts.largest.fanout is None or facts.largest.cap is None:
            raise SummaryError(f"{timing_path.source}:{facts.largest.number}: no fanout or load on the largest stage")
    facts.instances = [(line.instance, line.cell) for _, line in stages]
    facts.instances.append((end_line.instance, end_line.cell))
    if external is not None:
        port = next(line for line in data if line.is_port)
        facts.instances.insert(0, (port.instance, port.cell))
    return facts


def tolerance_of(paths):
    places = 0
    for timing_path in paths:
        for line in timing_path.lines:
            places = max(places, len(f"{line.time:.6f}".rstrip("0").split(".")[1]))
    # Every printed figure is rounded, so a sum of two can miss the printed total by one unit of the last place.
    return 2.0 * 10 ** -max(places, 1)


def worst(paths, count):
    return sorted(paths, key=lambda timing_path: timing_path.slack)[:count]


# SIGN-OFF ENDPOINTS

def endpoint_tns(path, kind):
    worst_by_end = {}
    with path.open(errors="replace") as facts:
        for number, line in enumerate(facts, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise SummaryError(f"{path}:{number}: unparsed endpoint line")
            if fields[1] != kind:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                raise SummaryError(f"{path}:{number}: unparsed slack {fields[4]}") from None
            end = fields[5]
            worst_by_end[end] = min(slack, worst_by_end.get(end, slack))
    if not worst_by_end:
        raise SummaryError(f"{path}: no {kind} endpoint slack")
    negative = [slack for slack in worst_by_end.values() if slack < 0]
    return sum(negative), len(negative), len(worst_by_end), min(worst_by_end.values())


INTERFACES = (("sample stream", "s_axis_"), ("report stream", "m_axis_"), ("APB", "apb_"), ("scan", "scan_"))


def port_slacks(path):
    """Worst slack per interface and direction, over the endpoints whose worst path starts or ends at a port."""
    if not path.is_file():
        raise SummaryError(f"{path}: missing")
    worst = {}
    with path.open(errors="replace") as facts:
        for number, line in enumerate(facts, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise SummaryError(f"{path}:{number}: unparsed endpoint line")
            try:
                slack = float(fields[4])
            except ValueError:
                raise SummaryError(f"{path}:{number}: unparsed slack {fields[4]}") from None
            check, end, start = fields[2], fields[5], fields[6]
            if check in ("output setup", "output hold"):
                port, direction = end, "output"
            elif check in ("setup", "hold") and "/" not in start:
                port, direction = start, "input"
            else:
                continue
            for interface, prefix in INTERFACES:
                if port.startswith(prefix):
                    key = (interface, direction, fields[1])
                    worst[key] = min(slack, worst.get(key, slack))
    return worst


def total_negative(wns, timing_dir, kind, paths):
    if wns >= 0:
        return 0.0, "0 (WNS not negative)"
    facts = timing_dir / "sta.tsv"
    if facts.is_file():
        tns, negative, ends, worst_slack = endpoint_tns(facts, kind)
        if abs(worst_slack - wns) > 1e-5:
            raise SummaryError(f"{facts}: worst {kind} slack {worst_slack} disagrees with the figure {wns}")
        return tns, f"{tns:+.3f} ({negative} of {ends} endpoints)"
    ends = {}
    for timing_path in paths:
        if timing_path.slack < 0:
            ends[timing_path.endpoint] = min(timing_path.slack, ends.get(timing_path.endpoint, 0.0))
    tns = sum(ends.values())
    return tns, f"{tns:+.3f} at least ({len(ends)} reported ends only)"


# PLACEMENT

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_placement(path, wanted):
    if not path.is_file():
        raise SummaryError(f"{path}: missing")
    units = None
    found = {}
    section = None
    seen = set()
    entry = ""
    with path.open(errors="replace") as layout:
        for line in layout:
            stripped = line.strip()
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if match:
                    units = int(match.group(1))
                match = re.match(r"(COMPONENTS|PINS) \d+", stripped)
                if match:
                    section = match.group(1)
                    seen.add(section)
                elif seen == {"COMPONENTS", "PINS"}:
                    break
                continue
            if stripped.startswith("END "):
                section = None
                continue
            entry = f"{entry} {stripped}" if entry else stripped
            if not stripped.endswith(";"):
                continue
            match = re.match(r"- (\S+) (\S+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
            if match and place:
                name = unescape(match.group(1))
                if name in wanted:
                    master = match.group(2) if section == "COMPONENTS" else "port"
                    found[name] = (master, int(place.group(1)), int(place.group(2)))
            entry = ""
    if units is None:
        raise SummaryError(f"{path}: no UNITS DISTANCE line")
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise SummaryError(f"{path}: {len(missing)} path instances are not placed there, first {missing[0]}")
    return {name: (master, x / units, y / units) for name, (master, x, y) in found.items()}


def distances(facts, placement):
    points = []
    for instance, cell in facts.instances:
        master, x, y = placement[instance]
        if cell not in ("in", "out") and master != cell:
            raise SummaryError(f"{instance} is {cell} in the timing report and {master} in the layout, "
                               "so the layout is not the one that was timed")
        points.append((instance, x, y))
    hops = [(abs(b[1] - a[1]) + abs(b[2] - a[2]), b[0]) for a, b in zip(points, points[1:])]
    direct = abs(points[-1][1] - points[0][1]) + abs(points[-1][2] - points[0][2])
    along = sum(length for length, _ in hops)
    longest = max(hops) if hops else (0.0, points[0][0])
    return direct, along, longest


# FLOW REPORTS

def read_flow_slack(path, mode, corner):
    if not path.is_file():
        raise SummaryError(f"{path}: missing")
    pattern = (rf"{mode} {corner} setup_wns (-?[\d.]+) setup_tns (-?[\d.]+) "
               rf"hold_wns (-?[\d.]+) hold_tns (-?[\d.]+)")
    for line in path.read_text(errors="replace").splitlines():
        match = re.fullmatch(pattern, line.strip())
        if match:
            return [float(value) for value in match.groups()]
    raise SummaryError(f"{path}: no line '{mode} {corner} setup_wns ...'")


# OUTPUT

def signed(value, places=3):
    return f"{value:+.{places}f}"


def code(name):
    return f"``{name}``"


def list_table(rows, caption=None, widths=None):
    out = [f".. list-table::{' ' + caption if caption else ''}", "   :header-rows: 1"]
    if widths:
        out.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    out.append("")
    for row in rows:
        first = True
        for cell in row:
            out.append(f"   {'*' if first else ' '} - {cell}")
            first = False
    out.append("")
    return out


def main():
    parser = argparse.ArgumentParser(description="Timing summary of a sign-off run as reStructuredText")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off folder (report.json, timing/)")
    parser.add_argument("--report-json", type=Path, help="report.json, if not in the sign-off folder")
    parser.add_argument("--timing", type=Path, help="timing folder, if not the sign-off folder's timing/")
    parser.add_argument("--flow", type=Path, help="flow folder with the views' timing_MODE_CORNER reports")
    parser.add_argument("--def", dest="layout", type=Path, help="routed DEF that the sign-off timed")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--output", type=Path, help="file to write, standard output if not given")
    args = parser.parse_args()
    try:
        text = summary(args)
    except SummaryError as error:
        print(f"timing_summary: error: {error}", file=sys.stderr)
        return 1
    if args.output:
        temporary = args.output.with_name(args.output.name + ".new")
        try:
            temporary.write_text(text)
            os.replace(temporary, args.output)
        except OSError as error:
            print(f"timing_summary: error: {error}", file=sys.stderr)
            return 1
    else:
        sys.stdout.write(text)
    return 0


def summary(args):
    report_json = args.report_json or args.signoff / "report.json"
    timing_root = args.timing or args.signoff / "timing"
    if not report_json.is_file():
        raise SummaryError(f"{report_json}: missing")
    try:
        report = json.loads(report_json.read_text())
        figures = report["figures"]
        verdict = report["verdict"]
        run_name = report["name"]
    except (ValueError, KeyError, TypeError) as error:
        raise SummaryError(f"{report_json}: unreadable ({error})") from None

    # Sign-off reports and figures
    results = {}
    for mode, _ in MODES:
        for corner, full, _ in CORNERS:
            folder = timing_root / mode / full
            entry = {}
            for check, kind in (("setup", "max"), ("hold", "min")):
                key = f"{check}_slack_{mode}_{full}_ns"
                if not isinstance(figures.get(key), (int, float)):
                    raise SummaryError(f"{report_json}: no figure {key}")
                wns = float(figures[key])
                paths = read_paths(folder / f"{check}.rpt")
                if any(timing_path.kind != kind for timing_path in paths):
                    raise SummaryError(f"{folder / f'{check}.rpt'}: holds paths of another type than {kind}")
                tolerance = tolerance_of(paths)
                reported = min(timing_path.slack for timing_path in paths)
                if abs(reported - wns) > 0.5 * tolerance + 1e-6:
                    raise SummaryError(f"{folder / f'{check}.rpt'}: worst slack {reported} disagrees with {key} "
                                       f"{wns} of {report_json}, so they are not of one run")
                tns, tns_text = total_negative(wns, folder, kind, paths)
                facts = [analyse(timing_path, tolerance) for timing_path in worst(paths, WORST_COUNT)]
                entry[check] = {"wns": wns, "tns": tns, "tns_text": tns_text, "worst": facts}
            results[mode, corner] = entry

    # Placement
    placement = None
    if args.layout:
        wanted = {instance for entry in results.values() for check in entry.values()
                  for facts in check["worst"] for instance, _ in facts.instances}
        placement = read_placement(args.layout, wanted)

    # Flow
    flow = {}
    if args.flow:
        for mode, _ in MODES:
            for corner, _, _ in CORNERS:
                values = read_flow_slack(args.flow / f"timing_{mode}_{corner}.rpt", mode, corner)
                ends = {}
                for check, position in (("setup", 0), ("hold", 2)):
                    report_path = args.flow / f"timing_{mode}_{corner}_{check}.rpt"
                    paths = read_paths(report_path)
                    tolerance = tolerance_of(paths)
                    reported = min(timing_path.slack for timing_path in paths)
                    if abs(reported - values[position]) > tolerance:
                        raise SummaryError(f"{report_path}: worst slack {reported} disagrees with "
                                           f"{check}_wns {values[position]}")
                    ends[check] = worst(paths, 1)[0].endpoint
                flow[mode, corner] = values, ends

    sources = f"{report_json.parent}" if args.report_json is None and args.timing is None \
        else f"{report_json} and {timing_root}"
    if args.flow:
        sources += f", flow {args.flow}"
    if args.layout:
        sources += f", layout {args.layout}"
    out = [f".. Generated by scripts/timing_summary.py from {sources}. Do not edit.", ""]
    title = f"Timing of {REVISIONS.get(args.revision, args.revision)}"
    out += [title, "=" * len(title), ""]
    out.append(f"The sign-off run ``{run_name}`` ({verdict}) timed the layout in both modes at the slow, typical and "
               "fast corners. Slack and delay are in ns.")
    out.append("")

    # Slack tables
    out += ["Slack", "-----", ""]
    out.append("WNS is the sign-off's own figure. TNS is the sum of the negative endpoint slacks, so it is 0 where "
               "WNS is not negative. Where WNS is negative, it is summed over the sign-off's list of endpoints "
               "when the timing folder holds one, and otherwise over the reported paths alone, which only bounds it.")
    out.append("")
    for mode, mode_title in MODES:
        rows = [["Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS"]]
        for corner, full, corner_title in CORNERS:
            entry = results[mode, corner]
            rows.append([f"{corner_title} ({full})", signed(entry["setup"]["wns"]), entry["setup"]["tns_text"],
                         signed(entry["hold"]["wns"]), entry["hold"]["tns_text"]])
        out += list_table(rows, mode_title, (28, 14, 22, 14, 22))

    # Worst paths
    out += ["Worst paths", "-----------", ""]
    out.append(f"These are the {COUNT_WORDS[WORST_COUNT]} worst setup and hold paths of each mode and corner over every path "
               "group. Skew is the capture clock's arrival at the endpoint's clock pin less the launch clock's "
               "arrival at the startpoint's clock pin, less the time between the two edges (the period, for "
               "setup in one clock), so a negative skew takes from setup slack and gives to hold. A port's "
               "clock is taken at the reference pin of its delay (marked ref). A stage's delay holds the wire "
               "into its input, and the wire into the endpoint goes with the last stage. The data path runs from "
               "the launch clock pin to the endpoint and is split into clock-to-Q (or the input delay), logic and "
               "buffers (repair buffers, buffer and delay cells).")
    if placement:
        out.append("Distances are Manhattan, in um between placement origins, from start to end, summed along "
                   "the path's cells, and the longest hop between two of them with the cell that it reaches.")
    out.append("")
    for mode, mode_title in MODES:
        for corner, full, corner_title in CORNERS:
            heading = f"{mode_title}, {corner_title} corner"
            out += [heading, "~" * len(heading), ""]
            for check in ("setup", "hold"):
                header = ["Startpoint", "Endpoint", "Group", "Slack", "Skew", "Largest stage", "Data path",
                          "Clock-to-Q / logic / buffers"]
                if placement:
                    header.append("Distance")
                rows = [header]
                for facts in results[mode, corner][check]["worst"]:
                    rows.append(path_row(facts, placement))
                out += list_table(rows, f"{check.capitalize()}, {full}")

    # Port budgets
    out += ["Port budgets", "------------", ""]
    out.append("The worst functional-mode slack through each interface's ports, from the sign-off's list of "
               "endpoints: an input counts where an endpoint's worst path starts at the port, an output where the "
               "port is the endpoint. The ports are registered at the pins, so each input's register has no other "
               "path. A dash marks an interface without such a path.")
    out.append("")
    rows = [["Interface", "Corner", "Input setup", "Input hold", "Output setup", "Output hold"]]
    for corner, full, corner_title in CORNERS:
        port_worst = port_slacks(timing_root / "func" / full / "sta.tsv")
        if not port_worst:
            raise SummaryError(f"{timing_root / 'func' / full / 'sta.tsv'}: no port path")
        for interface, _ in INTERFACES:
            cells = []
            for direction in ("input", "output"):
                for kind in ("max", "min"):
                    value = port_worst.get((interface, direction, kind))
                    cells.append("-" if value is None else signed(value))
            rows.append([interface, corner_title] + cells)
    out += list_table(rows)

    # Correlation
    if args.flow:
        out += ["Flow against sign-off", "---------------------", ""]
        out.append("The flow's figures are those of its last timing, in the views stage. The difference is the "
                   "sign-off's slack less the flow's, so a negative difference means that the flow saw more "
                   "slack than the sign-off. The last column tells whether both found the same worst setup "
                   "endpoint.")
        out.append("")
        rows = [["Mode and corner", "Setup, flow", "Setup, sign-off", "Difference", "Hold, flow", "Hold, sign-off",
                 "Difference", "Worst setup endpoint"]]
        for mode, _ in MODES:
            for corner, full, corner_title in CORNERS:
                (setup_wns, _, hold_wns, _), ends = flow[mode, corner]
                entry = results[mode, corner]
                signoff_end = entry["setup"]["worst"][0].path.endpoint
                same = "same" if ends["setup"] == signoff_end else f"flow {code(ends['setup'])}"
                rows.append([f"{mode} {corner_title}", signed(setup_wns), signed(entry["setup"]["wns"]),
                             signed(entry["setup"]["wns"] - setup_wns), signed(hold_wns),
                             signed(entry["hold"]["wns"]), signed(entry["hold"]["wns"] - hold_wns), same])
        out += list_table(rows)
    return "\n".join(out).rstrip() + "\n"


def path_row(facts, placement):
    timing_path = facts.path
    if facts.skew is None:
        skew = "n/a (no clock)"
    else:
        skew = signed(facts.skew) + (" (ref)" if facts.reference_pin else "")
    largest = facts.largest
    if largest is None:
        stage = "none"
    else:
        stage = (f"{code(largest.instance)} {largest.cell}, {largest.delay:.3f}, fanout {largest.fanout:.0f}, "
                 f"{largest.cap:.1f} fF")
    total = facts.data_delay
    shares = " / ".join(f"{100 * facts.shares[kind] / total:.0f}%" if total > 0 else "n/a"
                        for kind in ("launch", "logic", "buffer"))
    row = [code(timing_path.startpoint), code(timing_path.endpoint), timing_path.group, signed(facts.slack),
           skew, stage,
           f"{total:.3f} ({facts.logic_stages} logic, {facts.buffer_stages} buffer "
           f"stage{'' if facts.buffer_stages == 1 else 's'})", shares]
    if placement:
        direct, along, (hop, target) = distances(facts, placement)
        row.append(f"{direct:,.0f} direct, {along:,.0f} along, longest hop {hop:,.0f} to {code(target)}")
    return row


if __name__ == "__main__":
    sys.exit(main())
