#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SLACK_ROW = "ketch_tsd:slack"


class ReportError(Exception):
    pass


def read_sections(path, expected):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    sections = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"section (\w+)", line.strip())
        if match:
            current = match.group(1)
            if current in sections:
                raise ReportError(f"{path}:{number}: section {current} given twice")
            sections[current] = []
        elif current is None:
            raise ReportError(f"{path}:{number}: line outside a section: {line}")
        else:
            sections[current].append((number, line.strip()))
    for name in expected:
        if name not in sections:
            raise ReportError(f"{path}: no section {name}")
    for name in sections:
        if name not in expected:
            raise ReportError(f"{path}: unknown section {name}")
    return sections


def parse_items(path, lines, item_pattern, count_pattern):
    if not lines:
        raise ReportError(f"{path}: empty section")
    items = []
    for number, line in lines[:-1]:
        match = re.fullmatch(item_pattern, line)
        if not match:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        items.append(match)
    number, line = lines[-1]
    closing = re.fullmatch(count_pattern, line)
    if not closing:
        raise ReportError(f"{path}:{number}: unparsed count line: {line}")
    return items, closing


class Checks:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("PASS " if condition else "FAIL ") + message.rstrip())
        if not condition:
            self.failures += 1


def check_layout_report(check, path):
    sections = read_sections(path, ("macros", "supply", "routing", "drc", "wiring"))

    items, closing = parse_items(path, sections["macros"],
                                 r"macro (\S+) (\w+) (-?[\d.]+) (-?[\d.]+) (\w+) (\S+)",
                                 r"macros (\d+) faults (\d+)")
    illegal = [item.group(1) + " " + item.group(6) for item in items if item.group(6) != "legal"]
    if int(closing.group(1)) != len(items) or int(closing.group(2)) != len(illegal):
        raise ReportError(f"{path}: macro count line disagrees with its {len(items)} lines")
    check.expect(len(items) > 0 and not illegal,
                 f"macros: {len(items)} placed, {len(illegal)} illegal or unplaced {' '.join(illegal[:5])}".rstrip())

    lines = sections["supply"]
    grids = [line for line in lines if line[1].startswith("grid ")]
    pins = [line for line in lines if not line[1].startswith("grid ")]
    grid_state = {}
    for number, line in grids:
        match = re.fullmatch(r"grid (VDD|VSS) (connected|broken)", line)
        if not match:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        grid_state[match.group(1)] = match.group(2)
    items, closing = parse_items(path, pins, r"unconnected (\S+) (\S+)", r"supply_pins (\d+) faults (\d+)")
    broken = [net for net, state in grid_state.items() if state != "connected"]
    if int(closing.group(2)) != len(items) + len(broken):
        raise ReportError(f"{path}: supply fault count disagrees with its lines")
    check.expect(sorted(grid_state) == ["VDD", "VSS"] and not broken,
                 f"supply grid: VDD {grid_state.get('VDD', 'not checked')}, VSS {grid_state.get('VSS', 'not checked')}")
    check.expect(int(closing.group(1)) > 0 and not items,
                 f"supply pins: {closing.group(1)} checked, {len(items)} not on VDD or VSS "
                 + " ".join(item.group(1) for item in items[:5]))

    items, closing = parse_items(path, sections["routing"], r"unrouted (\S+)", r"nets (\d+) faults (\d+)")
    if int(closing.group(2)) != len(items):
        raise ReportError(f"{path}: routing fault count disagrees with its lines")
    check.expect(int(closing.group(1)) > 0 and not items,
                 f"routing: {closing.group(1)} nets, {len(items)} without wires "
                 + " ".join(item.group(1) for item in items[:5]))

    items, closing = parse_items(path, sections["wiring"], r"(?!)", r"\S+ faults (\d+)")
    check.expect(int(closing.group(1)) == 0, f"wiring: {closing.group(1)} opens or partial routes")

    items, closing = parse_items(path, sections["drc"], r"(?!)", r"violations (\d+)")
    check.expect(int(closing.group(1)) == 0, f"router DRC: {closing.group(1)} violations")


