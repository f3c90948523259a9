import argparse
import collections
import json
import math
import re
import sys

TOLERANCE_MW = 0.1

BUFFER = r"sg13g2_(buf|inv|dlygate)\w*"
LOGIC = r"sg13g2_\w+"
CLOCK_BUFFER = r"clkbuf_(leaf_)?[\d_]*(_f)?"

# the first row whose name and cell patterns both match takes the instance
GROUPS = [
    ("spare cells", "spare cells", r"spare_\w+", LOGIC),
    ("registers", "registers", None, r"sg13g2_s?df\w*"),
    ("clock gates", "clock gates", None, r"sg13g2_slgcp_\d+"),
    ("delay-line macros", "delay-line macros", None, r"RM_IHPSG13_1P_\w+"),
    ("chip-buffer macros", "chip-buffer macros", None, r"RM_IHPSG13_2P_\w+"),
    ("clock-tree buffers", "core clock", rf"{CLOCK_BUFFER}_clk", BUFFER),
    ("clock-tree buffers", "gated branches", rf"{CLOCK_BUFFER}__\d+_", BUFFER),
    ("clock-tree buffers", "delay-line channel clocks", rf"{CLOCK_BUFFER}_channel_clock_\d+|channel_clock_buffer_\d+|clock_mouth_\d+_\d+", BUFFER),
    ("clock-tree buffers", "register clock", rf"{CLOCK_BUFFER}_axi_clk|axi_clk_delay\d+", BUFFER),
    ("clock-tree buffers", "other clock-tree cells", r"(clkbuf|clkinv|clkload)\w*", BUFFER),
    ("repair and port buffers", "design and setup repair", r"(rebuffer|fanout|load_slew|max_cap|max_length|wire|split)\d+", BUFFER),
    ("repair and port buffers", "hold repair", r"hold\d+", BUFFER),
    ("repair and port buffers", "input port buffers", r"input\d+", BUFFER),
    ("repair and port buffers", "output port buffers", r"output\d+", BUFFER),
    ("repair and port buffers", "delay-line write-data buffers", r"write_data_(buffer_\d+_\d+|trunk_\d+(_\d+)?)", BUFFER),
    ("other logic", "synthesis logic", r"_\d+_", LOGIC),
    ("other logic", "logic rebuilt by setup repair", r"(remap|clone|gate_clone|split)\d+", LOGIC),
    ("ties, fill and antenna", "ties", None, r"sg13g2_tie(hi|lo)"),
    # fillers and diodes are not in the netlist, so a table without cell types leaves them none
    ("ties, fill and antenna", "fill", r"FILLER_\d+_\d+", r"sg13g2_(fill|decap)_\d+|"),
    ("ties, fill and antenna", "antenna diodes", r"ANTENNA_\d+", r"sg13g2_antennanp|"),
]

# units of the cells whose names carry one
UNITS = [
    (r"spare_\w+", "spare cells"),
    (r"g_lane\[(\d+)\]\..*", "lane {}"),
    (r"u_writer\..*", "writer"),
    (r"u_delay_line\..*|write_data_buffer_\d+_\d+", "delay line"),
    (r"u_tap_alloc\..*", "tap allocator"),
    (r"u_sched\..*", "scheduler"),
    (r"u_gather\..*", "gather"),
    (r"u_reduce\..*", "reduction"),
    (r"u_error\..*", "error"),
    (r"u_chip_buf\d+\..*", "chip buffers"),
    (r"u_(axi|core)_regs\..*|cf_rdata\[\d+\]\$_\w+", "registers"),
    (r"u_sbus\..*", "searcher bus"),
    (r"[A-Za-z]\w*(\[\d+\])*\$_\w+", "core reset and port registers"),
    (r"(clkbuf|clkinv|clkload|channel_clock_buffer|clock_mouth|axi_clk_delay)\w*", "clock tree"),
    (r"(FILLER|ANTENNA)_[\d_]+", "fill and antenna"),
]
PORT_UNITS = [
    ("fe_", "writer"),
    ("ps_", "tap allocator"),
    ("desp", "chip buffers"),
    ("sbus_", "searcher bus"),
    ("s_axi_", "registers"),
]
UNIT_ORDER = ["writer", "delay line", "tap allocator", "scheduler", "gather", "lane", "reduction", "error",
              "chip buffers", "registers", "searcher bus", "core reset and port registers", "clock tree",
              "fill and antenna"]

