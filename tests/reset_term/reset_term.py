#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time

LEVELS = ("ackdet_antenna", "ackdet")
MACROS = ("64x64", "256x64", "512x64")
PLAIN_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
MEMORY_PORTS = {"$memwr_v2", "$memrd_v2"}
PROOF_SECONDS = 60


def fail(message):
    print(f"RESET TERM FAIL: {message}")
    sys.exit(1)


def specified_counts(spec):
    text = re.sub(r"\s+", " ", open(spec).read())
    match = re.search(r"A partition holds ([\d,]+) gates over .*? and the top ([\d,]+) gates", text)
    if not match:
        fail(f"no gate counts in the clocking section of {spec}")
    return dict(zip(LEVELS, (int(figure.replace(",", "")) for figure in match.groups())))


def patched_gates(patch):
    gates = set()
    module = gate = None
    for line in open(patch):
        if line.startswith("+++ "):
            module = os.path.basename(line.split()[1]).removesuffix(".sv")
            gate = None
            continue
        if line.startswith("@@"):
            gate = None
        found = re.search(r"clock_gate\s+(\w+)\s*\(", line)
        if found:
            gate = found.group(1)
        if line.startswith(("+", "-")) and not line.startswith(("+++", "---")) and ".enable" in line and gate:
            gates.add(f"{module}.{gate}")
    return gates


def yosys(script, log, seconds):
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True,
                                timeout=seconds)
    except FileNotFoundError:
        return "yosys not found"
    except subprocess.TimeoutExpired:
        return f"yosys did not end within {seconds} s"
    if result.returncode != 0:
        return f"yosys ended with {result.returncode}, see {log}"
    return None


def elaborate(top, rtl, work):
    sram = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    models = [os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    models += [os.path.join(sram, f"RM_IHPSG13_1P_{size}_c2_bm_bist.v") for size in MACROS]
    for model in models:
        if not os.path.isfile(model):
            fail(f"no SRAM model {model}")
    sources = [f"{rtl}/{folder}/{name}" for folder in ("common", "antenna", "top")
               for name in sorted(os.listdir(f"{rtl}/{folder}")) if name.endswith(".sv")]

    # read_slang keeps the kit's macro models as black boxes for their celldefine, and reads their core model only
    # so that they parse. The gate stays an instance, so that its enable is a pin of its own.
    blackboxes = ["sg13g2_slgcp_1"] + (["ackdet_antenna"] if top != "ackdet_antenna" else [])
    script = os.path.join(work, f"{top}_elaborate.ys")
    netlist = os.path.join(work, f"{top}.json")
    with open(script, "w") as out:
        out.write(f"read_slang {' '.join(models)} tests/models/sg13g2_slgcp_1.v {' '.join(sources)} --top {top} "
                  f"--keep-hierarchy {' '.join('--blackboxed-module ' + name for name in blackboxes)}\n")
        out.write(f"hierarchy -top {top}\nproc\nflatten\nwrite_json {netlist}\n")
    error = yosys(script, os.path.join(work, f"{top}_elaborate.log"), 300)
    if error:
        fail(f"{top}: elaboration failed: {error}")
    with open(netlist) as text:
        return json.load(text)["modules"][top]


class Level:
    def __init__(self, module, top):
        self.top = top
        self.cells = module["cells"]
        self.port_bits = {bit for port in module["ports"].values() for bit in port["bits"]}
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    for bit in bits:
                        self.loads.setdefault(bit, []).append((name, pin))
        self.scopes = {cell["attributes"]["hdlname"]: cell["attributes"]
                       for cell in self.cells.values() if cell["type"] == "$scopeinfo"}
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (len(item[0]), item[0])):
            if not net["hide_name"]:
                for index, bit in enumerate(net["bits"]):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.names.setdefault(bit, label)

    def name(self, bit):
        return self.names.get(bit, f"bit {bit}")

    # the nearest enclosing instance, past generate blocks
    def module_of(self, path):
        for depth in range(len(path) - 1, 0, -1):
            scope = self.scopes.get(" ".join(path[:depth]))
            if scope:
                return scope["module"].split("$")[0]
        return self.top

    # registers behind the gate, also through a gate that it clocks
    def registers(self, gate):
        pending = [self.cells[gate]["connections"]["GCLK"][0]]
        registers, problems = [], []
        for bit in pending:
            if bit in self.port_bits:
                problems.append(f"the gated clock {self.name(bit)} leaves {self.top}")
            for name, pin in self.loads.get(bit, []):
                cell = self.cells[name]
                if cell["type"] == "sg13g2_slgcp_1" and pin == "CLK":
                    pending.append(cell["connections"]["GCLK"][0])
                elif pin == "CLK" and cell["type"].startswith("$"):
                    registers.append(name)
                else:
                    problems.append(f"the gated clock reaches {name} ({cell['type']}) at {pin}")
        return registers, problems

    # (bit, active level) of the register's asynchronous reset, or None
    def reset(self, name):
        cell = self.cells[name]
        kind = cell["type"]
        pins = cell["connections"]
        if kind in PLAIN_FLOPS or kind in MEMORY_PORTS:
            return None
        if kind in ("$adff", "$adffe"):
            return pins["ARST"][0], int(cell["parameters"]["ARST_POLARITY"], 2)
        if kind in ("$aldff", "$aldffe"):
            if any(bit not in ("0", "1") for bit in pins["AD"]):
                raise ValueError(f"{name} loads a variable value asynchronously")
            return pins["ALOAD"][0], int(cell["parameters"]["ALOAD_POLARITY"], 2)
        raise ValueError(f"{name} is a {kind}, which the check does not handle")

    def width(self, name):
        cell = self.cells[name]
        return int(cell["parameters"]["WIDTH"], 2) if cell["type"] not in MEMORY_PORTS else 0


