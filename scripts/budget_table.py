#!/usr/bin/env python3
import argparse
import csv
import datetime
import os
import re
import sys
import textwrap
import tkinter

INSTANCES = ["u_antenna0", "u_antenna1", "u_antenna2", "u_antenna3"]
MODES = {"func": "Functional mode", "shift": "Shift mode"}
CORNERS = ["slow", "fast"]
IGNORED = ["create_clock", "set_case_analysis", "set_clock_uncertainty", "set_timing_derate", "set_load",
           "set_driving_cell", "set_max_delay", "set_false_path", "all_clocks", "get_clocks", "all_inputs",
           "all_outputs", "set_propagated_clock"]


class Failure(Exception):
    pass


def read_budgets(sdc, budget_file):
    """Each port pattern's -max delay and clock, as the partition's SDC sets them from the budget file."""
    interpreter = tkinter.Tcl()
    found = []

    # the SDC's own budget file gives way to the one named here, and the clock arrival procedures are left out
    def source(path):
        if os.path.basename(path) == "budget.tcl":
            interpreter.eval("uplevel #0 [list ::tcl_source %s]" % tcl_word(budget_file))

    def get_ports(patterns):
        return interpreter.eval("list port " + tcl_word(patterns))

    def delay(direction, *words):
        words = list(words)
        options = {}
        while words and words[0].startswith("-"):
            option = words.pop(0)
            options[option] = True if option in ("-max", "-min", "-add_delay") else words.pop(0)
        if len(words) != 2 or "-clock" not in options:
            raise Failure(f"{sdc}: set_{direction}_delay {' '.join(words)} is not a clocked delay on ports")
        value, objects = words
        objects = interpreter.splitlist(objects)
        if "-min" in options or objects[:1] != ("port",):
            return ""
        for pattern in interpreter.splitlist(objects[1]):
            found.append((pattern, direction, options["-clock"], value))
        return ""

    interpreter.eval("rename source ::tcl_source")
    interpreter.createcommand("source", source)
    interpreter.createcommand("get_ports", get_ports)
    interpreter.createcommand("at_mean_arrival", lambda clock: interpreter.eval("list -clock " + tcl_word(clock)))
    interpreter.createcommand("set_input_delay", lambda *words: delay("input", *words))
    interpreter.createcommand("set_output_delay", lambda *words: delay("output", *words))
    for command in IGNORED:
        interpreter.createcommand(command, lambda *words: "")
    try:
        interpreter.eval("::tcl_source " + tcl_word(sdc))
    except tkinter.TclError as error:
        raise Failure(f"{sdc}: {error}")
    if not found:
        raise Failure(f"{sdc} sets no port delays")
    return found


def tcl_word(text):
    return "{" + text + "}"


def matches(pattern, port):
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, port) is not None


def read_slacks(path):
    if not os.path.isfile(path):
        raise Failure(f"no flat timing results in {path}")
    with open(path) as text:
        lines = text.readlines()
    header = [line[1:].strip() for line in lines if line.startswith("#")]
    lines = [line for line in lines if not line.startswith("#")]
    rows = []
    reader = csv.DictReader(lines, delimiter="\t")
    wanted = ["instance", "port", "direction", "setup_ns", "hold_ns"]
    if reader.fieldnames != wanted:
        raise Failure(f"{path} has columns {reader.fieldnames}, not {wanted}")
    for row in reader:
        for column in ("setup_ns", "hold_ns"):
            if row[column] != "none":
                try:
                    row[column] = float(row[column])
                except ValueError:
                    raise Failure(f"{path}: slack {row[column]!r} of {row['instance']}/{row['port']}")
        rows.append(row)
    instances = sorted({row["instance"] for row in rows})
    if instances != INSTANCES:
        raise Failure(f"{path} covers {', '.join(instances) or 'no instance'}, not {', '.join(INSTANCES)}")
    if len(header) < 2:
        raise Failure(f"{path} does not say which run wrote it")
    return header, rows


def worst(values):
    numbers = [value for value in values if value != "none"]
    return min(numbers) if numbers else None


