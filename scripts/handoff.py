#!/usr/bin/env python3
import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
RAILS = ("VDD", "VSS")
WORST_INSTANCES = 20
SLACK_TOLERANCE_NS = 1e-6
REPORT_DIGITS_NS = 0.00006
CHUNK = 1 << 22


class HandoffError(Exception):
    pass


def need_file(path, what):
    if not os.path.isfile(path):
        raise HandoffError(f"{what} missing: {path}")
    if os.path.getsize(path) == 0:
        raise HandoffError(f"{what} is empty: {path}")
    return path


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(CHUNK), b""):
            digest.update(block)
    return digest.hexdigest()


class Collection:
    def __init__(self, out_dir):
        self.out_dir = out_dir
        self.hashes = {}
        self.errors = []
        self.warnings = []

    def path(self, name):
        path = os.path.join(self.out_dir, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        return path

    def copy(self, source, name, what):
        need_file(source, what)
        target = self.path(name)
        digest = hashlib.sha256()
        with open(source, "rb") as reader, open(target, "wb") as writer:
            for block in iter(lambda: reader.read(CHUNK), b""):
                digest.update(block)
                writer.write(block)
        self.hashes[name] = digest.hexdigest()
        return self.hashes[name]

    def write(self, name, text):
        with open(self.path(name), "w") as writer:
            writer.write(text)

    def section(self, name, step, *args):
        try:
            return step(*args)
        except HandoffError as error:
            self.errors.append(f"{name}: {error}")
        except Exception as error:
            self.errors.append(f"{name}: {type(error).__name__}: {error}")
        return None


def table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header, *rows]) + "\n"


# SIGN-OFF REPORT
def read_report(signoff_dir):
    if not os.path.isdir(signoff_dir):
        raise HandoffError(f"no sign-off folder {signoff_dir}: run make signoff first (the hand-off starts none)")
    path = need_file(os.path.join(signoff_dir, "report.json"), "sign-off report")
    try:
        report = json.load(open(path))
    except ValueError as error:
        raise HandoffError(f"{path} is not readable JSON: {error}")
    for key in ("name", "verdict", "release", "figures", "checks", "inputs", "not_run"):
        if key not in report:
            raise HandoffError(f"{path} has no {key}")
    report["written"] = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return report


def judge_report(report, revision, top):
    problems = []
    if report["verdict"] != "PASS":
        problems.append(f"sign-off verdict is {report['verdict']}, not PASS")
    if report["name"] != f"{top}-{revision}":
        problems.append(f"sign-off name is {report['name']}, not {top}-{revision}")
    if report.get("top") != top:
        problems.append(f"sign-off top is {report.get('top')}, not {top}")
    if report["not_run"]:
        problems.append(f"checks not run: {', '.join(map(str, report['not_run']))}")
    failed = [name for name, entry in report["checks"].items() if entry.get("status") not in ("pass", "n/a")]
    if failed:
        problems.append(f"checks not passed: {', '.join(failed)}")
    if problems:
        raise HandoffError("; ".join(problems))


def check(report, name):
    if name not in report["checks"]:
        raise HandoffError(f"the sign-off report has no {name} check")
    found = report["checks"][name]
    if not isinstance(found.get("items"), list):
        raise HandoffError(f"the {name} check of the sign-off report has no items")
    return found


def figure(report, name):
    if name not in report["figures"]:
        raise HandoffError(f"the sign-off report has no figure {name}")
    return float(report["figures"][name])


# LAYOUT AGAINST SIGN-OFF
def signed_input(report, path):
    key = os.path.relpath(path)
    if key not in report["inputs"]:
        raise HandoffError(f"the sign-off names no input {key}")
    return report["inputs"][key]


