#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import odb

LEVELS = [("ackdet", "Top"), ("ackdet_antenna", "Partition")]
# stage databases whose counted cells are compared one after the other
STAGES = [
    ("2_floorplan", "floorplan"),
    ("3_3_place_gp", "global placement"),
    ("3_place", "placement repair and detailed placement"),
    ("4_cts", "clock tree"),
    ("5_1_grt", "global route"),
    ("6_final", "detailed route and finish"),
]
# the same physical cells that the targets check leaves out of the cells as placed
LEFT_OUT_TYPES = {"CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
LEFT_OUT_NAMES = re.compile(r"fill|decap|tap|antenna")
ADDED_KINDS = [
    ("tie cells on the reset pins of flops without reset",
     lambda name, master, pins: master == "sg13g2_tiehi" and "RESET_B" in pins),
    ("tie cells on other tied pins", lambda name, master, pins: master in ("sg13g2_tiehi", "sg13g2_tielo")),
    ("clock tree buffers and inverters",
     lambda name, master, pins: re.search(r"^(clkbuf_|clkload\d|delaybuf_|late_leaf_)|_clock_(buffer|delay)", name)),
    ("hold buffers on scan shift paths", lambda name, master, pins: re.fullmatch(r"hold\d+", name) and "SCD" in pins),
    ("hold buffers on functional paths", lambda name, master, pins: re.fullmatch(r"hold\d+", name)),
    ("port buffers", lambda name, master, pins: re.fullmatch(r"(input|output)\d+", name)),
    ("scan chain buffers",
     lambda name, master, pins: re.fullmatch(r"(scan_(in|out)\d+|scan_en|test_mode)_buffer", name)),
    ("timing-driven placement buffers", lambda name, master, pins: re.fullmatch(r"place\d+", name)),
    ("repair buffers (wire, fanout, slew, capacitance)",
     lambda name, master, pins: re.fullmatch(r"(wire|fanout|load_slew|max_cap|max_length|rebuffer|split|buffer)\d+",
                                             name)),
]
ENABLE_FLOP = re.compile(r"\$_(DFFE|SDFFE|SDFFCE|DFFSRE|ALDFFE)_")


class InputError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    with open(path) as text:
        return text.read()


def liberty_cells(path):
    cells = {}
    text = read_text(path)
    header = re.compile(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
    starts = [(match.start(), match.group(1)) for match in header.finditer(text)]
    for index, (start, name) in enumerate(starts):
        body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
        area = re.search(r"\barea\s*:\s*([\d.eE+-]+)\s*;", body)
        if not area:
            raise InputError(f"{path}: cell {name} has no area")
        cells[name] = (float(area.group(1)), bool(re.search(r"\n\s*(ff|latch)\s*\(", body)))
    if not cells:
        raise InputError(f"{path}: no cells")
    return cells


def hierarchy(path, level):
    units = {}
    cell = re.compile(r"\s*cell \\(\w+)\$" + re.escape(level) + r"\.(\S+) \\\S+")
    for line in read_text(path).splitlines():
        match = cell.fullmatch(line)
        if match:
            units[match.group(2)] = match.group(1)
    if not units:
        raise InputError(f"{path}: no module instances of {level}")
    return units


# yosys netlist
TOKEN = re.compile(r"\s*(?:(\\\S+)(?:\s*\[(\d+)(?::(\d+))?\])?|([A-Za-z_][\w$]*)(?:\[(\d+)(?::(\d+))?\])?"
                   r"|(\d+)'[bhdo][0-9a-fA-FxXzZ_]+|([{},]))")
DECLARATION = re.compile(r"\s*(input|output|inout|wire)(?: \[(\d+):(\d+)\])? (\\\S+|[A-Za-z_][\w$]*) ?;")
INSTANCE = re.compile(r"  (\\\S+|[A-Za-z_][\w$]*) (\\\S+|[A-Za-z_][\w$]*) +\(")
PIN = re.compile(r"\s*\.([A-Za-z_]\w*)\((.*)\),?")
ASSIGN = re.compile(r"\s*assign (.+) = (.+);")


def bits(expression, widths, where):
    result = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        match = TOKEN.match(expression, position)
        if not match or match.end() == position:
            raise InputError(f"{where}: unparsed expression {expression[position:position + 40]!r}")
        position = match.end()
        escaped, escaped_high, escaped_low, plain, plain_high, plain_low, constant, punctuation = match.groups()
        if punctuation:
            continue
        if constant:
            result.extend([None] * int(constant))
            continue
        name = escaped[1:] if escaped else plain
        high, low = (escaped_high, escaped_low) if escaped else (plain_high, plain_low)
        if high is None and name in widths:
            high, low = widths[name]
        elif high is not None and low is None:
            low = high
        if high is None:
            result.append(name)
        else:
            step = -1 if int(high) >= int(low) else 1
            result.extend(f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step))
    return result


def netlist(path, level):
    lines = read_text(path).splitlines()
    widths = {}
    instances = []
    aliases = []
    module_seen = False
    in_header = False
    current = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        stripped = line.strip()
        if in_header:
            in_header = not stripped.endswith(");")
            continue
        if current is not None:
            match = PIN.fullmatch(line)
            if match:
                current[2][match.group(1)] = bits(match.group(2), widths, where)
                continue
            if stripped == ");":
                instances.append(current)
                current = None
                continue
            raise InputError(f"{where}: unparsed line {stripped[:80]!r}")
        if not stripped or re.fullmatch(r"\(\*.*\*\)|/\*.*\*/", stripped):
            continue
        if stripped.startswith("module "):
            if not stripped.startswith(f"module {level}(") or module_seen:
                raise InputError(f"{where}: module other than {level} in the netlist")
            module_seen = True
            in_header = not stripped.endswith(");")
            continue
        if stripped == "endmodule":
            continue
        match = DECLARATION.fullmatch(line)
        if match:
            name = match.group(4).lstrip("\\")
            if match.group(2) is not None:
                widths[name] = (match.group(2), match.group(3))
            continue
        match = INSTANCE.fullmatch(line)
        if match:
            current = (match.group(2).lstrip("\\"), match.group(1).lstrip("\\"), {})
            continue
        match = ASSIGN.fullmatch(line)
        if match:
            left, right = bits(match.group(1), widths, where), bits(match.group(2), widths, where)
            if len(left) != len(right):
                raise InputError(f"{where}: assignment of {len(right)} bits to {len(left)}")
            aliases.extend(pair for pair in zip(left, right) if pair[1] is not None)
            continue
        raise InputError(f"{where}: unparsed line {stripped[:80]!r}")
    if not module_seen or current is not None:
        raise InputError(f"{path}: no complete module {level}")
    return instances, aliases


def synth_stat(path, level):
    counts = {}
    chip_area = sequential_area = None
    inside = False
    for line in read_text(path).splitlines():
        stripped = line.strip()
        if stripped.startswith("=== "):
            inside = stripped == f"=== {level} ==="
            continue
        if not inside:
            continue
        match = re.fullmatch(r"(\d+)\s+(\S+)\s+(\S+)", stripped)
        if match and re.fullmatch(r"[\d.]+(E[+-]\d+)?", match.group(2)):
            if match.group(3) != "cells":
                counts[match.group(3)] = (int(match.group(1)), match.group(2))
            continue
        match = re.fullmatch(r"Chip area for module '\\?(\S+)': ([\d.]+)", stripped)
        if match:
            chip_area = float(match.group(2))
            continue
        match = re.fullmatch(r"of which used for sequential elements: ([\d.]+) .*", stripped)
        if match:
            sequential_area = float(match.group(1))
    if not counts or chip_area is None or sequential_area is None:
        raise InputError(f"{path}: no statistics of {level}")
    return counts, sequential_area


def odb_name(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\.", ".")


def load(path):
    if not os.path.isfile(path):
        raise InputError(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def counted(block, instances=None):
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in LEFT_OUT_TYPES or LEFT_OUT_NAMES.search(master.getName()):
            continue
        cells[odb_name(inst.getName())] = master.getName()
        if instances is not None:
            instances[odb_name(inst.getName())] = inst
    return cells


def load_pins(inst):
    # the pins that an added cell serves, past any hold buffers in series with it
    pins = set()
    seen = {inst.getName()}
    frontier = [inst]
    while frontier:
        following = []
        for cell in frontier:
            for iterm in cell.getITerms():
                if not iterm.isOutputSignal() or iterm.getNet() is None:
                    continue
                for load in iterm.getNet().getITerms():
                    other = load.getInst()
                    if not load.isInputSignal() or other.getName() in seen:
                        continue
                    if re.fullmatch(r"hold\d+", other.getName()):
                        seen.add(other.getName())
                        following.append(other)
                    else:
                        pins.add(load.getMTerm().getName())
        frontier = following
    return pins


def unit_of(name, units):
    # the deepest module instance whose path starts the name
    parts = name.split(".")
    for length in range(len(parts) - 1, 0, -1):
        path = ".".join(parts[:length])
        if path in units:
            return path
    return ""


def attribute(instances, aliases, units, outputs):
    # named cells and cells that drive a named net of one unit are labelled first
    alias_of = {}

    def root(net):
        while alias_of.get(net, net) != net:
            net = alias_of[net]
        return net

    for left, right in aliases:
        if left is not None and root(left) != root(right):
            alias_of[root(left)] = root(right)
    names = collections.defaultdict(set)
    for net in {net for _, _, pins in instances for nets in pins.values() for net in nets if net} | set(alias_of):
        names[root(net)].add(net)

    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for index, (_, master, pins) in enumerate(instances):
        for pin, nets in pins.items():
            for net in nets:
                if net is not None:
                    (drivers if (master, pin) in outputs else loads)[root(net)].append(index)

    labels = [None] * len(instances)
    for index, (name, master, pins) in enumerate(instances):
        if not re.fullmatch(r"_\d+_", name):
            labels[index] = unit_of(name, units)
            continue
        found = {unit_of(alias, units) for pin, nets in pins.items() if (master, pin) in outputs
                 for net in nets if net for alias in names[root(net)] if "." in alias}
        if len(found) == 1:
            labels[index] = found.pop()

    # the rest take the unit that most of their loads belong to, then that of most drivers
    def fanout(index):
        _, master, pins = instances[index]
        return [load for pin, nets in pins.items() if (master, pin) in outputs
                for net in nets if net for load in loads[root(net)]]

    def fanin(index):
        _, master, pins = instances[index]
        return [driver for pin, nets in pins.items() if (master, pin) not in outputs
                for net in nets if net for driver in drivers[root(net)]]

    def vote(neighbours):
        tally = collections.Counter(labels[other] for other in neighbours if labels[other] is not None)
        if not tally:
            return None
        return min(tally.items(), key=lambda item: (-item[1], item[0]))[0]

    for neighbours in (fanout, fanin):
        waiting = [index for index, label in enumerate(labels) if label is None]
        pending = {index: {other for other in neighbours(index) if labels[other] is None} for index in waiting}
        users = collections.defaultdict(set)
        for index, others in pending.items():
            for other in others:
                users[other].add(index)
        ready = collections.deque(sorted(index for index, others in pending.items() if not others))
        done = set()
        while len(done) < len(pending):
            if not ready:
                # a loop through unnamed flops: the lowest waiting cell goes with what is known
                ready.append(min(set(pending) - done))
            index = ready.popleft()
            if index in done:
                continue
            done.add(index)
            labels[index] = vote(neighbours(index))
            for user in users[index]:
                pending[user].discard(index)
                if not pending[user] and user not in done:
                    ready.append(user)
    return [label if label is not None else "" for label in labels]


def number(value):
    return f"{value:,.0f}"


def signed(value):
    return f"{value:+,.0f}" if round(value) else "0"


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def level_tables(level, title, results, reports, variant, library):
    base = f"{results}/{level}/{variant}"
    units = hierarchy(f"{base}/1_1_yosys_canonicalize.rtlil", level)
    instances, aliases = netlist(f"{base}/1_2_yosys.v", level)
    stat, sequential_area = synth_stat(f"{reports}/{level}/{variant}/synth_stat.txt", level)

    synth = load(f"{base}/1_synth.odb")
    block = synth.getChip().getBlock()
    outputs = set()
    for master in {master for _, master, _ in instances}:
        found = synth.findMaster(master)
        if found is None:
            raise InputError(f"{level}: no master {master} in the synthesized database")
        outputs.update((master, mterm.getName()) for mterm in found.getMTerms() if mterm.getIoType() == "OUTPUT")
    blocks = {master for _, master, _ in instances if synth.findMaster(master).isBlock()}
    synthesized = counted(block)
    synth.destroy(synth)

    # totals against synthesis's own statistics
    kinds = collections.Counter(master for _, master, _ in instances)
    if set(kinds) != set(stat) or any(kinds[master] != stat[master][0] for master in kinds):
        wrong = sorted(master for master in set(kinds) | set(stat)
                       if kinds.get(master, 0) != stat.get(master, (0,))[0])
        raise InputError(f"{level}: netlist and synthesis statistics differ in {', '.join(wrong)}")
    for master, (count, area) in stat.items():
        if master in blocks:
            continue
        if master not in library:
            raise InputError(f"{level}: no Liberty area for {master}")
        figure = float(area)
        if abs(count * library[master][0] - figure) > 0.005 * figure + 0.01:
            raise InputError(f"{level}: {count} x {master} make {count * library[master][0]:.3f} um2, "
                             f"synthesis reports {area}")
    flops_area = sum(library[master][0] for _, master, _ in instances
                     if master not in blocks and library[master][1])
    if abs(flops_area - sequential_area) > 0.01:
        raise InputError(f"{level}: flops make {flops_area:.3f} um2, synthesis reports {sequential_area:.3f}")
    netlist_cells = {name: master for name, master, _ in instances if master not in blocks}
    if set(netlist_cells) != set(synthesized):
        raise InputError(f"{level}: the netlist and the synthesized database hold different cells "
                         f"({len(netlist_cells)} and {len(synthesized)})")

    # cells by module
    labels = attribute(instances, aliases, units, outputs)
    rows = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    for module in set(units.values()) | {level}:
        rows[module]
    for (name, master, _), label in zip(instances, labels):
        if master in blocks:
            continue
        area, sequential = library[master]
        row = rows[units.get(label, level)]
        row[0] += 1
        row[1] += sequential
        row[2] += bool(sequential and ENABLE_FLOP.search(name))
        row[3] += area
    count = collections.Counter(units.values())
    parent = {}
    for path, module in units.items():
        above = unit_of(path, units)
        parent.setdefault(module, set()).add(units.get(above, level))
    table = []
    for module, (cells, flops, enabled, area) in sorted(rows.items(), key=lambda item: (-item[1][0], item[0])):
        name = f"{level}, own logic" if module == level else module
        within = ", ".join(sorted(parent.get(module, {""})))
        table.append([f"``{name}``", f"``{within}``" if within else "", str(count.get(module, 1)),
                      number(cells), number(flops), number(enabled), number(area)])
    total = [sum(row[index] for row in rows.values()) for index in range(4)]
    table.append(["total", "", "", number(total[0]), number(total[1]), number(total[2]), number(total[3])])
    if total[0] != len(netlist_cells):
        raise InputError(f"{level}: rows hold {total[0]} cells of {len(netlist_cells)}")
    lines = list_table(f"{title} (``{level}``), synthesized", ["Module", "Within", "Instances", "Cells", "Flops",
                                                              "Enable flops", "Area (um2)"], table,
                       [28, 22, 10, 10, 10, 10, 12])

    # growth from the synthesized netlist to the cells as placed
    growth = []
    previous = netlist_cells
    before_area = sum(library[master][0] for master in previous.values())
    growth.append(["synthesis", "synthesized netlist", number(len(previous)), number(before_area)])
    swapped = [name for name, master in synthesized.items() if master != previous[name]]
    if any(not re.fullmatch(r"sg13g2_sdfrbp", synthesized[name][:13]) for name in swapped):
        raise InputError(f"{level}: synthesis changed cells other than flops for scan flops")
    growth.append(["synthesis", f"scan flops in place of {len(swapped):,} flops", "",
                   signed(sum(library[synthesized[name]][0] - library[previous[name]][0] for name in swapped))])
    previous = synthesized
    for stage, step in STAGES:
        db = load(f"{base}/{stage}.odb")
        placed = {}
        cells = counted(db.getChip().getBlock(), placed)
        unknown = sorted(set(cells.values()) - set(library))
        if unknown:
            raise InputError(f"{level}: no Liberty area for {', '.join(unknown)} in {stage}")
        added = collections.defaultdict(list)
        for name in cells.keys() - previous.keys():
            pins = load_pins(placed[name])
            kind = next((label for label, test in ADDED_KINDS if test(name, cells[name], pins)), "other cells")
            added[kind].append(library[cells[name]][0])
        placed.clear()
        db.destroy(db)
        removed = collections.defaultdict(list)
        for name in previous.keys() - cells.keys():
            kind = ("synthesized buffers removed" if re.match(r"sg13g2_buf_", previous[name])
                    else "unused logic and synthesized tie cells removed")
            removed[kind].append(library[previous[name]][0])
        resized = [library[cells[name]][0] - library[previous[name]][0]
                   for name in cells.keys() & previous.keys() if cells[name] != previous[name]]
        entries = [(kind, len(areas), sum(areas)) for kind, areas in sorted(removed.items())]
        entries += [(kind, len(added[kind]), sum(added[kind])) for kind, _ in ADDED_KINDS + [("other cells", 0)]
                    if kind in added]
        entries = [(kind, -count if "removed" in kind else count, -area if "removed" in kind else area)
                   for kind, count, area in entries]
        if resized:
            entries.append((f"{len(resized):,} cells resized", 0, sum(resized)))
        if not entries:
            entries.append(("none", 0, 0.0))
        for kind, change, area in entries:
            growth.append([step, kind, signed(change), signed(area)])
        previous = cells
    placed_area = sum(library[master][0] for master in previous.values())
    growth.append(["as placed", "cells as placed", number(len(previous)), number(placed_area)])
    lines += list_table(f"{title} (``{level}``), synthesis to layout", ["Stage", "Change", "Cells", "Area (um2)"],
                        growth, [24, 44, 10, 12])
    return lines, len(netlist_cells), len(previous)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", default="build/flow/results/ihp-sg13g2")
    parser.add_argument("--reports", default="build/flow/reports/ihp-sg13g2")
    parser.add_argument("--variant", default="base")
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--liberty", default=f"{flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    parser.add_argument("--out", default="doc/module_sizes.rst")
    args = parser.parse_args()

    lines = [".. generated by make module-sizes (scripts/module_sizes.py) from the synthesized netlists and the",
             "   stage databases of both levels, so it is not edited by hand", ""]
    try:
        library = liberty_cells(args.liberty)
        placed = {}
        for level, title in LEVELS:
            tables, synthesized, placed[level] = level_tables(level, title, args.results, args.reports,
                                                              args.variant, library)
            lines += tables
            print(f"module sizes: {level} {synthesized:,} cells synthesized, {placed[level]:,} as placed")
    except InputError as error:
        print(f"FAIL module sizes: {error}")
        return 1
    total = placed["ackdet"] + 4 * placed["ackdet_antenna"]
    print(f"module sizes: 4 x {placed['ackdet_antenna']:,} + {placed['ackdet']:,} = {total:,} cells as placed")
    with open(args.out, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")
    print(f"module sizes: {args.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
