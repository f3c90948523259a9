import re
import sys

# The routed changed nets of the scratch session take the place of their
# entries in the patched DEF; every other line of it stays as it is.
patched_def, scratch_def, changes_file, output = sys.argv[1:5]


def net_blocks(path):
    blocks = {}
    inside = False
    name = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                name = line.split()[1]
                blocks[name] = [line]
            elif name is not None:
                blocks[name].append(line)
    return blocks


def connections(block):
    text = " ".join(line.split("+ ROUTED")[0] if "+ ROUTED" in line else line for line in block)
    head = text.split("+ USE")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


changed = []
with open(changes_file) as table:
    for line in table:
        if line.strip():
            changed.append(line.split("\t")[0])

scratch = net_blocks(scratch_def)
replacement = {}
for name in changed:
    if name not in scratch:
        sys.exit(f"splice: {name} is not in the scratch route")
    block = scratch[name]
    if not any("ROUTED" in line for line in block):
        sys.exit(f"splice: {name} has no wire in the scratch route")
    replacement[name] = block

seen = set()
inside = False
skipping = False
with open(patched_def) as lines, open(output, "w") as out:
    for line in lines:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        if inside and line.startswith("    - "):
            name = line.split()[1]
            skipping = name in replacement
            if skipping:
                block = replacement[name]
                seen.add(name)
                out.writelines(block)
                continue
        elif inside and skipping:
            continue
        out.write(line)

missing = set(replacement) - seen
if missing:
    sys.exit(f"splice: not in the patched DEF: {sorted(missing)}")

patched = net_blocks(patched_def)
for name, block in replacement.items():
    if connections(block) != connections(patched[name]):
        sys.exit(f"splice: {name} connects other pins in the scratch route")
print(f"splice: {len(replacement)} nets")
