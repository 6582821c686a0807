import argparse
import hashlib
import struct
import sys

# the library and structure headers carry the time of writing, which differs from run to run
DATED_RECORDS = {0x0102, 0x0502}


def content_hash(path):
    data = open(path, "rb").read()
    digest = hashlib.sha256()
    position = 0
    dated = 0
    while True:
        if position + 4 > len(data):
            sys.exit(f"FAIL gds_hash: {path}: ends at byte {position} without an ENDLIB record")
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"FAIL gds_hash: {path}: record of {length} bytes at byte {position} does not fit")
        body = data[position + 4:position + length]
        if record in DATED_RECORDS:
            body = bytes(len(body))
            dated += 1
        digest.update(data[position:position + 4] + body)
        position += length
        if record == 0x0400:
            break
    if dated == 0:
        sys.exit(f"FAIL gds_hash: {path}: no library or structure header")
    return digest.hexdigest(), dated


parser = argparse.ArgumentParser(description="sha256 of a GDS file with its dates set to zero")
parser.add_argument("gds", nargs="+")
arguments = parser.parse_args()

for path in arguments.gds:
    value, dated = content_hash(path)
    print(f"{value}  {path} ({dated} dates zeroed)")
