import re
import sys

# A bad layout for the router's rule check: the longest wire of a net is drawn
# once more one track over, where it runs into other nets' wires.
source, net_name, output = sys.argv[1:4]
pitch = {"Metal2": (480, 0), "Metal3": (0, 420), "Metal4": (480, 0)}

lines = open(source).readlines()
inside = False
start = None
best = None
for number, line in enumerate(lines):
    if line.startswith("NETS "):
        inside = True
    elif line.startswith("END NETS"):
        break
    elif inside and line.startswith("    - "):
        start = number if line.split()[1] == net_name else None
    elif start is not None:
        match = re.search(r"(Metal[234]) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
        if match:
            layer, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            length = abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
            if best is None or length > best[0]:
                best = (length, number, layer, int(x1), int(y1), int(x2), int(y2))
if best is None:
    sys.exit(f"bad_wire: no wire of {net_name} on Metal2 to Metal4 in {source}")

length, number, layer, x1, y1, x2, y2 = best
dx, dy = pitch[layer]
copy = f"      NEW {layer} ( {x1 + dx} {y1 + dy} ) ( {x2 + dx} {y2 + dy} )"
if lines[number].rstrip().endswith(";"):
    lines[number] = lines[number].rstrip().rstrip(";").rstrip() + "\n"
    copy += " ;"
lines.insert(number + 1, copy + "\n")
open(output, "w").writelines(lines)
print(f"bad_wire: {layer} wire of {length / 1000:.1f} um of {net_name} copied one track over")
