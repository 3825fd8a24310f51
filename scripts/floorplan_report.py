#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

SRAM_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
READ_REACH_UM = 340.0
FLOP_MASTER = re.compile(r"^sg13g2_s?df")
SCAN_FLOP_MASTER = re.compile(r"^sg13g2_sdf")
PASS_THROUGH_MASTER = re.compile(r"^sg13g2_(buf|inv)_")
FILL_MASTER = re.compile(r"^sg13g2_(fill|decap)_")
# Utilization counts every standard cell but these LEF classes: fill and decap (SPACER), taps and antenna diodes.
PHYSICAL_ONLY_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP"}

# Edge that the pin row of an SRAM faces, by DEF orientation. In R0 (N) the pins lie on the bottom edge.
PIN_FACING = {"N": "south", "FN": "south", "S": "north", "FS": "north", "W": "east", "FW": "west", "E": "west", "FE": "east"}

CAPTURE_MACROS = ["u_capture/u_buf_0", "u_capture/u_buf_1", "u_capture/u_buf_2", "u_capture/u_buf_3"]
BANK_MACROS = [f"u_power/u_bank_{k}" for k in range(8)]
REPLICA_MACRO = "u_corr/u_replica"

PIN_GROUPS = {
    "west": [r"s_axis_.*"],
    "east": [r"m_axis_.*", r"apb_.*"],
    "south": [r"clk", r"rst_n", r"pclk", r"presetn", r"scan_en", r"test_mode", r"scan_in\[\d+\]", r"scan_out\[\d+\]"],
}