REGISTER_CLASSES = [
    ("coefficient registers", r"g_lane\[\d+\]\.u_lane\.u_coef\.g_entry\[\d+\]\.value\[\d+\]\$\w+"),
    ("lane pipeline registers", r"g_lane\[\d+\]\.u_lane\.(sample|operand|product|sum|delta)_\w+\[\d+\]\$\w+"),
    ("error register sets", r"g_lane\[\d+\]\.u_lane\.g_error_set\[\d+\]\.value\[\d+\]\$\w+"),
    ("delay-line capture registers", r"u_delay_line\.g_bank\[\d+\]\.u_bank\.read_data\[\d+\]\$\w+"),
    ("gather registers", r"u_gather\.samples\[\d+\]\$\w+"),
    ("searcher-bus flops", r"u_sbus\.\w+\[\d+\]\$\w+"),
    ("other registers", r".*"),
]


class Failure(Exception):
    pass


def read_table(path, netlist_cells):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        columns = ["instance", "internal_w", "switching_w", "leakage_w", "total_w"]
        if any(column not in header for column in columns):
            raise Failure(f"{path}: header {header} lacks one of {columns}")
        where = [header.index(column) for column in columns]
        cell_column = header.index("cell") if "cell" in header else None
        instances = {}
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            name = fields[where[0]]
            try:
                internal, switching, leakage, total = (float(fields[index]) for index in where[1:])
            except ValueError:
                raise Failure(f"{path}:{number}: a power that is not a number")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise Failure(f"{path}:{number}: a power that is not finite")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Failure(f"{path}:{number}: {name} totals {total} W, not the sum of its parts")
            if name in instances:
                raise Failure(f"{path}:{number}: {name} is listed twice")
            cell = fields[cell_column] if cell_column is not None else ""
            instances[name] = (cell or netlist_cells.get(name, ""), internal, switching, leakage, total)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def read_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    if not outputs:
        raise Failure("no output pins in " + " ".join(paths))
    return outputs


def read_netlist(path, outputs):
    with open(path) as netlist:
        text = netlist.read()
    ports = {}
    for direction, name in re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s*)?(\S+)\s*;", text, re.M):
        ports[name] = direction
    cells = {}
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    for body in text.split(";"):
        found = statement.match(body)
        if not found or found.group(1) in ("module", "input", "output", "wire"):
            continue
        cell, name = found.group(1), found.group(2).lstrip("\\")
        if cell not in outputs:
            raise Failure(f"{path}: {name} is a {cell}, which no LEF describes")
        cells[name] = cell
        for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", found.group(3)):
            for net in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", nets):
                net = net.lstrip("\\")
                (drivers if pin in outputs[cell] else loads)[net].append(name)
    if not cells:
        raise Failure(f"{path}: no instances")
    for net, names in drivers.items():
        if len(names) > 1:
            raise Failure(f"{path}: net {net} has {len(names)} drivers")
    return cells, ports, drivers, loads


def name_unit(name):
    for pattern, unit in UNITS:
        found = re.fullmatch(pattern, name)
        if found:
            return unit.format(*found.groups())
    return None


def port_unit(net, ports):
    port = re.sub(r"\[\d+\]$", "", net)
    if port not in ports:
        return None
    for prefix, unit in PORT_UNITS:
        if port.startswith(prefix):
            return unit
    return None


