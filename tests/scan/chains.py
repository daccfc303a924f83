#!/usr/bin/env python3
import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
# cells that a chain may pass through without a clock: input, output, inverts
THROUGH = {
    "sg13g2_buf_": ("A", "X", False),
    "sg13g2_dlygate": ("A", "X", False),
    "sg13g2_inv_": ("A", "Y", True),
    "sg13g2_dllrq_": ("D", "Q", False),
}


def through(cell):
    for prefix, arc in THROUGH.items():
        if cell["type"].startswith(prefix):
            return arc
    return None


class Netlist:
    def __init__(self, path, top):
        with open(path) as text:
            module = json.load(text)["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    for bit in bits:
                        self.loads.setdefault(bit, []).append((name, pin))
        self.port_bits = {}
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    self.port_bits.setdefault(bit, []).append((name, index))

    def port_bit(self, name, index):
        return self.ports[name]["bits"][index]

    def successors(self, bit, inverted, seen):
        """Scan flops (by their SCD pin) and output port bits that a net reaches through buffers and inverters."""
        found = []
        if bit in seen:
            return found
        seen.add(bit)
        for port in self.port_bits.get(bit, []):
            found.append(("port", port, inverted))
        for name, pin in self.loads.get(bit, []):
            cell = self.cells[name]
            if SCAN_FLOP.match(cell["type"]) and pin == "SCD":
                found.append(("flop", name, inverted))
                continue
            arc = through(cell)
            if arc and pin == arc[0]:
                output = cell["connections"][arc[1]][0]
                found.extend(self.successors(output, inverted ^ arc[2], seen))
        return found

    def chain(self, index):
        """The flops of chain index in shift order, and whether scan_out sees the pattern inverted."""
        bit = self.port_bit("scan_in", index)
        flops = []
        inverted = False
        while True:
            steps = [step for step in self.successors(bit, inverted, set())
                     if step[0] == "flop" or step[1][0] == "scan_out"]
            if len(steps) != 1:
                where = f"after {flops[-1]}" if flops else "at scan_in"
                what = "ends nowhere" if not steps else "forks to " + ", ".join(str(step[1]) for step in steps[:4])
                raise ValueError(f"chain {index} {what} {where} ({len(flops)} flops)")
            kind, target, inverted = steps[0]
            if kind == "port":
                if target[1] != index:
                    raise ValueError(f"chain {index} leaves at scan_out[{target[1]}]")
                return flops, inverted
            if target in flops:
                raise ValueError(f"chain {index} loops at {target}")
            flops.append(target)
            bit = self.cells[target]["connections"]["Q"][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat netlist as Yosys JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--lengths", help="hex file of length and inversion per chain, for the bench")
    parser.add_argument("--middle", type=int, help="print the flop halfway along this chain and stop")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)
    width = len(netlist.ports.get("scan_in", {}).get("bits", []))
    if width != args.chains or len(netlist.ports.get("scan_out", {}).get("bits", [])) != args.chains:
        print(f"SCAN FAIL: {args.top} has {width} scan inputs, where {args.chains} chains are planned")
        return 1

    chains = []
    failed = False
    for index in range(args.chains):
        try:
            chains.append(netlist.chain(index))
        except ValueError as error:
            print(f"SCAN FAIL: {error}")
            failed = True
    if failed:
        return 1

    if args.middle is not None:
        flops = chains[args.middle][0]
        print(flops[len(flops) // 2])
        return 0

    scan_flops = sum(1 for cell in netlist.cells.values() if SCAN_FLOP.match(cell["type"]))
    on_chains = sum(len(flops) for flops, _ in chains)
    for index, (flops, inverted) in enumerate(chains):
        print(f"chain {index}: {len(flops)} flops{', inverted' if inverted else ''}")
    print(f"{on_chains} of {scan_flops} scan flops lie on the {args.chains} chains")
    if args.lengths:
        with open(args.lengths, "w") as out:
            for flops, inverted in chains:
                out.write(f"{(int(inverted) << 31) | len(flops):08x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
