"""Functional patch of a synthesized netlist for the routed database.

Takes the registers that the patched RTL adds, those whose logic reads them
and those listed as changed, copies their logic cones from the patched
netlist down to registers, macros and ports, and writes them as a Tcl file
for the ECO stage, with the base netlist patched the same way for the
equivalence check. Usage:

    netlist_diff.py BASE.v PATCHED.v START.def LEF... --changed LIST --tcl PATCH.tcl
        --netlist PATCHED_BASE.v --summary SUMMARY.txt
"""

import argparse
import re
import sys
from collections import defaultdict

CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
BUFFERS = {"sg13g2_buf"}


def read_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin] = plain(net.strip())
        cells[plain(name)] = (master, pins)
    return ports, cells


class Netlist:
    def __init__(self, path, directions):
        self.ports, self.cells = read_netlist(path)
        self.directions = directions
        self.driver = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port, None)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = ("cell", name, pin)

    def sequential(self, name):
        master = self.cells[name][0]
        if master.startswith("RM_IHPSG13") or "df" in master or "lgcp" in master:
            return True
        return False

    def inputs(self, name):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if self.directions[master].get(pin) == "INPUT")

    def sinks(self):
        """Every input of a register, clock gate or macro but its clock, and every output port."""
        result = {}
        for name, (master, pins) in self.cells.items():
            if not self.sequential(name):
                continue
            for pin, net in self.inputs(name):
                if pin not in CLOCK_PINS:
                    result[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                result[("port", port)] = port
        return result


def read_components(def_file):
    components = {}
    inside = False
    for line in open(def_file):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            words = line.split()
            if len(words) > 2 and words[0] == "-":
                components[words[1].replace("\\", "")] = words[2]
    return components


def family(master):
    return re.sub(r"_\d+$", "", master)


def reaches(netlist, net, targets, memo):
    """Whether the net's logic reads one of the target registers."""
    stack = [net]
    order = []
    while stack:
        current = stack.pop()
        if current in memo:
            continue
        memo[current] = None
        order.append(current)
        source = netlist.driver.get(current)
        if source is None or source[0] == "port":
            memo[current] = False
            continue
        if netlist.sequential(source[1]):
            memo[current] = source[1] in targets
            continue
        stack.extend(n for _, n in netlist.inputs(source[1]))
    for current in reversed(order):
        if memo[current] is None:
            source = netlist.driver[current]
            memo[current] = any(memo.get(n) for _, n in netlist.inputs(source[1]))
    return memo[net]


def read_listed(path, netlist):
    """Changed points, each a register, 'REGISTER PIN' or an output port."""
    listed = set()
    if not path:
        return listed
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            listed.add((words[0], words[1]))
        elif len(words) == 1:
            name = words[0].removesuffix(":data")
            while netlist.ports.get(name) == "output" or (
                netlist.driver.get(name, ("",))[0] == "cell"
                and family(netlist.cells[netlist.driver[name][1]][0]) in BUFFERS
            ):
                source = netlist.driver.get(name)
                if source is None or source[0] != "cell":
                    sys.exit(f"listed port {words[0]} has no driver")
                if netlist.sequential(source[1]):
                    name = source[1]
                    break
                name = netlist.inputs(source[1])[0][1]
            if name not in netlist.cells or not netlist.sequential(name):
                sys.exit(f"listed point {words[0]} is neither a register nor an output port that a register drives")
            listed.add((name, "D"))
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("start_def")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--changed", help="more changed inputs, a line 'REGISTER PIN' each")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--netlist", required=True, help="the base netlist with the patch applied")
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    directions = read_directions(options.lefs)
    base = Netlist(options.base, directions)
    patched = Netlist(options.patched, directions)
    components = read_components(options.start_def)
    listed = read_listed(options.changed, patched)

    base_sinks = base.sinks()
    patched_sinks = patched.sinks()
    removed = sorted({name for name, _ in base_sinks if name != "port"} - set(patched.cells))
    if removed:
        sys.exit(f"registers removed by the change are not handled: {removed[:5]}")
    if set(base.ports) != set(patched.ports):
        sys.exit("the ports differ, which is not handled")

    # New registers, registers whose logic reads a new one, and those that the
    # equivalence check found different. Every other register keeps its logic
    # in the database, which the equivalence check of the result confirms.
    # A new register is clocked by a clock port or by a new clock gate that a
    # clock port clocks; a new clock gate by a clock port.
    new_registers = sorted(name for name in patched.cells if patched.sequential(name) and name not in base.cells)
    gates = {name for name in new_registers if "lgcp" in patched.cells[name][0]}
    clock_port = {}
    gate_of = {}
    for name in sorted(gates) + [name for name in new_registers if name not in gates]:
        clock = patched.cells[name][1].get("CLK")
        source = patched.driver.get(clock)
        if patched.ports.get(clock) == "input":
            clock_port[name] = clock
            gate_of[name] = ""
        elif name not in gates and source and source[0] == "cell" and source[1] in gates and source[2] == "GCLK":
            clock_port[name] = clock_port[source[1]]
            gate_of[name] = source[1]
        else:
            sys.exit(f"new register {name} is clocked by {clock}, neither a clock port nor a new clock gate on one")
    gated_clocks = {patched.cells[name][1]["GCLK"] for name in gates}
    memo = {}
    changed = []
    for key, net in sorted(patched_sinks.items()):
        name, pin = key
        if name in new_registers or key in listed or reaches(patched, net, set(new_registers), memo):
            if name != "port" and name not in new_registers and key not in base_sinks:
                sys.exit(f"a new input {name}/{pin} on an old register is not handled")
            changed.append(key)
    if any(name == "port" for name, _ in changed):
        sys.exit("an output port's logic changed, which is not handled")
    unknown = listed - set(patched_sinks)
    if unknown:
        sys.exit(f"listed inputs not in the patched netlist: {sorted(unknown)[:5]}")

    # The cones are copied whole, down to registers, macros and ports. A net
    # inside the start database is never reused, even where a cell of the same
    # name and function drives it: repair there may have moved an inversion
    # across it, which keeps the registers' logic but not the net's.
    # Synthesis buffers are left out, each net taking its buffer's input, and
    # repair buffers the nets again for their placed lengths.
    copied = []
    seen = set()
    boundary = {}
    alias = {}

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    stack = [patched_sinks[key] for key in changed if not (key[0] in new_registers and key[1] == "RESET_B")]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = patched.driver.get(net)
        if source is None:
            sys.exit(f"undriven net {net} in the patched netlist")
        if source[0] == "port":
            boundary[net] = ("port", net, None, net)
            continue
        name, pin = source[1], source[2]
        if patched.sequential(name):
            if name in new_registers:
                boundary[net] = ("new", name, pin, net)
            elif name in components:
                base_net = base.cells[name][1].get(pin)
                if base_net is None:
                    sys.exit(f"pin {name}/{pin} is unconnected in the base netlist")
                boundary[net] = ("cell", name, pin, base_net)
            else:
                sys.exit(f"register {name} is not in the database")
            continue
        if family(patched.cells[name][0]) in BUFFERS:
            alias[net] = patched.inputs(name)[0][1]
            stack.append(alias[net])
            continue
        copied.append(name)
        for _, input_net in patched.inputs(name):
            stack.append(input_net)
    copied = sorted(set(copied))

    prefix = "eco1_"

    def reference(net):
        net = resolve(net)
        if net in boundary and boundary[net][0] != "new":
            kind = boundary[net]
            if kind[0] == "port":
                return f"port {{{kind[1]}}}"
            return f"pin {{{kind[1]}}} {kind[2]}"
        return f"net {{{prefix}{net}}}"

    def base_net(net):
        net = resolve(net)
        if net in boundary and boundary[net][0] != "new":
            return boundary[net][3]
        return prefix + net

    # Tcl data for the ECO stage
    with open(options.tcl, "w") as out:
        out.write("# generated by eco/netlist_diff.py from the base and patched synthesized netlists\n")
        out.write("set eco_registers {\n")
        for name in new_registers:
            master, pins = patched.cells[name]
            out.write(f"  {{{{{name}}} {master} {{{clock_port[name]}}} {{{gate_of[name]}}}}}\n")
        out.write("}\nset eco_cells {\n")
        for name in copied:
            out.write(f"  {{{{{prefix}{name}}} {patched.cells[name][0]}}}\n")
        out.write("}\nset eco_connections {\n")
        for name in new_registers + copied:
            master, pins = patched.cells[name]
            instance = name if name in new_registers else prefix + name
            for pin, net in sorted(pins.items()):
                if pin in CLOCK_PINS and name in new_registers:
                    if gate_of[name]:
                        out.write(f"  {{{{{instance}}} {pin} net {{{prefix}{net}}}}}\n")
                    continue
                if pin == "RESET_B" and name in new_registers:
                    out.write(f"  {{{{{instance}}} {pin} tie {{}}}}\n")
                    continue
                out.write(f"  {{{{{instance}}} {pin} {reference(net)}}}\n")
        out.write("}\nset eco_changed {\n")
        for name, pin in changed:
            if name not in new_registers:
                out.write(f"  {{{{{name}}} {pin} {reference(patched_sinks[(name, pin)])}}}\n")
        out.write("}\n")

    # the base netlist with the same patch, for the equivalence check
    def identifier(name):
        if name in base.ports or re.fullmatch(r"[A-Za-z_][\w$]*", name):
            return name
        return f"\\{name} "

    text = open(options.base).read()
    for name, pin in changed:
        if name in new_registers:
            continue
        for form in (f" \\{name}  (", f" {name} ("):
            if form in text:
                start = text.index(form)
                break
        else:
            sys.exit(f"register {name} not found in the base netlist")
        end = text.index(");", start)
        replacement = f".{pin}({identifier(base_net(patched_sinks[(name, pin)]))})"
        body = re.sub(rf"\.{pin}\([^()]*\)", lambda match: replacement, text[start:end], count=1)
        text = text[:start] + body + text[end:]
    def netlist_net(name, pin, net):
        if pin == "RESET_B" and name in new_registers:
            return f"{name}_tie"
        if pin in CLOCK_PINS and net not in gated_clocks:
            return net
        return base_net(net)

    wires = []
    for name in new_registers + copied:
        master, pins = patched.cells[name]
        for pin, net in pins.items():
            wire = f"  wire {identifier(netlist_net(name, pin, net))};"
            if pin not in CLOCK_PINS and netlist_net(name, pin, net) not in base.driver and wire not in wires:
                wires.append(wire)
    first = text.index("\n  wire ")
    text = text[:first] + "\n" + "\n".join(wires) + text[first:]
    lines = []
    for name in new_registers + copied:
        master, pins = patched.cells[name]
        instance = name if name in new_registers else prefix + name
        connections = ", ".join(f".{pin}({identifier(netlist_net(name, pin, net))})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {identifier(instance)}({connections});")
        if name in new_registers and "RESET_B" in pins:
            lines.append(f"  sg13g2_tiehi {identifier(name + '_tie')}(.L_HI({identifier(name + '_tie')}));")
    end = text.rindex("endmodule")
    with open(options.netlist, "w") as out:
        out.write(text[:end] + "\n".join(lines) + "\n" + text[end:])

    # base logic that only the changed inputs read, which the change leaves dead
    loads = defaultdict(list)
    for name, (master, pins) in base.cells.items():
        for pin, net in pins.items():
            if directions[master].get(pin) == "INPUT":
                loads[net].append((name, pin))
    changed_pins = {key for key in changed if key[0] not in new_registers}
    dead = set()
    stack = [base_sinks[key] for key in changed_pins]
    while stack:
        net = stack.pop()
        source = base.driver.get(net)
        if source is None or source[0] != "cell" or base.sequential(source[1]) or source[1] in dead:
            continue
        name = source[1]
        outputs = [n for p, n in base.cells[name][1].items() if directions[base.cells[name][0]].get(p) == "OUTPUT"]
        if any(n in base.ports for n in outputs):
            continue
        if all(load in changed_pins or load[0] in dead for n in outputs for load in loads[n]):
            dead.add(name)
            stack.extend(n for _, n in base.inputs(name))

    with open(options.summary, "w") as out:
        out.write(f"new registers: {len(new_registers)}\n")
        out.write(f"  of which clock gates: {len(gates)}\n")
        for name in new_registers:
            if gate_of[name]:
                out.write(f"  {name} behind {gate_of[name]}\n")
        out.write(f"changed register inputs: {len([k for k in changed if k[0] not in new_registers])}\n")
        for name, pin in changed:
            if name not in new_registers:
                out.write(f"  changed {name}/{pin}\n")
        out.write(f"copied logic cells: {len(copied)}\n")
        counts = defaultdict(int)
        for name in copied:
            counts[patched.cells[name][0]] += 1
        for master in sorted(counts):
            out.write(f"  {master} {counts[master]}\n")
        out.write(f"base cells left dead: {len(dead)}\n")
        out.write(f"synthesized cells: base {len(base.cells)}, patched {len(patched.cells)}\n")
    print(open(options.summary).read(), end="")


if __name__ == "__main__":
    main()