def spread(labels, cells, neighbours):
    # Each round takes the units of the cells one step further away, by majority,
    # so that a cell joins the nearest unit and a shared cone its largest user.
    while True:
        found = {}
        for name in cells:
            if name in labels:
                continue
            votes = collections.Counter(labels[other] for other in neighbours[name] if other in labels)
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        if not found:
            return
        labels.update(found)


def assign_units(instances, cells, ports, drivers, loads):
    units = {}
    for name in instances:
        unit = name_unit(name)
        if unit:
            units[name] = unit

    fed = collections.defaultdict(list)
    feeding = collections.defaultdict(list)
    port_loads = collections.defaultdict(list)
    for net, (driver,) in drivers.items():
        fed[driver] += loads.get(net, [])
        port = port_unit(net, ports)
        if port and ports[re.sub(r"\[\d+\]$", "", net)] == "output":
            port_loads[driver].append(port)
        for load in loads.get(net, []):
            feeding[load].append(driver)
    for net, names in loads.items():
        port = port_unit(net, ports)
        if port and net not in drivers:
            for name in names:
                feeding[name].append("port " + net)
                units.setdefault("port " + net, port)

    unnamed = [name for name in cells if name not in units]
    for name in unnamed:
        if not fed[name] and port_loads[name]:
            units[name] = collections.Counter(port_loads[name]).most_common(1)[0][0]
    spread(units, unnamed, fed)
    spread(units, unnamed, feeding)
    left = [name for name in unnamed if name not in units]
    if left:
        raise Failure(f"{len(left)} cells feed no unit and are fed by none, such as {left[0]}")
    return units


def classify(instances):
    groups = {}
    for name, (cell, *_) in instances.items():
        for group, row, name_pattern, cell_pattern in GROUPS:
            if name_pattern and not re.fullmatch(name_pattern, name):
                continue
            if cell_pattern and not re.fullmatch(cell_pattern, cell):
                continue
            groups[name] = (group, row)
            break
        else:
            raise Failure(f"{name} ({cell or 'no cell type'}) matches no group")
    return groups


def unit_key(unit):
    lane = re.fullmatch(r"lane (\d+)", unit)
    if lane:
        return (UNIT_ORDER.index("lane"), int(lane.group(1)))
    return (UNIT_ORDER.index(unit) if unit in UNIT_ORDER else len(UNIT_ORDER), unit)


def mw(watts):
    value = watts * 1e3
    return f"{0.0 if abs(value) < 0.005 else value:,.2f}"


def share(watts, table_mw):
    value = watts * 1e3 / table_mw
    return f"{0.0 if abs(value) < 0.0005 else value:.1%}"


def print_table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    print(title)
    print()
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                 for index, value in enumerate(row)]
        print("  ".join(cells).rstrip())
    print()