class InputError(Exception):
    pass


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"LEF file missing: {path}")
        name = None
        pin = None
        in_port = False
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": None, "kind": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
                macros[name]["kind"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
                in_port = False
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "RECT" and in_port and pin is not None and pin not in macros[name]["pins"]:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                macros[name]["pins"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return macros


def default_lefs():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise InputError("FLOW_HOME is not set and no --lef was given")
    base = os.path.join(flow, "platforms", "ihp-sg13g2", "lef")
    return [os.path.join(base, "sg13g2_stdcell.lef"), os.path.join(base, SRAM_MASTER + ".lef")]


# DEF
def sections(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise InputError(f"DEF section {name} missing")
    statements = [statement.split() for statement in match.group(2).split(";") if statement.strip()]
    unread = [words for words in statements if words[0] != "-"]
    if unread:
        raise InputError(f"DEF section {name}: unreadable statement {' '.join(unread[0][:6])!r}")
    if len(statements) != int(match.group(1)):
        raise InputError(f"DEF section {name} declares {match.group(1)} entries and holds {len(statements)}")
    return statements


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"DEF file missing: {path}")
    text = open(path, errors="replace").read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: UNITS or DIEAREA missing")
    scale = float(units.group(1))
    design = {"path": path, "die": tuple(int(value) / scale for value in die.groups())}

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise InputError(f"{path}: no ROW statements")
    row_lines = len(re.findall(r"^ROW\s", text, re.M))
    if row_lines != len(rows):
        raise InputError(f"{path}: {row_lines - len(rows)} of {row_lines} ROW statements unreadable")
    design["rows"] = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale) for x, y, count, _, step, _ in rows]

    components = {}
    for words in sections(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        entry = {"master": words[2], "status": "UNPLACED", "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                entry["status"] = word
                entry["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                entry["orient"] = words[index + 5]
        components[unescape(words[1])] = entry
    design["components"] = components

    pins = {}
    for words in sections(text, "PINS"):
        if words[0] != "-":
            continue
        entry = {"net": None, "layer": None, "location": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = unescape(words[index + 1])
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and entry["location"] is None:
                entry["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        pins[unescape(words[1])] = entry
    design["pins"] = pins

    blockages = []
    try:
        for words in sections(text, "BLOCKAGES"):
            if words[0] != "-" or "PLACEMENT" not in words:
                continue
            density = float(words[words.index("PARTIAL") + 1]) if "PARTIAL" in words else 100.0
            rect = words.index("RECT")
            numbers = [int(word) / scale for word in words[rect + 1:] if re.fullmatch(r"-?\d+", word)][:4]
            blockages.append({"density": density, "box": tuple(numbers), "soft": "SOFT" in words})
    except InputError:
        pass
    design["blockages"] = blockages

    nets = {}
    for words in sections(text, "NETS"):
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        nets[unescape(words[1])] = connections
    design["nets"] = nets

    special_layers = set()
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)\s+\d+", special.group(1)))
    design["special_layers"] = special_layers
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s", nets_text(text)))
    return design


def nets_text(text):
    match = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


# GEOMETRY
def placed_box(component, lef):
    master = lef.get(component["master"])
    if master is None or master["size"] is None:
        raise InputError(f"no LEF size for {component['master']}")
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def pin_location(component, lef, pin):
    master = lef[component["master"]]
    width, height = master["size"]
    px, py = master["pins"][pin]
    x, y = component["location"]
    orient = component["orient"]
    local = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }[orient]
    return (x + local[0], y + local[1])


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(first, second):
    return area((max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3])))


def core_box(design):
    x1 = min(row[0] for row in design["rows"])
    y1 = min(row[1] for row in design["rows"])
    x2 = max(row[0] + row[2] for row in design["rows"])
    heights = sorted({row[1] for row in design["rows"]})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if not steps:
        raise InputError("a single row gives no row height")
    y2 = heights[-1] + min(steps)
    return (x1, y1, x2, y2)


def physical_only(name, master):
    return bool(FILL_MASTER.match(name)) or master["kind"] in PHYSICAL_ONLY_CLASSES or master["class"] == "ENDCAP"


def find_macro(design, path):
    pattern = re.compile("^" + path.replace("/", "[./]") + r"[./]u_macro$")
    found = [name for name, component in design["components"].items() if component["master"] == SRAM_MASTER and pattern.match(name)]
    if len(found) != 1:
        raise InputError(f"{path}: {len(found)} instances of {SRAM_MASTER} match")
    return found[0]


# FIGURES
def figures(design, lef):
    result = {}
    core = core_box(design)
    result["core"] = core
    result["die"] = design["die"]
    macro_boxes = {}
    cell_area = 0.0
    cells = []
    unplaced = []
    counted_cells = 0
    left_out = defaultdict(int)
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if master is None:
            raise InputError(f"no LEF for cell {component['master']}")
        counted = master["class"] != "BLOCK" and not physical_only(component["master"], master)
        if counted:
            counted_cells += 1
        elif master["class"] != "BLOCK":
            left_out[component["master"]] += 1
        if component["location"] is None:
            unplaced.append(name)
            if counted:
                cell_area += master["size"][0] * master["size"][1]
            continue
        box = placed_box(component, lef)
        if master["class"] == "BLOCK":
            macro_boxes[name] = box
        elif counted:
            cell_area += area(box)
            cells.append((name, box))
    macro_area = sum(area(box) for box in macro_boxes.values())
    result["unplaced"] = unplaced
    result["counted"] = counted_cells
    result["left_out"] = dict(left_out)
    result["cell_area"] = cell_area
    result["macro_area"] = macro_area
    result["utilization"] = cell_area / (area(core) - macro_area)
    result["macros"] = macro_boxes
    result["cells"] = cells

    # Regions follow the macros: the capture strip ends at the east capture column, the accumulator strip spans
    # the banks, the control zone lies east of it and the engine array between.
    capture = [macro_boxes[find_macro(design, path)] for path in CAPTURE_MACROS]
    banks = [macro_boxes[find_macro(design, path)] for path in BANK_MACROS]
    capture_east = max(box[2] for box in capture)
    bank_west = min(box[0] for box in banks)
    bank_east = max(box[2] for box in banks)
    regions = {
        "capture strip": (core[0], core[1], capture_east, core[3]),
        "engine array": (capture_east, core[1], bank_west, core[3]),
        "accumulator strip": (bank_west, core[1], bank_east, core[3]),
        "control zone": (bank_east, core[1], core[2], core[3]),
    }
    density = {}
    for region, box in regions.items():
        free = area(box) - sum(overlap(box, macro) for macro in macro_boxes.values())
        used = sum(area(cell) for _, cell in cells if box[0] <= (cell[0] + cell[2]) / 2 < box[2] and box[1] <= (cell[1] + cell[3]) / 2 < box[3])
        density[region] = (used, free, used / free if free > 0 else float("nan"))
    result["regions"] = regions
    result["density"] = density

    # Macro orientations and the edge that each pin row faces.
    orientation = {}
    for path in CAPTURE_MACROS + BANK_MACROS + [REPLICA_MACRO]:
        name = find_macro(design, path)
        component = design["components"][name]
        orientation[path] = (name, component["orient"], PIN_FACING[component["orient"]], component["status"])
    result["orientation"] = orientation

    result["read_registers"] = read_register_distances(design, lef)
    result["pin_sides"] = pin_sides(design)
    return result


def read_register_distances(design, lef):
    loads = defaultdict(list)
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            loads[net].append((instance, pin))
            drivers[(instance, pin)] = net
    outputs = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            component = design["components"].get(instance)
            if component and PASS_THROUGH_MASTER.match(component["master"]) and pin in ("X", "Y"):
                outputs[instance] = net

    distances = {}
    for path in CAPTURE_MACROS + BANK_MACROS + [REPLICA_MACRO]:
        macro = find_macro(design, path)
        component = design["components"][macro]
        rows = []
        for bit in range(64):
            pin = f"A_DOUT[{bit}]"
            net = drivers.get((macro, pin))
            if net is None:
                continue
            origin = pin_location(component, lef, pin)
            pending = [(net, 0)]
            seen = {net}
            while pending:
                current, depth = pending.pop()
                for instance, load_pin in loads[current]:
                    load = design["components"].get(instance)
                    if load is None or load["location"] is None:
                        continue
                    if FLOP_MASTER.match(load["master"]) and load_pin == "D":
                        box = placed_box(load, lef)
                        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                        rows.append((bit, instance, abs(centre[0] - origin[0]) + abs(centre[1] - origin[1])))
                    elif PASS_THROUGH_MASTER.match(load["master"]) and load_pin == "A" and depth < 4:
                        following = outputs.get(instance)
                        if following is not None and following not in seen:
                            seen.add(following)
                            pending.append((following, depth + 1))
        distances[path] = rows
    return distances


def pin_sides(design):
    left, bottom, right, top = design["die"]
    sides = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["location"] is None:
            continue
        x, y = pin["location"]
        gaps = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        sides[name] = (min(gaps, key=gaps.get), x, y)
    return sides


def expected_side(name):
    for side, patterns in PIN_GROUPS.items():
        if any(re.fullmatch(pattern, name) for pattern in patterns):
            return side
    return None


# REPORT
def report(result, out):
    core = result["core"]
    die = result["die"]
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {area(die) / 1e6:.3f} mm2, aspect {(die[2] - die[0]) / (die[3] - die[1]):.2f}", file=out)
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {area(core) / 1e6:.3f} mm2, aspect {(core[2] - core[0]) / (core[3] - core[1]):.2f}", file=out)
    print(f"cell area {result['cell_area'] / 1e6:.4f} mm2, macro area {result['macro_area'] / 1e6:.4f} mm2", file=out)
    print(f"utilization {100 * result['utilization']:.2f} % (cells over core less macros)", file=out)
    print(f"cells counted {result['counted']}, left out {sum(result['left_out'].values())}"
          f"{' (' + ', '.join(f'{count} {name}' for name, count in sorted(result['left_out'].items())) + ')' if result['left_out'] else ''}", file=out)
    print(f"unplaced instances {len(result['unplaced'])}", file=out)
    print("", file=out)
    print(f"{'region':<18} {'cells mm2':>10} {'free mm2':>10} {'density %':>10}", file=out)
    for region, (used, free, density) in result["density"].items():
        print(f"{region:<18} {used / 1e6:>10.4f} {free / 1e6:>10.4f} {100 * density:>10.1f}", file=out)
    print("", file=out)
    print(f"{'macro':<20} {'orient':>6} {'pins face':>9} {'reads':>5} {'max um':>8} {'mean um':>8} {'over':>5}", file=out)
    for path, (name, orient, facing, status) in result["orientation"].items():
        rows = result["read_registers"][path]
        longest = max((row[2] for row in rows), default=0.0)
        mean = sum(row[2] for row in rows) / len(rows) if rows else 0.0
        over = sum(1 for row in rows if row[2] > READ_REACH_UM)
        print(f"{path:<20} {orient:>6} {facing:>9} {len(rows):>5} {longest:>8.1f} {mean:>8.1f} {over:>5}", file=out)
    print("", file=out)
    counts = defaultdict(lambda: defaultdict(int))
    for name, (side, _, _) in result["pin_sides"].items():
        counts[re.sub(r"\[\d+\]$", "[*]", name)][side] += 1
    print(f"{'pins':<16} {'side':>6} {'count':>6} {'expected':>9}", file=out)
    for group in sorted(counts):
        for side, count in sorted(counts[group].items()):
            print(f"{group:<16} {side:>6} {count:>6} {expected_side(group.replace('[*]', '[0]')) or '-':>9}", file=out)


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Floorplan figures of a placed or final layout.")
    parser.add_argument("--placed", help="placed DEF")
    parser.add_argument("--final", help="final DEF, routed and filled")
    parser.add_argument("--floorplan", help="floorplan DEF, for the utilization of the base netlist")
    parser.add_argument("--lef", action="append", help="cell and macro LEF; default the kit's")
    arguments = parser.parse_args(argv)
    if not arguments.placed and not arguments.final:
        parser.error("give --placed, --final or both")
    return arguments


def main(argv):
    arguments = parse_arguments(argv)
    try:
        lef = read_lef(arguments.lef or default_lefs())
        if arguments.floorplan:
            base = figures(read_def(arguments.floorplan), lef)
            print(f"floorplan: utilization {100 * base['utilization']:.2f} % of the base netlist")
            print("")
        for stage, path in (("placed", arguments.placed), ("final", arguments.final)):
            if path:
                print(f"{stage}: {path}")
                report(figures(read_def(path), lef), sys.stdout)
                print("")
    except (InputError, KeyError, ValueError, IndexError) as error:
        print(f"floorplan_report: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
