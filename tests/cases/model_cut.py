import sys

source, header, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

# every group that opens with this header, from its line to its closing brace
kept = []
position = 0
count = 0
while True:
    start = text.find(header + " {", position)
    if start < 0:
        break
    line = text.rfind("\n", 0, start) + 1
    depth = 0
    end = text.index("{", start)
    while True:
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
        if depth == 0:
            break
    if text[end:end + 1] == "\n":
        end += 1
    kept.append(text[position:line])
    position = end
    count += 1
kept.append(text[position:])

if count == 0:
    sys.exit(f"{source}: no group {header}")
open(target, "w").write("".join(kept))
print(f"{target}: {count} groups {header} removed")
