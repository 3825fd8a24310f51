#!/usr/bin/env python3
import argparse
import sys


def scale(source, target, factor):
    section = None
    nets = 0
    for number, line in enumerate(source, 1):
        words = line.split()
        if words and words[0].startswith("*"):
            keyword = words[0]
            if keyword == "*D_NET":
                if len(words) != 3:
                    raise ValueError(f"line {number}: unreadable *D_NET: {line.rstrip()}")
                line = f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n"
                nets += 1
            section = keyword
        elif section == "*CAP" and words:
            # Ground capacitance has one node, coupling capacitance two; the value is last either way.
            if len(words) not in (3, 4):
                raise ValueError(f"line {number}: unreadable capacitance: {line.rstrip()}")
            line = " ".join(words[:-1] + [f"{float(words[-1]) * factor:.6g}"]) + "\n"
        target.write(line)
    if nets == 0:
        raise ValueError("no *D_NET in the input")
    return nets


def main(argv):
    parser = argparse.ArgumentParser(description="Scales every capacitance of a SPEF file by one factor.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("factor", type=float)
    arguments = parser.parse_args(argv)
    try:
        with open(arguments.source) as source, open(arguments.target, "w") as target:
            nets = scale(source, target, arguments.factor)
    except (OSError, ValueError) as error:
        print(f"scale_spef: {error}", file=sys.stderr)
        return 1
    print(f"scale_spef: {nets} nets, capacitance times {arguments.factor}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
