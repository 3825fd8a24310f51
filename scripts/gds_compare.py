#!/usr/bin/env python3
"""Compares two GDS files record by record, with the dates of the library and cell headers set to zero.

The stream writer stamps the time of writing into BGNLIB and BGNSTR, so two builds of one layout differ in those
bytes alone. Exit 0 when every other byte is equal, 1 when the layouts differ, 2 when a file cannot be read.
"""
import hashlib
import sys

DATED = (b'\x01\x02', b'\x05\x02')  # BGNLIB, BGNSTR


def digest(path):
    h = hashlib.sha256()
    dated = 0
    with open(path, 'rb') as stream:
        data = stream.read()
    at = 0
    while at < len(data):
        length = int.from_bytes(data[at:at + 2], 'big')
        if length < 4 or at + length > len(data):
            raise ValueError(f'{path}: broken record at byte {at}')
        record = bytearray(data[at:at + length])
        if record[2:4] in DATED:
            record[4:] = bytes(length - 4)
            dated += 1
        h.update(record)
        at += length
        if record[2:4] == b'\x04\x00':  # ENDLIB
            break
    else:
        raise ValueError(f'{path}: no ENDLIB record')
    return h.hexdigest(), dated


def main():
    if len(sys.argv) != 3:
        print('usage: gds_compare.py A.gds B.gds')
        return 2
    try:
        (first, dated_first), (second, dated_second) = (digest(path) for path in sys.argv[1:])
    except (OSError, ValueError) as error:
        print(f'gds_compare: {error}')
        return 2
    same = first == second
    print(f'gds_compare: {"SAME" if same else "DIFFERENT"} apart from dates '
          f'({dated_first} and {dated_second} dated records): {sys.argv[1]} {sys.argv[2]}')
    return 0 if same else 1


if __name__ == '__main__':
    sys.exit(main())