def sdc_warnings(log):
    if not log.is_file():
        raise ReportError(f"{log}: missing")
    inside = False
    seen_end = False
    warnings = []
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("views: reading "):
            inside = True
        elif line.startswith("views: constraints read"):
            if not inside:
                raise ReportError(f"{log}: end marker without a start")
            inside = False
            seen_end = True
        elif inside and re.search(r"\[(WARNING|ERROR)|^(Warning|Error)\b", line):
            warnings.append(line.strip())
    if not seen_end:
        raise ReportError(f"{log}: constraints not read to the end")
    return warnings


def check_timing(check, flow_dir, exempt):
    negative = []
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}_{corner}"
            path = flow_dir / f"timing_{name}.rpt"
            sections = read_sections(path, ("slack", "limits", "unconstrained"))

            warnings = sdc_warnings(flow_dir / f"views_{name}.log")
            check.expect(not warnings, f"{name} constraints: {len(warnings)} warnings on reading "
                         + " | ".join(warnings[:3]))

            items, closing = parse_items(path, sections["unconstrained"], r"(warning|endpoint|bounded|input) (.+)",
                                         r"unconstrained (\d+) bounded (\d+) inputs (\d+)")
            listed = {kind: [item.group(2) for item in items if item.group(1) == kind]
                      for kind in ("endpoint", "bounded", "input")}
            if [int(value) for value in closing.groups()] != [len(listed[kind]) for kind in ("endpoint", "bounded", "input")]:
                raise ReportError(f"{path}: unconstrained count disagrees with its lines")
            check.expect(not listed["endpoint"],
                         f"{name} unconstrained endpoints: " + (" | ".join(listed["endpoint"][:3]) or "none"))
            if listed["bounded"]:
                print(f"NOTE {name} ends timed by a path delay limit alone: {' '.join(listed['bounded'])}")
            if listed["input"]:
                print(f"NOTE {name} input ports without loads: {' '.join(listed['input'])}")

            lines = sections["slack"]
            if len(lines) != 1:
                raise ReportError(f"{path}: slack section holds {len(lines)} lines, not 1")
            number, line = lines[0]
            figure = r"(-?\d+\.\d+)"
            match = re.fullmatch(rf"{mode} {corner} setup_wns {figure} setup_tns {figure} "
                                 rf"hold_wns {figure} hold_tns {figure}", line)
            if not match:
                raise ReportError(f"{path}:{number}: unparsed line: {line}")
            setup_wns, setup_tns, hold_wns, hold_tns = (float(value) for value in match.groups())
            figures = f"setup WNS {setup_wns:+.3f} TNS {setup_tns:.3f}, hold WNS {hold_wns:+.3f} TNS {hold_tns:.3f}"
            if setup_wns < 0 or hold_wns < 0:
                negative.append(name)
                state = "PENDING" if exempt else "FAIL"
            else:
                state = "PASS"
            print(f"{state} {name} slack: {figures}")
            if state == "FAIL":
                check.failures += 1

            lines = sections["limits"]
            if len(lines) != 1 or not re.fullmatch(
                    rf"{mode} {corner} slew_violations \d+ capacitance_violations \d+ fanout_violations \d+", lines[0][1]):
                raise ReportError(f"{path}: unparsed limits section")
            print(f"NOTE {name} limits: {lines[0][1].split(' ', 2)[2]}")
    if negative and exempt:
        print(f"NOTE negative slack in {', '.join(negative)} is listed as pending ({SLACK_ROW})")


def slack_pending(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    return any(line.split()[0] == SLACK_ROW for line in path.read_text().splitlines() if line.strip())


def main():
    parser = argparse.ArgumentParser(description="checks of the routed block")
    parser.add_argument("--flow-dir", required=True, type=Path, help="folder of the flow's stages")
    parser.add_argument("--pending", required=True, type=Path, help="sign-off's pending list")
    arguments = parser.parse_args()

    check = Checks()
    try:
        exempt = slack_pending(arguments.pending)
        check_layout_report(check, arguments.flow_dir / "8_final_layout.rpt")
        check_timing(check, arguments.flow_dir, exempt)
    except ReportError as error:
        print(f"FAIL {error}")
        return 1
    print(f"check_layout: {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