def analyse(level):
    gates = []
    for name in sorted(level.cells):
        cell = level.cells[name]
        if cell["type"] != "sg13g2_slgcp_1":
            continue
        path = cell["attributes"]["hdlname"].split()[:-1]
        gate = {"path": ".".join(path), "rtl": f"{level.module_of(path)}.{path[-1]}",
                "enable": cell["connections"]["GATE"][0], "problems": []}
        registers, gate["problems"] = level.registers(name)
        resets = {}
        unreset = 0
        for register in registers:
            try:
                reset = level.reset(register)
            except ValueError as error:
                gate["problems"].append(str(error))
                continue
            if reset is None:
                unreset += level.width(register)
            else:
                resets[reset] = resets.get(reset, 0) + level.width(register)
        if not registers:
            gate["problems"].append("it clocks no register")
        gate["resets"] = resets
        gate["reset_names"] = [f"{level.name(bit)} {'high' if active else 'low'}" for bit, active in resets]
        gate["unreset"] = unreset
        gate["flops"] = unreset + sum(resets.values())
        gates.append(gate)
    return gates


# Each proof gets its own buffer cells on the enable and the reset, so that sat can name both nets whatever the
# hierarchy's names hold. A second sat run must find the reset asserted in the same cone, to avoid a proof that
# holds only because the reset can never be asserted.
def prove(level, module, gates, work):
    cells = module["cells"]
    netnames = module["netnames"]
    bits = [bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int)]
    next_bit = max(bits, default=1) + 1
    script = os.path.join(work, f"{level.top}_proofs.ys")
    with open(script, "w") as out:
        out.write(f"read_json {os.path.join(work, level.top + '_proofs.json')}\n")
        for index, gate in enumerate(gates):
            if gate["problems"] or len(gate["resets"]) != 1:
                continue
            (reset, active), = gate["resets"]
            if not isinstance(reset, int):
                gate["problems"].append(f"the reset is tied to {reset}")
                continue
            for role, source in (("enable", gate["enable"]), ("reset", reset)):
                cells[f"reset_term_{role}_buffer_{index}"] = {
                    "hide_name": 0, "type": "$pos", "attributes": {},
                    "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                    "port_directions": {"A": "input", "Y": "output"},
                    "connections": {"A": [source], "Y": [next_bit]}}
                netnames[f"reset_term_{role}_{index}"] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
                next_bit += 1
            cone = f"w:reset_term_enable_{index} w:reset_term_reset_{index} %u %cie*"
            out.write(f"log reset_term_reach {index}\n")
            out.write(f"sat -timeout {PROOF_SECONDS} -ignore_unknown_cells -set reset_term_reset_{index} {active} "
                      f"{cone}\n")
            out.write(f"log reset_term_proof {index}\n")
            out.write(f"sat -timeout {PROOF_SECONDS} -ignore_unknown_cells -set reset_term_reset_{index} {active} "
                      f"-prove reset_term_enable_{index} 1 {cone}\n")
    with open(os.path.join(work, level.top + "_proofs.json"), "w") as out:
        json.dump({"modules": {level.top: module}}, out)

    log = os.path.join(work, f"{level.top}_proofs.log")
    error = yosys(script, log, 600)
    sections = {}
    key = None
    for line in open(log) if os.path.exists(log) else []:
        marker = re.match(r"^reset_term_(reach|proof) (\d+)$", line.strip())
        if marker:
            key = (marker.group(1), int(marker.group(2)))
            sections[key] = []
        elif key:
            sections[key].append(line)
    for index, gate in enumerate(gates):
        if gate["problems"] or len(gate["resets"]) != 1:
            continue
        reach = "".join(sections.get(("reach", index), []))
        proof = "".join(sections.get(("proof", index), []))
        if "SAT solving finished - model found:" not in reach:
            gate["problems"].append(f"no state asserts {gate['reset_names'][0]}" + (f" ({error})" if error else ""))
        elif "SAT proof finished - no model found: SUCCESS!" in proof:
            gate["verdict"] = "PASS"
        elif "SAT proof finished - model found: FAIL!" in proof:
            gate["verdict"] = "FAIL"
        else:
            gate["problems"].append("the proof did not end" + (f" ({error})" if error else ""))


