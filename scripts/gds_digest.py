#!/usr/bin/env python3
"""SHA-256 of a GDSII stream with the dates of its library and structures set to zero.

    gds_digest.py FILE.gds [FILE.gds ...]

Prints one line a file in the form of sha256sum, so that two builds of one layout at different
times give the same digest.
"""
import hashlib
import struct
import sys

# Record types whose data are dates: BGNLIB and BGNSTR, twelve 2-byte integers each
DATED = {0x0102, 0x0502}


def digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: cut record header at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position} leaves the file")
        body = data[position + 4:position + length]
        if kind in DATED:
            if len(body) != 24:
                raise ValueError(f"{path}: date record of {len(body)} bytes at byte {position}")
            body = bytes(24)
        sha.update(data[position:position + 4])
        sha.update(body)
        records += 1
        position += length
        if kind == 0x0400:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    if any(data[position:]):
        raise ValueError(f"{path}: data after ENDLIB")
    return sha.hexdigest(), records


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    status = 0
    for path in sys.argv[1:]:
        try:
            value, _ = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}", file=sys.stderr)
            status = 1
            continue
        print(f"{value}  {path}")
    return status


if __name__ == "__main__":
    sys.exit(main())
