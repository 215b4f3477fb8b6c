import shutil
import sys

source, scale, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]

# one nominal extraction serves every corner: the capacitance unit carries the corner's scale
with open(source, "rb") as reader, open(target, "wb") as writer:
    found = set()
    for line in reader:
        if line.startswith(b"*C_UNIT"):
            if line.split()[1:] != [b"1", b"PF"]:
                sys.exit(f"FAIL  {source}: capacitance unit {line.decode().strip()}, not 1 PF")
            line = f"*C_UNIT {scale:g} PF\n".encode()
            found.add("unit")
        elif line.startswith(b"*DIVIDER"):
            # the layout is flat and its names hold slashes, so a bar, which no name holds, divides instead
            line = b"*DIVIDER |\n"
            found.add("divider")
        writer.write(line)
        if line.startswith((b"*NAME_MAP", b"*PORTS", b"*D_NET")):
            break
    if found != {"unit", "divider"}:
        sys.exit(f"FAIL  {source}: no {' or '.join(sorted({'unit', 'divider'} - found))} line in the header")
    shutil.copyfileobj(reader, writer, 1 << 24)
print(f"{target}: capacitance x{scale:g} of {source}")
