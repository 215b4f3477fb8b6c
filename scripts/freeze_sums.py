#!/usr/bin/env python3
import argparse
import hashlib
import os
import struct
import sys

FILES = ["6_final.odb", "6_final.def", "6_final.v", "6_final.gds"]
# BGNLIB and BGNSTR carry the time of writing, which differs on every rebuild
GDS_DATES = (0x0102, 0x0502)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        if not path.endswith(".gds"):
            for block in iter(lambda: data.read(1 << 20), b""):
                sha.update(block)
            return sha.hexdigest()
        while True:
            header = data.read(4)
            if len(header) < 4:
                break
            length, kind = struct.unpack(">HH", header)
            body = data.read(max(length - 4, 0))
            if kind in GDS_DATES:
                body = bytes(len(body))
            sha.update(header + body)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="sha256 sums of the netlist-freeze database")
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("sums", help="the sums file")
    parser.add_argument("folder", help="the folder that holds the database")
    args = parser.parse_args()

    if args.action == "write":
        with open(args.sums, "w") as out:
            out.write(f"# written by scripts/freeze_sums.py from {os.path.relpath(args.folder)}; GDS sums skip the dates\n")
            for name in FILES:
                out.write(f"{digest(os.path.join(args.folder, name))}  {name}\n")
        print(f"wrote {args.sums}")
        return

    if not os.path.exists(args.sums):
        print(f"FAIL  no sums file {args.sums}")
        sys.exit(1)
    failures = 0
    listed = 0
    for line in open(args.sums):
        if not line.strip() or line.startswith("#"):
            continue
        expected, name = line.split()
        listed += 1
        path = os.path.join(args.folder, name)
        if not os.path.exists(path):
            print(f"FAIL  {name}: missing")
            failures += 1
        elif digest(path) != expected:
            print(f"FAIL  {name}: differs from the frozen database")
            failures += 1
        else:
            print(f"PASS  {name}")
    if listed != len(FILES):
        print(f"FAIL  {args.sums} lists {listed} files, expected {len(FILES)}")
        failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
