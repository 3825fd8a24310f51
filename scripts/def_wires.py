#!/usr/bin/env python3
"""Turn the routing of chosen nets in a DEF into layout-database wire commands (a Tcl file)."""
import argparse
import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def net_statements(def_path, wanted):
    """Yield (name, text) of each wanted net in the NETS section."""
    in_nets = False
    name = None
    lines = []
    with open(def_path) as handle:
        for line in handle:
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if name is None and stripped.startswith("- "):
                name = stripped.split()[1]
                lines = [stripped]
            elif name is not None:
                lines.append(stripped)
            if name is not None and stripped.endswith(";"):
                if wanted is None or name in wanted:
                    yield name, " ".join(lines)
                name = None
    if not in_nets:
        raise SystemExit(f"def_wires: {def_path} has no NETS section")


def tcl_word(text):
    return "{" + text + "}"


def parse_routing(name, text):
    """Paths of a net: each a dict of layer, taper and a list of steps."""
    tokens = TOKEN.findall(text)
    paths = []
    index = 0
    rule = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            if keyword == "NONDEFAULTRULE":
                rule = tokens[index + 2]
                index += 3
                continue
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                if keyword != "ROUTED":
                    raise SystemExit(f"def_wires: {name} has {keyword} wiring, which this script does not take")
                index += 2
                index = parse_path(name, tokens, index, paths)
                continue
        if token == "NEW":
            index = parse_path(name, tokens, index + 1, paths)
            continue
        index += 1
    return rule, paths


def parse_path(name, tokens, index, paths):
    path = {"layer": tokens[index], "taper": False, "steps": []}
    index += 1
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "TAPER":
            path["taper"] = True
            index += 1
        elif token == "(":
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            index += 1
            if len(values) != 2:
                raise SystemExit(f"def_wires: {name} has a point with an extension, which this script does not take")
            x = int(last[0]) if values[0] == "*" else int(values[0])
            y = int(last[1]) if values[1] == "*" else int(values[1])
            last = (x, y)
            path["steps"].append(("point", x, y))
        elif token == "RECT":
            values = []
            index += 2
            while tokens[index] != ")":
                values.append(int(tokens[index]))
                index += 1
            index += 1
            path["steps"].append(("rect", *values))
        elif token in ("NEW", "+", ";"):
            break
        elif token in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE"):
            raise SystemExit(f"def_wires: {name} uses {token}, which this script does not take")
        else:
            path["steps"].append(("via", token))
            index += 1
    if not path["steps"] or path["steps"][0][0] != "point":
        raise SystemExit(f"def_wires: a path of {name} does not start at a point")
    paths.append(path)
    return index


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--compare", help="DEF before the route: other nets whose wiring differs are taken too")
    parser.add_argument("--moved", help="file for the names of those other nets")
    args = parser.parse_args()
    if bool(args.compare) != bool(args.moved):
        parser.error("--compare and --moved go together")

    wanted = set(read_names(args.nets))
    moved = set()
    if args.compare:
        routed = dict(net_statements(args.def_path, None))
        before = dict(net_statements(args.compare, set(routed) - wanted))
        # Held nets are special in the routed DEF and carry no regular wiring there.
        moved = {name for name, text in routed.items()
                 if name not in wanted and "+ ROUTED" in text and before.get(name) != text}
        with open(args.moved, "w") as handle:
            handle.writelines(name + "\n" for name in sorted(moved))
    taken = wanted | moved
    found = set()
    out = open(args.tcl, "w")
    out.write("# Made by scripts/def_wires.py from %s\n" % args.def_path)
    out.write("set ::wire_block [[[ord::get_db] getChip] getBlock]\n")
    out.write("set ::wire_tech [[ord::get_db] getTech]\n")
    out.write("proc wire_via {name} {\n"
              "  set via [$::wire_tech findVia $name]\n"
              "  if {$via ne \"NULL\"} { $::wire_encoder addTechVia $via; return }\n"
              "  set via [$::wire_block findVia $name]\n"
              "  if {$via eq \"NULL\"} { error \"def_wires: no via $name\" }\n"
              "  $::wire_encoder addVia $via\n"
              "}\n")
    out.write("set ::wire_encoder [odb::dbWireEncoder]\n")
    for name, text in net_statements(args.def_path, taken):
        found.add(name)
        rule, paths = parse_routing(name, text)
        if not paths:
            continue
        out.write("set ::wire_name %s\n" % tcl_word(name))
        out.write("set ::wire_net [$::wire_block findNet $::wire_name]\n")
        out.write("if {$::wire_net eq \"NULL\"} { error \"def_wires: no net $::wire_name\" }\n")
        out.write("if {[$::wire_net getWire] ne \"NULL\"} { odb::dbWire_destroy [$::wire_net getWire] }\n")
        out.write("$::wire_encoder begin [odb::dbWire_create $::wire_net]\n")
        if rule:
            out.write("set ::wire_rule [$::wire_block findNonDefaultRule %s]\n" % rule)
        for path in paths:
            layer = "[$::wire_tech findLayer %s]" % path["layer"]
            if rule and not path["taper"]:
                out.write("$::wire_encoder newPath %s ROUTED [$::wire_rule getLayerRule %s]\n" % (layer, layer))
            else:
                out.write("$::wire_encoder newPath %s ROUTED\n" % layer)
            for step in path["steps"]:
                if step[0] == "point":
                    out.write("$::wire_encoder addPoint %d %d\n" % (step[1], step[2]))
                elif step[0] == "rect":
                    out.write("$::wire_encoder addRect %d %d %d %d\n" % step[1:])
                else:
                    out.write("wire_via %s\n" % step[1])
        out.write("$::wire_encoder end\n")
    out.close()
    missing = wanted - found
    if missing:
        print("def_wires: %d nets are not in %s, such as %s" % (len(missing), args.def_path, sorted(missing)[0]),
              file=sys.stderr)
        return 1
    print("def_wires: %d nets written to %s, %d of them moved by the router" % (len(found), args.tcl, len(moved)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
