#!/usr/bin/env python3
"""SHA-256 of a GDSII stream with the dates of BGNLIB and BGNSTR set to zero.

The stream writer stamps the library and every structure with the time of writing, so two streams of the
same layout differ in those records alone. Exit 2 on a file that ends inside a record.
"""
import hashlib
import struct
import sys

DATED_RECORDS = {0x0102, 0x0502}


def content_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError("stream ends inside a record header")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"record of length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        if kind == 0x0400:
            break
    return digest.hexdigest()


def main():
    status = 0
    for path in sys.argv[1:]:
        try:
            print(f"{content_hash(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"gds: {path}: {error}", file=sys.stderr)
            status = 2
    return status if len(sys.argv) > 1 else 2


if __name__ == "__main__":
    sys.exit(main())
