#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import defaultdict

STRAP_LAYERS = ("Metal5", "TopMetal1")
BUCKET_UM = 20.0
TOLERANCE_UM = 0.01


class InputError(Exception):
    pass


# TECHNOLOGY LEF
def read_limits(path):
    if not os.path.isfile(path):
        raise InputError(f"technology LEF missing: {path}")
    layers = []
    limits = {}
    kinds = {}
    name = None
    for line in open(path, errors="replace"):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and name is None:
            name = words[1]
            layers.append(name)
        elif name is not None and words[:2] == ["END", name]:
            name = None
        elif name is not None and words[0] == "TYPE":
            kinds[name] = words[1]
        elif name is not None and words[0] == "DCCURRENTDENSITY":
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                raise InputError(f"{path}: DCCURRENTDENSITY of {name} is not a single average value: {line.strip()!r}")
            limits[name] = float(words[2])
    routing = [layer for layer in layers if kinds.get(layer) == "ROUTING"]
    cut_between = {}
    for index, layer in enumerate(layers):
        if kinds.get(layer) == "CUT" and 0 < index < len(layers) - 1:
            below, above = layers[index - 1], layers[index + 1]
            if below in routing and above in routing:
                cut_between[(below, above)] = layer
    return limits, kinds, cut_between


# DEF SUPPLY WIRING
def read_supply(path, nets):
    if not os.path.isfile(path):
        raise InputError(f"DEF missing: {path}")
    text = open(path, errors="replace").read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"{path}: UNITS missing")
    scale = float(units.group(1))

    vias = {}
    section = re.search(r"^VIAS\s+(\d+)\s*;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        raise InputError(f"{path}: VIAS section missing")
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        try:
            cut_layer = words[words.index("LAYERS") + 2]
            cut = [int(value) / scale for value in words[words.index("CUTSIZE") + 1:words.index("CUTSIZE") + 3]]
            spacing = [int(value) / scale for value in words[words.index("CUTSPACING") + 1:words.index("CUTSPACING") + 3]]
            rows, columns = (int(value) for value in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3])
        except (ValueError, IndexError):
            raise InputError(f"{path}: via {words[1]} is not a generated cut array: {' '.join(words[:8])}")
        if "ORIGIN" in words or "OFFSET" in words:
            raise InputError(f"{path}: via {words[1]} has an origin or offset, which this check does not place")
        width = columns * cut[0] + (columns - 1) * spacing[0]
        height = rows * cut[1] + (rows - 1) * spacing[1]
        vias[words[1]] = {"cut_layer": cut_layer, "cuts": rows * columns, "half": (width / 2, height / 2)}
    if len(vias) != int(section.group(1)):
        raise InputError(f"{path}: VIAS declares {section.group(1)} and holds {len(vias)}")

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise InputError(f"{path}: SPECIALNETS section missing")
    wires = defaultdict(list)
    placed_vias = defaultdict(list)
    found = set()
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise InputError(f"{path}: unreadable special net {' '.join(words[:4])!r}")
        net = words[1]
        if net not in nets:
            continue
        found.add(net)
        body = " ".join(words)
        for element in re.split(r"\s(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s", body)[1:]:
            element = re.sub(r"\s\+ USE \w+.*$", "", element)
            match = re.fullmatch(r"(\w+) (\d+)(?: \+ SHAPE (\w+))? \( (-?\d+) (-?\d+) \)(.*)", element.strip())
            if not match:
                raise InputError(f"{path}: unreadable wiring of {net}: {element[:80]!r}")
            layer, width, shape, x, y, rest = match.groups()
            width = int(width) / scale
            x, y = int(x) / scale, int(y) / scale
            rest = rest.strip()
            if rest in vias:
                placed_vias[(net, vias[rest]["cut_layer"])].append((x, y, rest))
                continue
            points = [(x, y)]
            for px, py in re.findall(r"\( (-?\d+|\*) (-?\d+|\*) \)", rest):
                previous = points[-1]
                points.append((previous[0] if px == "*" else int(px) / scale, previous[1] if py == "*" else int(py) / scale))
            if re.sub(r"\( (-?\d+|\*) (-?\d+|\*) \)", "", rest).strip() or len(points) < 2:
                raise InputError(f"{path}: unreadable wiring of {net}: {element[:80]!r}")
            for start, end in zip(points, points[1:]):
                half = width / 2
                box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half, max(start[0], end[0]) + half, max(start[1], end[1]) + half)
                wires[(net, layer)].append({"box": box, "width": width, "shape": shape or "-"})
    missing = set(nets) - found
    if missing:
        raise InputError(f"{path}: no special wiring for {', '.join(sorted(missing))}")
    return wires, placed_vias, vias