def compare_inputs(collection, report, flow_dir, other_flow_dirs, gds_hash):
    gds = os.path.join(flow_dir, "ketch_tsd.gds")
    if gds_hash is not None and signed_input(report, gds) != gds_hash:
        raise HandoffError(f"{gds} is not the GDS that was signed off, so the layout must be signed off again")
    def_path = need_file(os.path.join(flow_dir, "8_final.def"), "final DEF")
    if signed_input(report, def_path) != sha256_of(def_path):
        raise HandoffError(f"{def_path} is not the layout that was signed off, so it must be signed off again")
    changed = []
    for key, digest in sorted(report["inputs"].items()):
        if key in (os.path.relpath(gds), os.path.relpath(def_path)):
            continue
        if not os.path.isfile(key) or sha256_of(key) != digest:
            changed.append(key)
    own = [key for key in changed if key.startswith("constraints/")]
    if own:
        raise HandoffError(f"constraints changed since the sign-off: {', '.join(own)}")
    for key in changed:
        reference = any(key.startswith(os.path.relpath(other) + "/") for other in other_flow_dirs)
        collection.warnings.append(f"{key} changed since the sign-off" + (" (the other revision's layout)" if reference else ""))


# VIEWS
def copy_views(collection, flow_dir):
    views = os.path.join(flow_dir, "views")
    database = need_file(os.path.join(flow_dir, "8_final.odb"), "final database")
    names = ["ketch_tsd.lef", "ketch_tsd.v", *(f"ketch_tsd_{corner}.lib" for corner in CORNERS),
             *(f"ketch_tsd_{mode}.sdc" for mode in MODES)]
    stale = [name for name in names if os.path.isfile(os.path.join(views, name))
             and os.path.getmtime(os.path.join(views, name)) < os.path.getmtime(database)]
    if stale:
        raise HandoffError(f"views older than {database}: {', '.join(stale)}; run make views")
    for name in names:
        collection.copy(os.path.join(views, name), name, "view")
    collection.copy(os.path.join(flow_dir, "scan_chains.txt"), "ketch_tsd_scan_chains.txt", "scan chain list")


# SUPPLY NETLIST
def netlist_instances(path):
    text = open(path).read()
    module = re.search(r"^module ketch_tsd\b(.*?)^endmodule\s*$", text, re.S | re.M)
    if not module:
        raise HandoffError(f"{path} holds no whole module ketch_tsd")
    instances = {}
    declarations = set()
    for statement in module.group(1).split(";")[1:]:
        words = statement.split(None, 2)
        if len(words) < 3 or words[0] in ("input", "output", "inout", "wire", "assign"):
            if words and words[0] in ("input", "output", "inout"):
                declarations.add((words[0], words[-1]))
            continue
        instances[words[1]] = (words[0], words[2])
    return instances, declarations


def copy_supply_netlist(collection, supply_netlist, report):
    need_file(supply_netlist, "supply netlist")
    instances, declarations = netlist_instances(supply_netlist)
    plain, _ = netlist_instances(os.path.join(collection.out_dir, "ketch_tsd.v"))
    for rail in RAILS:
        if ("inout", rail) not in declarations:
            raise HandoffError(f"{supply_netlist} has no inout port {rail}")
    if set(instances) != set(plain):
        raise HandoffError(f"{supply_netlist} holds {len(instances)} instances and the final netlist {len(plain)}")
    unpowered = [name for name, (_, pins) in instances.items()
                 if not all(re.search(rf"\.\S+\s*\(\s*{rail}\s*\)", pins) for rail in RAILS)]
    if unpowered:
        raise HandoffError(f"{len(unpowered)} instances lack a VDD or VSS connection, {', '.join(unpowered[:3])}")
    compared = re.search(r"compared (\d+) instances", item_text(check(report, "lvs"), f"top/{report['top']}"))
    if not compared or int(compared.group(1)) != len(instances):
        raise HandoffError(f"the sign-off's LVS compared {compared.group(1) if compared else 'an unknown number of'} "
                           f"instances, the supply netlist holds {len(instances)}")
    collection.copy(supply_netlist, "ketch_tsd_pwr.v", "supply netlist")
    masters = Counter(master for master, _ in instances.values())
    supply_only = {name.lstrip("\\") for name, (_, pins) in instances.items()
                   if all(net in RAILS for net in re.findall(r"\.\S+\s*\(\s*([^()\s]*)\s*\)", pins))}
    return {"instances": len(instances), "masters": len(masters), "supply_only": supply_only,
            "names": {name.lstrip("\\") for name in instances}}


