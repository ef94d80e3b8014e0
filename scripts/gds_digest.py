#!/usr/bin/env python3
# ==============================================================================
# gds_digest.py  SHA-256 of a GDS file without its time stamps
# ==============================================================================

import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the modification and access times, which the
# stream writer takes from the clock.
TIMED_RECORDS = {0x01, 0x05}


def digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"record header cut at byte {position}")
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"record of {length} bytes at byte {position} runs past the file")
        body = data[position:position + length]
        if record in TIMED_RECORDS:
            body = body[:4] + bytes(length - 4)
        sha.update(body)
        records += 1
        position += length
        if record == 0x04:
            break
    else:
        raise ValueError("no ENDLIB record")
    return sha.hexdigest(), records


if __name__ == "__main__":
    try:
        value, count = digest(sys.argv[1])
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL gds_digest: {error}", file=sys.stderr)
        sys.exit(1)
    print(value)