def report(gates):
    for gate in gates:
        label = f"{gate['path']} ({gate['rtl']})"
        if gate["problems"]:
            gate["verdict"] = "ERROR"
            print(f"ERROR {label}: {'; '.join(gate['problems'])}")
        elif not gate["resets"]:
            gate["verdict"] = "N/A"
            print(f"N/A   {label}: {gate['flops']} flops without an asynchronous reset")
        elif len(gate["resets"]) > 1:
            gate["verdict"] = "FAIL"
            print(f"FAIL  {label}: its flops have different resets ({', '.join(gate['reset_names'])})")
        else:
            extra = f", {gate['unreset']} of {gate['flops']} flops without it" if gate["unreset"] else ""
            held = "is 1" if gate["verdict"] == "PASS" else "can be 0"
            print(f"{gate['verdict']:<5} {label}: enable {held} with {gate['reset_names'][0]}{extra}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch")
    parser.add_argument("--spec", default="doc/specification.rst")
    arguments = parser.parse_args()
    expected = specified_counts(arguments.spec)

    status = 0
    counted = True
    totals = dict.fromkeys(("PASS", "FAIL", "N/A", "ERROR"), 0)
    verdicts = {}
    for top in LEVELS:
        started = time.time()
        module = elaborate(top, arguments.rtl, arguments.work)
        level = Level(module, top)
        gates = analyse(level)
        prove(level, module, gates, arguments.work)
        report(gates)
        counts = {verdict: sum(gate["verdict"] == verdict for gate in gates) for verdict in totals}
        print(f"{top}: {len(gates)} gates, {expected[top]} in the specification, {counts['PASS']} pass, "
              f"{counts['FAIL']} fail, {counts['N/A']} not applicable, {counts['ERROR']} not analysed, "
              f"{time.time() - started:.0f} s")
        if len(gates) != expected[top]:
            print(f"ERROR {top}: {len(gates)} gates found, where the specification counts {expected[top]}")
            status = 1
            counted = False
        if counts["FAIL"] or counts["ERROR"]:
            status = 1
        for verdict in totals:
            totals[verdict] += counts[verdict]
        for gate in gates:
            verdicts.setdefault(gate["rtl"], []).append(gate["verdict"])

    # the patch must fail every instance of the gates it changes, and nothing else
    failed = sorted(name for name, seen in verdicts.items() if "FAIL" in seen)
    if arguments.patch:
        patched = patched_gates(arguments.patch)
        every = all(set(verdicts.get(name, ["missing"])) == {"FAIL"} for name in patched)
        instances = sum(len(verdicts.get(name, [])) for name in patched)
        print(f"bad input: {arguments.patch} changes {len(patched)} gates with {instances} instances, "
              f"and {len(failed)} gates fail")
        if patched and every and set(failed) == patched and counted and not totals["ERROR"]:
            print(f"RESET TERM BAD INPUT CAUGHT: FAIL on exactly the {len(patched)} gates that the patch changes")

    summary = (f"{totals['PASS']} pass, {totals['FAIL']} fail, {totals['N/A']} not applicable, "
               f"{totals['ERROR']} not analysed")
    if status == 0:
        print(f"RESET TERM PASS: {sum(totals.values())} gates of both levels, {summary}")
    else:
        print(f"RESET TERM FAIL: {sum(totals.values())} gates of both levels, {summary}"
              + (f" ({', '.join(failed)})" if failed else ""))
    return status


if __name__ == "__main__":
    sys.exit(main())
