"""Antenna areas of every signal pin, written into a copy of the abstract for the hand-off.

OpenROAD writes the abstract without antenna statements, so a chip's router and antenna check would see no gate
behind an input pin and no metal inside the block. For each signal pin this reads the final database and writes
what the block holds on the pin's net: the metal area of each layer (ANTENNAPARTIALMETALAREA), the diffusion of the
drivers and diodes (ANTENNADIFFAREA) and the gate area of the inputs (ANTENNAGATEAREA), each from the cells' LEF.
The metal of a layer is that of the whole net, whether or not it joins the pin at that layer, so a chip's check
reads the block's share of each ratio at or above what the layout holds.
A pin whose net reaches an input without a stated gate area (a hardened block's) is counted and reported.

Run with openroad -python; HANDOFF_DB, HANDOFF_LEF_IN and HANDOFF_LEF_OUT name the files.
"""
import os
import re
import sys

import odb


def areas(net):
    metal = {}
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    continue
                layer = box.getTechLayer()
                if layer.getType() != "ROUTING":
                    continue
                name = layer.getName()
                metal[name] = metal.get(name, 0.0) + box.getDX() * box.getDY() / 1e6
    gate = 0.0
    diff = 0.0
    unstated = 0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        for value, _ in mterm.getDiffArea():
            diff += value
        if iterm.isInputSignal():
            model = mterm.getDefaultAntennaModel()
            entries = model.getGateArea() if model is not None else []
            if entries:
                gate += sum(value for value, _ in entries)
            elif not mterm.getDiffArea():
                unstated += 1
    return metal, diff, gate, unstated


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["HANDOFF_DB"])
    block = db.getChip().getBlock()
    statements = {}
    unstated_pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        net = bterm.getNet()
        if net is None:
            continue
        metal, diff, gate, unstated = areas(net)
        lines = [f"    ANTENNAPARTIALMETALAREA {value:.4f} LAYER {name} ;" for name, value in sorted(metal.items())]
        if diff > 0:
            lines.append(f"    ANTENNADIFFAREA {diff:.4f} ;")
        if bterm.getIoType() == "INPUT" and gate > 0:
            lines.append("    ANTENNAMODEL OXIDE1 ;")
            lines.append(f"      ANTENNAGATEAREA {gate:.4f} ;")
        if unstated:
            unstated_pins.append(bterm.getName())
        statements[bterm.getName()] = lines

    text = open(os.environ["HANDOFF_LEF_IN"]).read()
    written = 0

    def insert(match):
        nonlocal written
        name = match.group(1)
        if name not in statements:
            return match.group(0)
        written += 1
        return match.group(0) + "".join(line + "\n" for line in statements[name])

    text = re.sub(r"^  PIN (\S+)\n(?:    DIRECTION \w+ ;\n)?(?:    USE \w+ ;\n)?", insert, text, flags=re.M)
    if written != len(statements):
        print(f"handoff antenna: FAIL: {written} of {len(statements)} signal pins found in the abstract")
        sys.exit(1)
    with open(os.environ["HANDOFF_LEF_OUT"], "w") as out:
        out.write(text)
    inputs = sum(1 for bterm in block.getBTerms() if bterm.getName() in statements and bterm.getIoType() == "INPUT")
    print(f"handoff antenna: {written} signal pins ({inputs} inputs) given antenna areas in {os.environ['HANDOFF_LEF_OUT']}")
    if unstated_pins:
        print(f"handoff antenna: {len(unstated_pins)} pins reach an input with no stated gate area: "
              + " ".join(unstated_pins[:10]))


main()