def report(instances, groups, units, power_mw, arguments):
    table_mw = sum(entry[4] for entry in instances.values()) * 1e3
    print(f"Power of {arguments.table}")
    print(f"{len(instances):,} instances, {table_mw:.2f} mW, sign-off figure power_mw {power_mw:.2f} mW")
    print()

    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, *power) in instances.items():
        group, row = groups[name]
        for key in (group, (group, row)):
            entry = sums[key]
            entry[0] += 1
            for index, value in enumerate(power, 1):
                entry[index] += value
    rows = []
    order = list(dict.fromkeys(group for group, *_ in GROUPS))
    order.sort(key=lambda group: -sums[group][4])
    for group in order:
        count, internal, switching, leakage, total = sums[group]
        rows.append([group, f"{count:,}", mw(internal), mw(switching), mw(leakage), mw(total),
                     share(total, table_mw)])
        parts = [row for name, row, *_ in GROUPS if name == group and sums[(group, row)][0]]
        if len(parts) > 1:
            for row in parts:
                count, internal, switching, leakage, total = sums[(group, row)]
                rows.append(["  " + row, f"{count:,}", mw(internal), mw(switching), mw(leakage), mw(total), ""])
    rows.append(["total", f"{len(instances):,}", *(mw(sum(sums[group][index] for group in order)) for index in range(1, 5)),
                 "100.0%"])
    print_table("Power by group (mW)", ["Group", "Cells", "Internal", "Switching", "Leakage", "Total", "Share"], rows)

    named = collections.defaultdict(lambda: [0, 0.0])
    joined = collections.defaultdict(lambda: [0, 0.0])
    for name, entry in instances.items():
        unit = units[name]
        target = named if name_unit(name) else joined
        target[unit][0] += 1
        target[unit][1] += entry[4]
    rows = []
    lanes = [0, 0.0]
    for unit in sorted(set(named) | set(joined), key=unit_key):
        count = named[unit][0] + joined[unit][0]
        total = named[unit][1] + joined[unit][1]
        if unit.startswith("lane "):
            lanes[0] += count
            lanes[1] += total
        rows.append([unit, f"{count:,}", mw(named[unit][1]), mw(joined[unit][1]), mw(total),
                     share(total, table_mw)])
    rows.append(["lanes together", f"{lanes[0]:,}", "", "", mw(lanes[1]), share(lanes[1], table_mw)])
    print_table("Power by unit (mW); unnamed cells join the unit that they feed",
                ["Unit", "Cells", "Named", "Joined", "Total", "Share"], rows)

    classes = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, entry in instances.items():
        if groups[name][0] != "registers":
            continue
        for register_class, pattern in REGISTER_CLASSES:
            if re.fullmatch(pattern, name):
                classes[register_class][0] += 1
                classes[register_class][1] += entry[1]
                classes[register_class][2] += entry[4]
                break
    rows = []
    for register_class, _ in REGISTER_CLASSES:
        count, internal, total = classes[register_class]
        each = f"{total * 1e6 / count:.2f}" if count else "-"
        rows.append([register_class, f"{count:,}", mw(internal), mw(total), each])
    count = sum(entry[0] for entry in classes.values())
    rows.append(["all registers", f"{count:,}", mw(sum(entry[1] for entry in classes.values())),
                 mw(sum(entry[2] for entry in classes.values())), ""])
    print_table("Register classes", ["Class", "Registers", "Internal mW", "Total mW", "uW each"], rows)


def main():
    parser = argparse.ArgumentParser(description="power of a layout by group, unit and register class")
    parser.add_argument("table", help="instances.tsv of the sign-off power check")
    parser.add_argument("--figures", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for the output pins")
    arguments = parser.parse_args()

    try:
        with open(arguments.figures) as figures:
            power_mw = json.load(figures).get("figures", {}).get("power_mw")
        if not isinstance(power_mw, (int, float)):
            raise Failure(f"{arguments.figures} has no power_mw figure")
        outputs = read_outputs(arguments.lef)
        cells, ports, drivers, loads = read_netlist(arguments.netlist, outputs)
        instances = read_table(arguments.table, cells)
        missing = [name for name in cells if name not in instances]
        if missing:
            raise Failure(f"{len(missing)} instances of the netlist are not in the table, such as {missing[0]}")
        table_mw = sum(entry[4] for entry in instances.values()) * 1e3
        if abs(table_mw - power_mw) > TOLERANCE_MW:
            raise Failure(f"the table sums to {table_mw:.3f} mW, sign-off gives {power_mw:.3f} mW")
        groups = classify(instances)
        for name, (cell, *_) in instances.items():
            if name in cells and cell != cells[name]:
                raise Failure(f"{name} is a {cell} in the table and a {cells[name]} in the netlist")
            if name not in cells and groups[name][1] not in ("fill", "antenna diodes") and cell != "sg13g2_antennanp":
                raise Failure(f"{name} of the table is not in the netlist")
        units = assign_units(instances, cells, ports, drivers, loads)
    except (Failure, OSError, json.JSONDecodeError) as error:
        print(f"report-power: FAIL {error}", file=sys.stderr)
        sys.exit(1)
    report(instances, groups, units, power_mw, arguments)


main()
