#!/usr/bin/env python3
"""Sum of resistance and capacitance of the net that reaches one instance pin, from a SPEF file.

Used to compare the flow's extraction with the sign-off's (record Closure of both revisions). The capacitance
is given in pF after the file's C_UNIT scale.
"""
import argparse
import sys


def net_at_pin(path, instance, pin):
    names = {}
    c_unit = 1.0
    in_map = False
    target = None
    block = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if line.startswith('*C_UNIT'):
                c_unit = float(words[1]) * {'PF': 1.0, 'FF': 1e-3}[words[2].upper()]
                continue
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                if len(words) == 2 and words[0].startswith('*'):
                    names[words[1]] = words[0]
                    continue
                if not words:
                    continue
                in_map = False
            if line.startswith('*D_NET'):
                if target is None:
                    target = f'{names.get(instance, instance)}:{pin}'
                block = [words]
                continue
            if block is None:
                continue
            block.append(words)
            if line.startswith('*END'):
                if any(w[:1] == ['*I'] and len(w) > 1 and w[1] == target for w in block):
                    return summarise(block, c_unit)
                block = None
    return None


def summarise(block, c_unit):
    section = None
    resistance = capacitance = 0.0
    segments = 0
    for words in block[1:]:
        if not words:
            continue
        if words[0].startswith('*'):
            section = words[0]
            continue
        if section == '*RES':
            resistance += float(words[-1])
            segments += 1
        elif section == '*CAP':
            capacitance += float(words[-1])
    return resistance, segments, capacitance * c_unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--pin', required=True, help='INSTANCE/PIN')
    parser.add_argument('spef', nargs='+')
    args = parser.parse_args()
    instance, pin = args.pin.rsplit('/', 1)
    status = 0
    for path in args.spef:
        found = net_at_pin(path, instance, pin)
        if found is None:
            print(f'{path}: no net reaches {args.pin}')
            status = 1
            continue
        resistance, segments, capacitance = found
        print(f'{path}: {args.pin} net {resistance:.1f} ohm in {segments} segments, {capacitance:.4f} pF')
    return status


if __name__ == '__main__':
    sys.exit(main())
