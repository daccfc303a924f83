#!/usr/bin/env python3
"""Antenna rules of the kit's deck, with protection counted only from the metal that joins it.

The kit's antenna deck takes a gate as protected when any diffusion is on its net in the finished layout, even one
that only a higher metal joins, and OpenROAD's check leaves out the metal inside an SRAM that its LEF gives as
partial area. While a lower metal is etched, such a gate sees that metal alone. This script writes a copy of the
kit's deck, at run time and outside the repository, in which each metal's ratio counts only where no diode is
joined yet at that metal, and a net is never protected as a whole. It runs that copy on a GDS and fails on any
marker.

--bad draws 300 um of Metal2 onto one input of the kit's 64x64 SRAM, with nothing else on the net, and the run must
then fail.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

KIT_DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# (pattern, replacement, what it does)
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", "no net is protected as a whole"),
    (r"\{ var =>", '{ "d" => diode, var =>', "each metal's ratio sees the diodes joined up to that metal"),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", "a metal counts only while no diode is joined"),
]


def fail(message):
    print(f"ANTENNA STRICT FAIL: {message}")
    sys.exit(1)


def write_deck(out):
    pdk = os.environ.get("PDK_ROOT", "")
    decks = os.path.join(pdk, KIT_DECKS)
    source = os.path.join(decks, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no antenna deck at {source}")
    text = open(source).read()
    for pattern, replacement, meaning in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            fail(f"the deck edit '{meaning}' matched {count} times, not once")
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{decks}'", text, flags=re.M)
    if count != 1:
        fail(f"the deck's script folder matched {count} times, not once")
    deck = os.path.join(out, "strict.drc")
    with open(deck, "w") as handle:
        handle.write(text)
    return deck


def write_bad_gds(out):
    import klayout.db as db

    pdk = os.environ.get("PDK_ROOT", "")
    sram_gds = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/gds", SRAM + ".gds")
    if not os.path.isfile(sram_gds):
        fail(f"no SRAM layout at {sram_gds}")
    layout = db.Layout()
    layout.read(sram_gds)
    sram = layout.cell(SRAM)
    if sram is None:
        fail(f"{sram_gds} has no cell {SRAM}")
    top = layout.create_cell("antenna_bad")
    top.insert(db.CellInstArray(sram.cell_index(), db.Trans()))
    # A_DIN[53] is a Metal2 pin at x 668.53 to 668.79 um on the SRAM's lower edge
    metal2 = layout.layer(10, 0)
    top.shapes(metal2).insert(db.DBox(668.56, -300.0, 668.76, 0.26))
    gds = os.path.join(out, "antenna_bad.gds")
    layout.write(gds)
    return gds, "antenna_bad"


def markers(report):
    if not os.path.isfile(report):
        fail(f"the deck wrote no report {report}")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"cannot read {report}: {error}")
    if root.find("categories") is None:
        fail(f"{report} lists no rule")
    found = []
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        where = next((v for v in values if v.startswith(("polygon", "box", "edge"))), "")
        ratios = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        cumulative = max((v for k, v in ratios.items() if k.startswith("sum_")), default=None)
        found.append((rule, where, cumulative))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true")
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()
    # the deck resolves its files from its own folder, so every path it is given is absolute
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    deck = write_deck(args.out)
    if args.bad:
        gds, top = write_bad_gds(args.out)
    else:
        if not args.gds or not args.top:
            fail("give --gds and --top, or --bad")
        gds, top = os.path.abspath(args.gds), args.top
        if not os.path.isfile(gds):
            fail(f"no GDS {gds}")
    report = os.path.join(args.out, top + ".lyrdb")
    if os.path.exists(report):
        os.remove(report)
    log = os.path.join(args.out, top + ".log")
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"klayout stopped with code {result.returncode} on {gds} (log {log})")
    if "Executing rule Ant.i" not in open(log).read():
        fail(f"the deck did not reach its last rule on {gds} (log {log})")
    found = markers(report)
    if not found:
        print(f"ANTENNA STRICT PASS: {top}: no marker ({gds})")
        return
    gates = sorted({where for _, where, _ in found})
    worst = max((c for _, _, c in found if c is not None), default=None)
    rules = sorted({rule for rule, _, _ in found})
    for where in gates[:20]:
        ratio = max((c for _, w, c in found if w == where and c is not None), default=None)
        print(f"  gate {where}: cumulative ratio {ratio}")
    worst_text = f", worst cumulative ratio {worst:.1f}" if worst is not None else ""
    fail(f"{top}: {len(found)} markers on {len(gates)} gate shapes ({', '.join(rules)}){worst_text} (report {report})")


if __name__ == "__main__":
    main()