def bus(port):
    match = re.fullmatch(r"(.*)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def bit_ranges(bits):
    ranges = []
    for bit in sorted(bits, reverse=True):
        if ranges and ranges[-1][1] == bit + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ", ".join(f"[{high}:{low}]" if high != low else f"[{high}]" for high, low in ranges)


def describe(budgets_by_bit):
    """One cell text for a bus whose bits may have different budgets."""
    groups = {}
    for bit, budget in budgets_by_bit.items():
        groups.setdefault(budget, []).append(bit)
    if len(groups) == 1:
        return [next(iter(groups))]
    return [budget + ("" if bits == [None] else " " + bit_ranges(bits)) for budget, bits in sorted(groups.items())]


def slack_text(value):
    return "no path" if value is None else f"{value:.3f}"


def table(budgets, results):
    """Rows of one mode: port, direction, clock, budget, setup slack per instance, worst hold slack."""
    ports = {}
    for row in results["slow"]:
        name, bit = bus(row["port"])
        ports.setdefault(name, {"direction": row["direction"], "bits": {}})["bits"][bit] = row["port"]
    keys = {(row["instance"], row["port"]) for row in results["slow"]}
    for corner in CORNERS[1:]:
        if {(row["instance"], row["port"]) for row in results[corner]} != keys:
            raise Failure(f"the {corner} corner's results name other ports than the slow corner's")
    slack = {}
    for corner in CORNERS:
        for row in results[corner]:
            slack.setdefault((row["instance"], row["port"]), {"setup": [], "hold": []})
            slack[(row["instance"], row["port"])]["setup"].append(row["setup_ns"])
            slack[(row["instance"], row["port"])]["hold"].append(row["hold_ns"])

    rows = []
    for name in sorted(ports, key=lambda name: (ports[name]["direction"] != "input", name)):
        port = ports[name]
        clocks = {}
        figures = {}
        for bit, full in port["bits"].items():
            found = [(clock, value) for pattern, direction, clock, value in budgets
                     if direction == port["direction"] and matches(pattern, full)]
            clocks[bit] = ", ".join(sorted({clock for clock, _ in found})) or "none"
            figures[bit] = ", ".join(sorted({value for _, value in found})) or "none"
        width = "" if list(port["bits"]) == [None] else f"[{max(port['bits'])}:{min(port['bits'])}]"
        cells = [f"``{name}{width}``", port["direction"], describe(clocks), describe(figures)]
        for instance in INSTANCES:
            cells.append(slack_text(worst(value for full in port["bits"].values()
                                          for value in slack[(instance, full)]["setup"])))
        cells.append(slack_text(worst(value for instance in INSTANCES for full in port["bits"].values()
                                      for value in slack[(instance, full)]["hold"])))
        cells += ["", ""]
        rows.append(cells)
    return rows


def write_table(out, rows):
    headings = ["Port", "Delay", "Clock", "Budget before (ns)", "Setup slack before, u_antenna0 (ns)",
                "u_antenna1 (ns)", "u_antenna2 (ns)", "u_antenna3 (ns)", "Worst hold slack before (ns)",
                "Budget after (ns)", "Worst setup slack after (ns)"]
    out.write(".. list-table::\n   :header-rows: 1\n\n")
    for cells in [headings] + rows:
        for index, cell in enumerate(cells):
            lines = cell if isinstance(cell, list) else [cell]
            prefix = "   * - " if index == 0 else "     - "
            if len(lines) == 1:
                out.write((prefix + lines[0]).rstrip() + "\n")
            else:
                out.write(prefix + "| " + lines[0] + "\n")
                for line in lines[1:]:
                    out.write("       | " + line + "\n")
    out.write("\n")


def paragraph(text):
    return textwrap.fill(text, 116, break_on_hyphens=False, break_long_words=False) + "\n\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budget", default="flow/ackdet_antenna/budget.tcl")
    parser.add_argument("--sdc", default="flow/ackdet_antenna", help="folder of the partition's func.sdc and shift.sdc")
    parser.add_argument("--slack", default="build/own_checks/flat", help="folder of the flat timing results")
    parser.add_argument("--out", default="doc/budget.rst")
    args = parser.parse_args()
    os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

    try:
        if not os.path.isfile(args.budget):
            raise Failure(f"no budget file {args.budget}")
        headers = {}
        tables = {}
        for mode in MODES:
            budgets = read_budgets(os.path.join(args.sdc, f"{mode}.sdc"), args.budget)
            results = {}
            for corner in CORNERS:
                path = os.path.join(args.slack, f"{mode}_{corner}.tsv")
                header, results[corner] = read_slacks(path)
                stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
                headers[(mode, corner)] = (header, stamp)
            tables[mode] = table(budgets, results)
    except Failure as error:
        print(f"FAIL budget table: {error}")
        return 1

    inputs = {}
    for corner in CORNERS:
        found = re.search(r"flat timing of (\S+) with (\S+), mode \w+, corner \w+, parasitics (\S+) and (\S+)$",
                          headers[("func", corner)][0][0])
        if not found:
            print(f"FAIL budget table: the func {corner} results do not name their netlists and parasitics")
            return 1
        inputs[corner] = found.groups()
    stamps = sorted(f"{stamp:%Y-%m-%d %H:%M}" for _, stamp in headers.values())
    written = f"at {stamps[0]} UTC" if stamps[0] == stamps[-1] else f"between {stamps[0]} and {stamps[-1]} UTC"
    with open(args.out, "w") as out:
        out.write(f".. Generated by scripts/budget_table.py from {args.budget} and the flat timing results; "
                  "edit those and run it again.\n\n")
        out.write("Partition port budgets\n======================\n\n")
        out.write(paragraph(
            "Each port of ``ackdet_antenna`` is constrained in the partition's own SDC by a budget, counted from the "
            "mean clock arrival at the partition's registers, and the partition is closed against those budgets "
            "alone. The tables set every budget beside the worst slack that flat timing finds through that pin in "
            "each of the four instances, so a budget that is too loose or too tight shows where it is used. A bus "
            "is one row, and a budget or clock that differs between its bits is given for each range of bits. "
            "Clock pins carry no budget and are left out."))
        out.write(paragraph(
            "The slacks come from scripts/flat_timing.tcl, which links the top's netlist with the partition's, "
            "reads the top's SPEF and the partition's SPEF once for each instance, and joins the two sides of every "
            "net that crosses a partition pin into one network. Each mode is timed with the top's SDC at the slow corner with maximum RC and at the fast "
            "corner with minimum RC, with propagated clocks and 5% derates. Setup slack is the worse of the two "
            "corners, and the hold column gives the worst of all four instances. For an input only paths that end "
            "inside the instance through the pin count, and for an output only paths that leave through it. A pin "
            f"with no path is held constant in that mode or has no load on the other side. The results were written {written}."))
        out.write(".. list-table::\n   :header-rows: 1\n\n   * - Level\n     - Netlist\n"
                  "     - Slow corner parasitics\n     - Fast corner parasitics\n")
        for level, index in (("top", 0), ("partition", 1)):
            out.write(f"   * - {level}\n     - ``{inputs['slow'][index]}``\n     - ``{inputs['slow'][index + 2]}``\n"
                      f"     - ``{inputs['fast'][index + 2]}``\n")
        out.write("\n")
        out.write(paragraph(
            "The budgets are revised once from these results, and the columns for the revised budgets stay empty "
            "until then."))
        out.write("Flat timing\n-----------\n\n.. list-table::\n   :header-rows: 1\n\n")
        out.write("   * - Mode\n     - Corner\n     - Setup WNS (ns)\n     - Setup TNS (ns)\n"
                  "     - Hold WNS (ns)\n     - Hold TNS (ns)\n")
        for mode in MODES:
            for corner in CORNERS:
                figures = re.findall(r"-?\d+\.\d+", headers[(mode, corner)][0][1])
                out.write(f"   * - {mode}\n     - {corner}\n" + "".join(f"     - {value}\n" for value in figures[:4]))
        out.write("\n")
        for mode, title in MODES.items():
            out.write(f"{title}\n{'-' * len(title)}\n\n")
            write_table(out, tables[mode])
    print(f"budget table: {sum(len(rows) for rows in tables.values())} rows written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