# LOOKUP
class Index:
    def __init__(self, boxes):
        self.buckets = defaultdict(list)
        for item in boxes:
            box = item["box"]
            for column in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
                self.buckets[column].append(item)

    def holding(self, *points):
        first = points[0]
        found = []
        for item in self.buckets.get(int(first[0] // BUCKET_UM), []):
            box = item["box"]
            if all(box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM for x, y in points):
                found.append(item)
        return found

    def touching(self, box):
        found = []
        for column in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
            for item in self.buckets.get(column, []):
                other = item["box"]
                if other[0] - TOLERANCE_UM <= box[2] and box[0] <= other[2] + TOLERANCE_UM \
                        and other[1] - TOLERANCE_UM <= box[3] and box[1] <= other[3] + TOLERANCE_UM and item not in found:
                    found.append(item)
        return found


# CURRENT FILES
def read_segments(path):
    if not os.path.isfile(path):
        raise InputError(f"current file missing: {path}")
    segments = []
    with open(path, newline="") as stream:
        for number, row in enumerate(csv.reader(stream), start=1):
            if not row:
                continue
            try:
                segments.append((row[0].strip(), float(row[1]), float(row[2]), row[3].strip(), float(row[4]), float(row[5]), float(row[6])))
            except (ValueError, IndexError):
                if number == 1 and len(row) == 7:
                    continue
                raise InputError(f"{path}: line {number} unreadable: {','.join(row)[:100]!r}")
            if len(row) != 7:
                raise InputError(f"{path}: line {number} has {len(row)} fields, expected 7")
    if not segments:
        raise InputError(f"{path}: no segments")
    return segments


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="DC current density on the supply straps and their vias against the kit's limits.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF, with DCCURRENTDENSITY")
    parser.add_argument("--current", action="append", required=True, metavar="NET=FILE",
                        help="segment currents of one supply net in amperes, as the sign-off's static drop analysis writes them")
    return parser.parse_args(argv)


def main(argv):
    arguments = parse_arguments(argv)
    try:
        files = dict(entry.split("=", 1) for entry in arguments.current)
        limits, kinds, cut_between = read_limits(arguments.tech_lef)
        checked_cuts = [cut_between.get(pair) for pair in (("Metal4", "Metal5"), ("Metal5", "TopMetal1"))]
        top_cut = checked_cuts[1]
        for layer in list(STRAP_LAYERS) + checked_cuts:
            if layer is None or layer not in limits:
                raise InputError(f"{arguments.tech_lef}: no DCCURRENTDENSITY for {layer or 'a strap via layer'}")
        wires, placed_vias, vias = read_supply(arguments.def_file, list(files))
        segments = {net: read_segments(path) for net, path in files.items()}
    except (InputError, OSError, ValueError) as error:
        print(f"check_strap_current: cannot check: {error}", file=sys.stderr)
        return 2

    print(f"limits from {arguments.tech_lef}, DCCURRENTDENSITY AVERAGE")
    print("note: the LEF states no temperature. The SG13G2 Process Specification (Maximum Current Densities) gives the"
          " same figures, per cut for vias, for 11 years at 105 C, and no derating to the 125 C corner.")
    for layer in list(STRAP_LAYERS) + checked_cuts:
        unit = "mA/um" if kinds[layer] == "ROUTING" else "mA per cut"
        print(f"  {layer:<10} {limits[layer]:>6.2f} {unit}")
    print("")

    # Worst density on every strap layer and cut layer, by net.
    worst = {}
    unmatched = defaultdict(int)
    counted = defaultdict(int)
    delivered = {}
    for net, rows in segments.items():
        strap_index = {layer: Index(wires[(net, layer)]) for layer in STRAP_LAYERS}
        via_index = {}
        for cut in checked_cuts:
            items = []
            for x, y, name in placed_vias[(net, cut)]:
                half = vias[name]["half"]
                items.append({"box": (x - half[0], y - half[1], x + half[0], y + half[1]), "cuts": vias[name]["cuts"], "name": name})
            via_index[cut] = Index(items)
        # A long via array can be split into several connections. Each then carries its share of the cuts.
        via_segments = defaultdict(list)
        strap_load = {}
        for first_layer, x1, y1, second_layer, x2, y2, current in rows:
            milliamps = abs(current) * 1000.0
            if first_layer == second_layer and first_layer in STRAP_LAYERS:
                # A segment that joins two overlapping shapes is judged on the narrower one.
                holders = strap_index[first_layer].holding((x1, y1), (x2, y2))
                if holders:
                    holder = max(holders, key=lambda wire: wire["width"])
                else:
                    ends = [strap_index[first_layer].holding(point) for point in ((x1, y1), (x2, y2))]
                    if not all(ends):
                        unmatched[(net, first_layer)] += 1
                        continue
                    holder = min((max(end, key=lambda wire: wire["width"]) for end in ends), key=lambda wire: wire["width"])
                width = holder["width"]
                key = (net, first_layer if holder["shape"] == "STRIPE" else f"{first_layer} {holder['shape'].lower()}")
                value = milliamps / width
                where = f"({x1:.2f}, {y1:.2f}) to ({x2:.2f}, {y2:.2f}), {width:.2f} um wide, {milliamps:.3f} mA"
            else:
                cut = cut_between.get((first_layer, second_layer)) or cut_between.get((second_layer, first_layer))
                if cut not in checked_cuts:
                    continue
                # The solver puts the two nodes of a via apart, often both outside the cut array, so the via is the
                # one that the segment crosses.
                holders = via_index[cut].touching((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                if not holders:
                    unmatched[(net, cut)] += 1
                    continue
                via_segments[(cut, id(holders[0]))].append((milliamps, x1, y1, holders[0]))
                if cut == top_cut:
                    upper = (x1, y1) if first_layer == "TopMetal1" else (x2, y2)
                    for strap in strap_index["TopMetal1"].holding(upper)[:1]:
                        strap_load.setdefault(id(strap), [strap, 0.0])[1] += milliamps
                continue
            counted[key] += 1
            if key not in worst or value > worst[key][0]:
                worst[key] = (value, where)
        # The block's pins cover its TopMetal1 straps, and the solver feeds them along their whole length, so it
        # finds almost no current along them. Each strap is therefore also judged on all that it delivers
        # through its vias, which it carries when the chip feeds it at one end.
        for strap, milliamps in strap_load.values():
            key = (net, "TopMetal1 load")
            value = milliamps / strap["width"]
            box = strap["box"]
            where = f"strap at x {(box[0] + box[2]) / 2:.2f}, {strap['width']:.2f} um wide, {milliamps:.3f} mA delivered"
            counted[key] += 1
            if key not in worst or value > worst[key][0]:
                worst[key] = (value, where)
        delivered[net] = sum(milliamps for _, milliamps in strap_load.values())

        for (cut, _), shares in via_segments.items():
            milliamps, x1, y1, holder = max(shares, key=lambda share: share[0])
            cuts = holder["cuts"] / len(shares)
            key = (net, cut)
            value = milliamps / cuts
            where = f"({x1:.2f}, {y1:.2f}), {holder['name']}, {len(shares)} connections, {milliamps:.3f} mA over {cuts:.1f} cuts"
            counted[key] += len(shares)
            if key not in worst or value > worst[key][0]:
                worst[key] = (value, where)

    failures = []
    print(f"{'net':<5} {'layer':<16} {'segments':>9} {'worst':>9} {'limit':>7} {'use %':>6}  where")
    for net in files:
        for layer in list(STRAP_LAYERS) + checked_cuts:
            if (net, layer) not in worst:
                failures.append(f"{net} {layer}: no segment of the current file lies on a strap or strap via")
        for key in sorted(key for key in worst if key[0] == net):
            layer = key[1]
            limit = limits[layer.split()[0]]
            value, where = worst[key]
            print(f"{net:<5} {layer:<16} {counted[key]:>9} {value:>9.4f} {limit:>7.2f} {100 * value / limit:>6.1f}  {where}")
            if value > limit:
                failures.append(f"{net} {layer}: {value:.4f} over the limit of {limit:.2f} at {where}")

    for net, milliamps in delivered.items():
        print(f"{net}: the TopMetal1 straps deliver {milliamps:.1f} mA in all")
        if milliamps <= 0:
            failures.append(f"{net}: no current flows through the TopMetal1 straps")

    # A segment that lies on no supply shape of the DEF means that the two files disagree.
    for (net, layer), count in sorted(unmatched.items()):
        failures.append(f"{net} {layer}: {count} segments lie on no wire or via of the net in the DEF")
    print("")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS every strap and strap via within the kit's DC current density limits")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
