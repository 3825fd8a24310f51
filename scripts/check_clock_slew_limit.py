#!/usr/bin/env python3
import argparse
import os
import re
import sys


class InputError(Exception):
    pass


# SDC COMMANDS
def commands(path, seen):
    if not os.path.isfile(path):
        raise InputError(f"SDC file missing: {path}")
    lines = open(path).read().splitlines()
    if not any(line.strip() and not line.strip().startswith("#") for line in lines):
        raise InputError(f"{path} holds no command")
    text = "\n".join(lines)
    for opening, closing in ("{}", "[]"):
        if text.count(opening) != text.count(closing):
            raise InputError(f"{path}: unbalanced {opening}{closing}")

    command = ""
    first = 0
    for number, line in enumerate(lines, start=1):
        if not command:
            first = number
        command += line.rstrip()
        if command.endswith("\\"):
            command = command[:-1] + " "
            continue
        stripped = command.strip()
        command = ""
        if not stripped or stripped.startswith("#"):
            continue
        yield path, first, stripped

        # Sourced files are read too, since a limit there binds the same mode.
        source = re.match(r"^source\s+(\S+)$", stripped)
        if source:
            target = source.group(1)
            if re.search(r"[$\[{]", target):
                raise InputError(f"{path}:{first}: cannot follow {stripped!r}")
            if target not in seen:
                seen.add(target)
                yield from commands(target, seen)
    if command:
        raise InputError(f"{path}: ends inside a continued line")


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Fails on a clock-path slew limit in the constraints, which the project does not yet measure.")
    parser.add_argument("sdc", nargs="+", help="mode constraints")
    return parser.parse_args(argv)


def main(argv):
    arguments = parse_arguments(argv)
    limits = []
    others = []
    read = set()
    try:
        for sdc in arguments.sdc:
            read.add(sdc)
            for path, number, text in commands(sdc, read):
                if not re.search(r"\bset_max_transition\b", text):
                    continue
                (limits if re.search(r"\s-clock_path\b", text) else others).append((path, number, text))
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"check_clock_slew_limit: cannot check: {error}", file=sys.stderr)
        return 2

    print(f"read {len(read)} files: {', '.join(sorted(read))}")
    for path, number, text in others:
        print(f"{path}:{number}: {text} (not a clock-path limit)")
    if limits:
        for path, number, text in limits:
            print(f"FAIL {path}:{number}: {text}")
        print("FAIL a clock-path slew limit needs its own measurement on the final layout at every corner and mode,"
              " at every pin of the clock tree, before it is added")
        return 1
    print("PASS no set_max_transition -clock_path, so no clock-path slew limit to measure")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
