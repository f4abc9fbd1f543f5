#!/usr/bin/env python3
"""SHA-256 of a GDS stream with the date fields of its BGNLIB and BGNSTR records blanked.

Two builds of the same layout write the same records but the time they were written, so this digest tells whether a
rebuild reproduced a layout. Usage: gds_digest.py FILE...; prints the digest, the records read and the dated ones.
Exits 1 on a stream that does not end in a clean record or holds no dated record.
"""
import hashlib
import sys

DATED = (b'\x01\x02', b'\x05\x02')  # BGNLIB, BGNSTR


def digest(path):
    with open(path, 'rb') as stream:
        data = stream.read()
    sha = hashlib.sha256()
    offset = records = dated = 0
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 2], 'big')
        if length < 4 or offset + length > len(data):
            break
        record = data[offset:offset + length]
        if record[2:4] in DATED:
            record = record[:4] + bytes(length - 4)
            dated += 1
        sha.update(record)
        records += 1
        offset += length
    # A stream may be padded with zeros after ENDLIB
    if data[offset:].strip(b'\x00') or dated == 0:
        raise ValueError(f'{path}: unreadable after {records} records at byte {offset}')
    return sha.hexdigest(), records, dated


def main(paths):
    status = 0
    for path in paths:
        try:
            value, records, dated = digest(path)
            print(f'{value} {records} records, {dated} dated {path}')
        except (OSError, ValueError) as error:
            print(f'gds_digest: {error}')
            status = 1
    return status


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
