#!/usr/bin/env python3
"""SHA-256 of layout files, a GDS's record dates set to zero; --check DIR LIST compares."""
import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry twelve 2-byte date fields that change with every
# write of the same layout.
DATED_RECORDS = {0x01, 0x05}


def gds_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f"{path}: record header cut short at byte {offset}")
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"{path}: bad record length {length} at byte {offset}")
        chunk = bytearray(data[offset:offset + length])
        if record in DATED_RECORDS:
            if length != 28:
                raise SystemExit(f"{path}: date record of {length} bytes at byte {offset}")
            chunk[4:28] = bytes(24)
        digest.update(chunk)
        offset += length
        if record == 0x04:
            break
    else:
        raise SystemExit(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def file_hash(path):
    if path.endswith(".gds"):
        return gds_hash(path)
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def check(folder, listing):
    wanted = []
    with open(listing) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                raise SystemExit(f"{listing}: cannot read line: {line.rstrip()}")
            wanted.append(fields)
    if not wanted:
        raise SystemExit(f"{listing}: no files listed")
    failed = 0
    for digest, name in wanted:
        path = f"{folder}/{name}"
        try:
            found = file_hash(path)
        except OSError as error:
            print(f"FAIL {name}: {error.strerror}")
            failed += 1
            continue
        if found != digest:
            print(f"FAIL {name}: {found} differs from release 1.1's {digest}")
            failed += 1
        else:
            print(f"PASS {name}")
    return failed


if len(sys.argv) == 4 and sys.argv[1] == "--check":
    failures = check(sys.argv[2], sys.argv[3])
    print(f"tile against release 1.1: {failures} of the listed files differ")
    sys.exit(1 if failures else 0)
for name in sys.argv[1:]:
    print(f"{file_hash(name)}  {name}")