# PARASITICS
def corner_names(signoff_dir):
    found = {}
    timing = os.path.join(signoff_dir, "timing")
    for mode in MODES:
        if not os.path.isdir(os.path.join(timing, mode)):
            raise HandoffError(f"the sign-off timed no mode {mode} ({timing}/{mode} missing)")
        for corner in CORNERS:
            names = sorted(name for name in os.listdir(os.path.join(timing, mode)) if name.startswith(corner + "_"))
            if len(names) != 1:
                raise HandoffError(f"{timing}/{mode} holds {len(names)} corners named {corner}_*")
            if found.setdefault(corner, names[0]) != names[0]:
                raise HandoffError(f"the modes name the {corner} corner {found[corner]} and {names[0]}")
    return found


def copy_parasitics(collection, signoff_dir, corners):
    scales = {}
    for corner, full in corners.items():
        source = os.path.join(signoff_dir, "parasitics", f"{full}.spef")
        need_file(source, "sign-off SPEF")
        with open(source) as reader:
            head = [next(reader, "") for _ in range(20)]
        if not head[0].startswith("*SPEF") or '*DESIGN "ketch_tsd"' not in "".join(head):
            raise HandoffError(f"{source} has no SPEF header for ketch_tsd")
        unit = re.search(r"^\*C_UNIT\s+(\S+)\s+PF", "".join(head), re.M)
        if not unit:
            raise HandoffError(f"{source} gives no capacitance unit in picofarads")
        with open(source, "rb") as reader:
            reader.seek(max(0, os.path.getsize(source) - 64))
            if reader.read().split()[-1:] != [b"*END"]:
                raise HandoffError(f"{source} does not end with *END, so it was cut short")
        scales[corner] = float(unit.group(1))
        collection.copy(source, f"ketch_tsd_{corner}.spef", "sign-off SPEF")
    return scales


# TIMING
def read_slacks(path):
    need_file(path, "sign-off timing table")
    worst = {}
    ends = {"max": {}, "min": {}}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                raise HandoffError(f"{path}: slack row with {len(fields)} fields: {line.strip()[:120]}")
            side, role, value, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            if end not in ends[side] or value < ends[side][end][0]:
                ends[side][end] = (value, role, start)
        elif fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
    for side in ("max", "min"):
        if not ends[side] or side not in worst:
            raise HandoffError(f"{path} holds no {side} slack section")
    return worst, ends


