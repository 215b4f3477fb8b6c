#!/usr/bin/env python3
# a small stand-in for the freeze database: text files and a GDS whose dates are set by the caller
import os
import struct
import sys

folder, stamp, edit = sys.argv[1], int(sys.argv[2]), sys.argv[3] if len(sys.argv) > 3 else ""


def record(kind, body):
    return struct.pack(">HH", len(body) + 4, kind) + body


os.makedirs(folder, exist_ok=True)
for name in ("6_final.odb", "6_final.def", "6_final.v"):
    with open(os.path.join(folder, name), "w") as out:
        out.write(f"{name} of the case\n" + ("changed\n" if name == edit else ""))
date = struct.pack(">12H", 2026, 12, stamp, 10, 0, 0, 2026, 12, stamp, 10, 0, 0)
with open(os.path.join(folder, "6_final.gds"), "wb") as out:
    out.write(record(0x0002, struct.pack(">H", 600)) + record(0x0102, date) + record(0x0206, b"LIB\0")
              + record(0x0502, date) + record(0x0606, b"top\0") + record(0x0700, b"") + record(0x0400, b""))
