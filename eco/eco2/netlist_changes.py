import re
import sys

# The nets whose connections differ between two netlists of the flow: new,
# removed, and those with a pin added or taken away. Prints the count and,
# with a goal file, fails unless that file's nets_rerouted bound equals it.
base_path, changed_path = sys.argv[1:3]
goal_path = sys.argv[3] if len(sys.argv) > 3 else None


def connections(path):
    text = open(path).read()
    body = text.split(");", 1)[1]
    nets = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "endmodule", "assign")):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"netlist_changes: unread statement in {path}: {statement[:80]}")
        cell, instance, pins = match.groups()
        instance = instance.lstrip("\\")
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            nets.setdefault(net.strip().lstrip("\\"), set()).add((instance, pin))
    if not nets:
        sys.exit(f"netlist_changes: no connection read from {path}")
    return nets


base = connections(base_path)
changed = connections(changed_path)
names = sorted(name for name in set(base) | set(changed) if base.get(name) != changed.get(name))
for name in names:
    kind = "new" if name not in base else "removed" if name not in changed else "changed"
    print(f"{kind}\t{name}")
print(f"nets whose connections change: {len(names)}")

if goal_path:
    goal = re.search(r'figure = "nets_rerouted"\s*\nmax = (\d+)', open(goal_path).read())
    if not goal:
        sys.exit(f"netlist_changes: no nets_rerouted goal in {goal_path}")
    if int(goal.group(1)) != len(names):
        sys.exit(f"netlist_changes: the goal allows {goal.group(1)} rerouted nets, the netlists differ in {len(names)}")
    print(f"nets_rerouted goal: {goal.group(1)}, as counted")