def report_slacks(path):
    need_file(path, "worst-path report")
    slacks = [float(value) for value in re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", open(path).read(), re.M)]
    if not slacks:
        raise HandoffError(f"{path} holds no path")
    return slacks


def collect_timing(collection, report, signoff_dir, corners):
    rows = []
    paths = []
    for mode in MODES:
        for corner in CORNERS:
            full = corners[corner]
            folder = os.path.join(signoff_dir, "timing", mode, full)
            worst, ends = read_slacks(os.path.join(folder, "sta.tsv"))
            row = [mode, corner, full]
            for side, word in (("max", "setup"), ("min", "hold")):
                wns = figure(report, f"{word}_slack_{mode}_{full}_ns")
                value, role, start, end = min((value, role, start, end) for end, (value, role, start) in ends[side].items())
                if abs(wns - value) > SLACK_TOLERANCE_NS or abs(wns - worst[side]) > SLACK_TOLERANCE_NS:
                    raise HandoffError(f"{word} WNS of {mode} {full}: the report gives {wns}, its timing table {value} "
                                       f"(worst endpoint) and {worst[side]} (timer)")
                in_report = min(report_slacks(os.path.join(folder, f"{word}.rpt")))
                if abs(in_report - wns) > REPORT_DIGITS_NS:
                    raise HandoffError(f"{folder}/{word}.rpt: worst path slack {in_report} ns, not the WNS {wns} ns")
                failing = [value for value, _, _ in ends[side].values() if value < 0]
                row += [f"{wns:+.4f}", f"{sum(failing):.4f}", f"{len(failing)}/{len(ends[side])}"]
                paths.append([mode, corner, word, f"{wns:+.4f}", role, start, end])
                collection.copy(os.path.join(folder, f"{word}.rpt"), f"reports/timing/{mode}_{corner}_{word}.rpt", "worst-path report")
            rows.append(row)

    text = [f"Timing of {report['name']} at sign-off, from its report (WNS) and per-endpoint timing tables (TNS).\n",
            "Every mode is timed at each corner with that corner's SPEF of this hand-off and the constraints' 5% OCV.",
            "TNS sums each failing endpoint's worst slack once: setup, recovery and output checks for setup, hold,",
            "removal and output checks for hold. Failing counts endpoints under 0 ns of all that are timed.\n",
            table(["mode", "corner", "library corner", "setup WNS ns", "setup TNS ns", "setup failing",
                   "hold WNS ns", "hold TNS ns", "hold failing"], rows),
            "\nWorst path of each row (reports/timing holds the five worst paths of each path group)\n",
            table(["mode", "corner", "check", "slack ns", "kind", "startpoint", "endpoint"], paths)]
    collection.write("reports/timing_summary.txt", "\n".join(text))
    setup = min(float(row[3]) for row in rows)
    hold = min(float(row[6]) for row in rows)
    tns = sum(float(row[4]) + float(row[7]) for row in rows)
    return {"setup": setup, "hold": hold, "tns": tns}


# STATIC IR DROP
def log_value(text, label, path):
    found = re.search(rf"^{label}\s*:\s*(\S+)\s*V", text, re.M)
    if not found:
        raise HandoffError(f"{path} gives no {label}")
    mantissa = found.group(1).split("e")[0]
    digits = len(mantissa.split(".")[1]) if "." in mantissa else 0
    exponent = int(found.group(1).split("e")[1]) if "e" in found.group(1) else 0
    return float(found.group(1)), 0.5 * 10 ** (exponent - digits)


def collect_ir(collection, report, signoff_dir, names, supply_only):
    ir_dir = os.path.join(signoff_dir, "ir")
    power = item_text(check(report, "power"), "total")
    notes = check(report, "ir").get("notes", [])
    supply_log = need_file(os.path.join(ir_dir, "VDD.log"), "IR log")
    supply, _ = log_value(open(supply_log).read(), "Supply voltage", supply_log)
    if supply <= 0:
        raise HandoffError(f"{supply_log} gives a supply of {supply} V")
    worst = {}
    for rail in RAILS:
        log = need_file(os.path.join(ir_dir, f"{rail}.log"), "IR log")
        log_text = open(log).read()
        if "SCRIPT FINISHED" not in log_text:
            raise HandoffError(f"{log} did not finish")
        log_worst, rounding = log_value(log_text, "Worstcase IR drop", log)
        path = need_file(os.path.join(ir_dir, f"{rail}.voltage.csv"), "voltage file")
        per_instance = {}
        rows = 0
        with open(path, newline="") as source:
            reader = csv.reader(source)
            header = next(reader, None)
            if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                raise HandoffError(f"{path} has columns {header}, not one row per instance supply terminal")
            for row in reader:
                if len(row) != 6:
                    raise HandoffError(f"{path}: row {rows + 2} has {len(row)} fields")
                voltage = float(row[5])
                drop = supply - voltage if rail == "VDD" else voltage
                rows += 1
                if row[0] not in per_instance or drop > per_instance[row[0]][0]:
                    per_instance[row[0]] = (drop, row[1], row[2], float(row[3]), float(row[4]), voltage)
        if not per_instance:
            raise HandoffError(f"{path} holds no instance")
        signed = item_text(check(report, "ir"), f"drop/{rail}")
        place = re.search(r" at (\S+) \(", signed)
        ranked = sorted(per_instance.items(), key=lambda entry: (-entry[1][0], place is None or entry[0] != place.group(1)))
        name, (drop, terminal, layer, x, y, voltage) = ranked[0]
        if abs(drop - log_worst) > rounding + 1e-6:
            raise HandoffError(f"{path}: worst terminal drop {drop * 1e3:.3f} mV, but {log} gives {log_worst * 1e3:.3f} mV")
        if not place or place.group(1) != name:
            raise HandoffError(f"the sign-off places the worst {rail} drop elsewhere ({signed}) than {path} ({name})")
        unknown = {instance.replace("\\", "") for instance in per_instance} - names
        if unknown:
            raise HandoffError(f"{path} names {len(unknown)} instances that the supply netlist lacks, {', '.join(sorted(unknown)[:3])}")
        functional = [entry for entry in ranked if entry[0].replace("\\", "") not in supply_only]
        worst[rail] = (drop * 1e3, 100 * drop / supply, name)
        lines = [f"Static IR drop on {rail}, sign-off {report['name']}\n",
                 f"Activity: {power}.",
                 *(f"Analysis: {note}." for note in notes),
                 f"Supply: {supply:g} V. Drops on VSS are the rise above 0 V, as a share of the same supply.\n",
                 f"Worst drop: {drop * 1e3:.3f} mV ({100 * drop / supply:.4f} %) at {name}/{terminal}, {layer}, "
                 f"x {x:.2f} um, y {y:.2f} um (analysis log: {log_worst * 1e3:.3f} mV).",
                 f"The voltage file holds one row per instance supply terminal ({rows} rows, {len(per_instance)} instances),",
                 "with its layer and place. An instance below is ranked by its worst terminal. The ranking leaves out the",
                 f"{len(per_instance) - len(functional)} cells with supply pins alone (fill), which draw no current and only "
                 "repeat the voltage of their row.\n",
                 table(["rank", "instance", "terminal", "layer", "x um", "y um", "voltage V", "drop mV", "drop %"],
                       [[rank + 1, instance.replace("\\", ""), entry[1], entry[2], f"{entry[3]:.2f}", f"{entry[4]:.2f}", f"{entry[5]:.6f}",
                         f"{entry[0] * 1e3:.3f}", f"{100 * entry[0] / supply:.4f}"]
                        for rank, (instance, entry) in enumerate(functional[:WORST_INSTANCES])])]
        collection.write(f"reports/ir_{rail}.rpt", "\n".join(lines))
        collection.copy(log, f"reports/ir_{rail}.log", "IR log")
    return worst


# DRC AND LVS
def item_text(found, name):
    for item in found["items"]:
        if item.get("name") == name:
            return item.get("text", "")
    raise HandoffError(f"the sign-off report has no item {name}")


def macro_outlines(layout_report, macro_lef):
    need_file(macro_lef, "macro LEF")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(macro_lef).read(), re.M)
    if not size:
        raise HandoffError(f"{macro_lef} gives no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    outlines = []
    for line in open(need_file(layout_report, "final layout report")):
        words = line.split()
        if words[:1] == ["macro"] and len(words) == 7:
            x, y = float(words[3]), float(words[4])
            across, up = (height, width) if words[5] in ("R90", "R270", "MXR90", "MYR90") else (width, height)
            outlines.append((x, y, x + across, y + up))
        elif words[:1] == ["macros"]:
            if int(words[1]) != len(outlines):
                raise HandoffError(f"{layout_report} counts {words[1]} macros and lists {len(outlines)}")
            return outlines
    raise HandoffError(f"{layout_report} has no macros section")


def read_markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise HandoffError(f"{path} is not readable: {error}")
    if root.find("items") is None or root.find("categories") is None:
        raise HandoffError(f"{path} has no categories or items")
    rules = {entry.findtext("name"): " ".join((entry.findtext("description") or "").split())
             for entry in root.iterfind(".//categories/category")}
    markers = []
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        shapes = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [(float(x), float(y)) for x, y in re.findall(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", shapes)]
        if not points:
            raise HandoffError(f"{path}: a {rule} marker has no place")
        xs, ys = zip(*points)
        markers.append((rule, (min(xs), min(ys), max(xs), max(ys))))
    return rules, markers


def collect_drc(collection, report, signoff_dir, outlines):
    found = check(report, "drc")
    counted = int(figure(report, "drc_violations"))
    decks = sorted(name for name in os.listdir(os.path.join(signoff_dir, "drc")) if name.endswith(".lyrdb"))
    if not decks:
        raise HandoffError(f"{signoff_dir}/drc holds no marker database")
    ran = re.search(r"ran (\d+) KLayout rules", item_text(found, "deck"))
    deck_rows, rule_rows = [], []
    total_rules = total_markers = total_inside = 0
    for deck in decks:
        rules, markers = read_markers(os.path.join(signoff_dir, "drc", deck))
        inside = [any(box[0] >= left - 0.01 and box[1] >= bottom - 0.01 and box[2] <= right + 0.01 and box[3] <= top + 0.01
                      for left, bottom, right, top in outlines) for _, box in markers]
        by_rule = defaultdict(lambda: [0, 0])
        for (rule, _), within in zip(markers, inside):
            by_rule[rule][0] += 1
            by_rule[rule][1] += within
        stem = deck[:-len(".lyrdb")]
        deck_rows.append([stem, len(rules), len(markers), sum(inside)])
        rule_rows += [[stem, rule, count, within, rules.get(rule, "")[:100]] for rule, (count, within) in sorted(by_rule.items())]
        total_rules += len(rules)
        total_markers += len(markers)
        total_inside += sum(inside)
    if not ran or int(ran.group(1)) != total_rules:
        raise HandoffError(f"the marker databases hold {total_rules} rules, the sign-off ran "
                           f"{ran.group(1) if ran else 'an unknown number of'}")
    lines = [f"DRC of {report['name']} at sign-off: check {found['status']}, {counted} markers counted.\n",
             *(f"Note: {note}." for note in found.get("notes", [])),
             *(f"Item {item['name']}: {item['status']}, {item['text']}." for item in found["items"]),
             "\nThe sign-off does not count markers inside a black box. A marker below is inside an SRAM outline when its",
             "box lies within the outline of one of the kit's SRAM macros in the final layout.\n",
             table(["deck", "rules", "markers", "inside SRAM outlines"],
                   deck_rows + [["all", total_rules, total_markers, total_inside]]),
             "\nMarkers by rule\n",
             table(["deck", "rule", "markers", "inside SRAM outlines", "rule text"], rule_rows) if rule_rows else "none\n"]
    collection.write("reports/drc.rpt", "\n".join(lines))
    return {"counted": counted, "markers": total_markers, "inside": total_inside}


def collect_lvs(collection, report):
    found = check(report, "lvs")
    compared = re.search(r"compared (\d+) instances, (\d+) nets and (\d+) ports", item_text(found, f"top/{report['top']}"))
    if not compared:
        raise HandoffError("the sign-off's LVS item gives no compared instances, nets and ports")
    counts = []
    for item in found["items"]:
        number = re.match(r"(\d+) ", item.get("text", ""))
        counts.append([item["name"], item["status"], number.group(1) if number else "", item.get("text", "")])
    lines = [f"LVS of {report['name']} at sign-off: check {found['status']}.",
             f"Compared {compared.group(1)} instances, {compared.group(2)} nets and {compared.group(3)} ports.\n",
             *(f"Note: {note}." for note in found.get("notes", [])), "",
             table(["item", "status", "count", "text"], counts)]
    collection.write("reports/lvs.rpt", "\n".join(lines))
    return {"status": found["status"], "instances": int(compared.group(1))}


# MANIFEST
def git_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"git cannot tell the commit: {error}")
    tree = "clean" if not changes else f"not clean, {len(changes)} paths: " + ", ".join(line[3:] for line in changes)
    return commit, tree


def main():
    parser = argparse.ArgumentParser(description="Collect one revision's hand-off views and sign-off summaries.")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("--supply-netlist", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--reference-flow-dir", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    collection = Collection(args.out)

    report = collection.section("sign-off report", read_report, args.signoff_dir)
    if report:
        collection.section("sign-off verdict", judge_report, report, args.revision, "ketch_tsd")
    gds_hash = collection.section("GDS", collection.copy, os.path.join(args.flow_dir, "ketch_tsd.gds"), "ketch_tsd.gds", "merged GDS")
    collection.section("views", copy_views, collection, args.flow_dir)
    results = {}
    if report:
        collection.section("layout", compare_inputs, collection, report, args.flow_dir, args.reference_flow_dir, gds_hash)
        if os.path.isfile(os.path.join(args.out, "ketch_tsd.v")):
            results["netlist"] = collection.section("supply netlist", copy_supply_netlist, collection, args.supply_netlist, report)
        corners = collection.section("corners", corner_names, args.signoff_dir)
        if corners:
            results["rc"] = collection.section("parasitics", copy_parasitics, collection, args.signoff_dir, corners)
            results["timing"] = collection.section("timing", collect_timing, collection, report, args.signoff_dir, corners)
        if results.get("netlist"):
            results["ir"] = collection.section("IR drop", collect_ir, collection, report, args.signoff_dir,
                                               results["netlist"]["names"], results["netlist"]["supply_only"])
        else:
            collection.errors.append("IR drop: not ranked, since the supply netlist that tells fill cells apart failed")
        outlines = collection.section("macro outlines", macro_outlines, os.path.join(args.flow_dir, "8_final_layout.rpt"), args.macro_lef)
        if outlines is not None:
            results["drc"] = collection.section("DRC", collect_drc, collection, report, args.signoff_dir, outlines)
        results["lvs"] = collection.section("LVS", collect_lvs, collection, report)
    git = collection.section("git", git_state)

    for name in sorted(os.path.relpath(os.path.join(folder, file), args.out)
                       for folder, _, files in os.walk(args.out) for file in files):
        if name not in collection.hashes:
            collection.hashes[name] = sha256_of(os.path.join(args.out, name))
    sizes = {name: os.path.getsize(os.path.join(args.out, name)) for name in collection.hashes}

    status = "FAIL" if collection.errors else "PASS"
    parts = [f"handoff {args.revision}: {status}"]
    if report:
        parts.append(f"sign-off {report['name']} {report['verdict']}")
    if results.get("timing"):
        timing = results["timing"]
        parts.append(f"WNS setup {timing['setup']:+.4f} ns hold {timing['hold']:+.4f} ns, TNS {timing['tns']:.4f} ns")
    if results.get("ir"):
        parts.append("IR " + " ".join(f"{rail} {results['ir'][rail][1]:.3f}%" for rail in RAILS if rail in results["ir"]))
    if results.get("drc"):
        drc = results["drc"]
        parts.append(f"DRC {drc['counted']} counted ({drc['markers']} markers, {drc['inside']} inside SRAMs)")
    if results.get("lvs"):
        parts.append(f"LVS {results['lvs']['status']} ({results['lvs']['instances']} instances)")
    parts.append(f"{len(sizes) + 1} files, {sum(sizes.values()) / 1e9:.2f} GB in {args.out}")
    summary = ", ".join(parts)

    header = [["revision", args.revision], ["status", status],
              ["signoff_name", report["name"] if report else "unknown"],
              ["signoff_verdict", report["verdict"] if report else "unknown"],
              ["signoff_release", str(report["release"]).lower() if report else "unknown"],
              ["signoff_date", f"none in report.json, which was written {report['written']:%Y-%m-%dT%H:%M:%SZ}" if report else "unknown"],
              ["git_commit", git[0] if git else "unknown"], ["git_tree", git[1] if git else "unknown"],
              ["summary", summary],
              *(["error", error] for error in collection.errors),
              *(["warning", warning] for warning in collection.warnings)]
    if results.get("rc"):
        header.append(["spef_capacitance_scale", ", ".join(f"{corner} {scale:g}" for corner, scale in results["rc"].items())])
        header.append(["liberty_parasitics", "the flow's extraction with the capacitance scaled as the sign-off's corners (slow 1.12, typ 1, fast 0.88)"])
    if results.get("netlist"):
        header.append(["supply_netlist", f"{results['netlist']['instances']} instances of {results['netlist']['masters']} masters"])
    lines = [f"{key}\t{value}" for key, value in header] + ["", "sha256\tbytes\tfile"]
    lines += [f"{collection.hashes[name]}\t{sizes[name]}\t{name}" for name in sorted(sizes)]
    collection.write("MANIFEST.txt", "\n".join(lines) + "\n")

    for warning in collection.warnings:
        print(f"handoff {args.revision}: warning: {warning}")
    for error in collection.errors:
        print(f"handoff {args.revision}: error: {error}")
    print(summary)
    return 1 if collection.errors else 0


if __name__ == "__main__":
    sys.exit(main())
