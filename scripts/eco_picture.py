#!/usr/bin/env python3
"""Picture of where a functional ECO put its cells: the die and its macros, the cells that the patch added (red),
the cells that its timing and closing rounds added (orange) and the start cells that it removed (blue), with a
second panel enlarged around the change."""

import argparse
import re
import subprocess
import sys


def read_def(path):
    """Die box and the placed boxes of the macros, in microns."""
    units = None
    die = None
    macros = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif "RM_IHPSG13" in line and "PLACED" in line or "RM_IHPSG13" in line and "FIXED" in line:
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                macros.append((float(match.group(1)) / units, float(match.group(2)) / units, match.group(3)))
    if units is None or die is None:
        sys.exit("eco_picture: %s has no units or die area" % path)
    return die, macros


def read_macro_size(path, name):
    with open(path) as handle:
        inside = False
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", name]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    sys.exit("eco_picture: no size of %s in %s" % (name, path))


def read_changes(path):
    added = {}
    removed = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["added"] and len(words) == 5:
                added[words[1]] = (float(words[3]), float(words[4]))
            elif words[:1] == ["removed"] and len(words) == 5:
                removed.append((float(words[3]), float(words[4])))
    if not added:
        sys.exit("eco_picture: %s lists no added cell" % path)
    return added, removed


def read_placements(path, names):
    """Places of the named components of a DEF, in microns."""
    units = None
    found = {}
    statement = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += " " + line.strip()
                if statement.endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", statement)
                    name = match.group(1).replace("\\", "") if match else None
                    if name in names:
                        found[name] = (float(match.group(2)) / units, float(match.group(3)) / units)
                    statement = ""
    missing = [name for name in names if name not in found]
    if missing:
        sys.exit("eco_picture: %d listed cells are not placed in %s, the first %s" % (len(missing), path, missing[0]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--added", help="every cell that the ECO added, one a line; the others are repair cells")
    parser.add_argument("--final-def", help="the ECO's final DEF, which places the repair cells")
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if bool(arguments.added) != bool(arguments.final_def):
        sys.exit("eco_picture: --added and --final-def go together")

    die, macros = read_def(arguments.def_file)
    width, height = read_macro_size(arguments.macro_lef, "RM_IHPSG13_1P_512x64_c2_bm_bist")
    patched, removed = read_changes(arguments.changes)
    repaired = {}
    if arguments.added:
        with open(arguments.added) as handle:
            names = {line.strip().replace("\\", "") for line in handle if line.strip()}
        plain_patched = {name.replace("\\", "") for name in patched}
        wanted = names - plain_patched
        repaired = read_placements(arguments.final_def, wanted)
    added = list(patched.values())
    repairs = list(repaired.values())

    # Two panels: the whole die, and the box around every change with a margin.
    # The enlarged panel leaves out the farthest twentieth of the cells on each side, mostly buffers on long nets.
    xs = sorted(x for x, _ in added + repairs + removed)
    ys = sorted(y for _, y in added + repairs + removed)
    low = len(xs) // 20
    high = len(xs) - 1 - low
    margin = 40.0
    zoom = [max(die[0], xs[low] - margin), max(die[1], ys[low] - margin),
            min(die[2], xs[high] + margin), min(die[3], ys[high] + margin)]
    panels = [("die", die, 900), ("change", zoom, 900)]
    images = []
    for name, box, pixels in panels:
        scale = pixels / max(box[2] - box[0], box[3] - box[1])
        size_x = int((box[2] - box[0]) * scale) + 1
        size_y = int((box[3] - box[1]) * scale) + 1

        def point(x, y):
            return (x - box[0]) * scale, size_y - (y - box[1]) * scale

        draw = ["stroke none"]
        for x, y, orient in macros:
            w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
            x0, y0 = point(x, y + h)
            x1, y1 = point(x + w, y)
            draw.append("fill '#c8c8c8' rectangle %d,%d %d,%d" % (x0, y0, x1, y1))
        dot = 1 if name == "die" else 2
        for colour, cells in (("#1f4fd0", removed), ("#f08c00", repairs), ("#e02020", added)):
            for x, y in cells:
                px, py = point(x, y)
                draw.append("fill '%s' rectangle %d,%d %d,%d" % (colour, px - dot, py - dot, px + dot, py + dot))
        draw.append("fill none stroke black rectangle 0,0 %d,%d" % (size_x - 1, size_y - 1))
        image = "%s.%s.png" % (arguments.output, name)
        subprocess.run(["convert", "-size", "%dx%d" % (size_x, size_y), "xc:white", "-draw", " ".join(draw), image],
                       check=True)
        images.append(image)
    subprocess.run(["convert", images[0], "-background", "white", "-splice", "8x0", images[1], "+append",
                    "-colors", "64", arguments.output], check=True)
    print("eco_picture: %s: %d cells added by the patch, %d by repair, %d removed; right panel %.0f x %.0f um at "
          "(%.0f, %.0f)" % (arguments.title, len(added), len(repairs), len(removed), zoom[2] - zoom[0],
                            zoom[3] - zoom[1], zoom[0], zoom[1]))
    for image in images:
        subprocess.run(["rm", "-f", image], check=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
