#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import odb

PLANNED_PARTITION_CELLS = 16000
PLANNED_TOP_CELLS = 12000
PARTITIONS = 4
IR_DROP_SHARE_PCT = 3.0
# physical cells that carry no logic
LEFT_OUT_TYPES = {"CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
LEFT_OUT_NAMES = re.compile(r"fill|decap|tap|antenna")


def placed_cells(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in LEFT_OUT_TYPES or LEFT_OUT_NAMES.search(master.getName()):
            continue
        if not inst.isPlaced():
            raise ValueError(f"{path}: {inst.getName()} is not placed")
        count += 1
    return count


def ir_drops(path):
    """The level's ir_drop_pct and the drop on each supply net, in percent of the supply."""
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no sign-off report {path}")
    with open(path) as text:
        report = json.load(text)
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{path} has no figure ir_drop_pct")
    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"\s*([\d.eE+-]+)\s*%", item.get("text", ""))
        if match and value:
            rails[match.group(1)] = float(value.group(1))
    return figure, rails


class Verdict:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    results = "build/flow/results/ihp-sg13g2"
    parser.add_argument("--partition-odb", default=f"{results}/ackdet_antenna/base/6_final.odb")
    parser.add_argument("--top-odb", default=f"{results}/ackdet/base/6_final.odb")
    parser.add_argument("--partition-report", default="build/signoff/ackdet_antenna/report.json")
    parser.add_argument("--top-report", default="build/signoff/ackdet/report.json")
    args = parser.parse_args()
    verdict = Verdict()

    # cells as placed, a recorded figure against the first plan
    planned = PARTITIONS * PLANNED_PARTITION_CELLS + PLANNED_TOP_CELLS
    try:
        partition = placed_cells(args.partition_odb)
        top = placed_cells(args.top_odb)
    except (FileNotFoundError, ValueError) as error:
        verdict.item("cells", False, str(error))
    else:
        total = PARTITIONS * partition + top
        print(f"RECORD cells: {PARTITIONS} x {partition:,} in the partition + {top:,} in the top = {total:,} placed, "
              f"{total - planned:+,} ({100.0 * (total - planned) / planned:+.1f}%) "
              f"against the first plan of {planned:,} "
              f"(partition {partition - PLANNED_PARTITION_CELLS:+,}, top {top - PLANNED_TOP_CELLS:+,}); "
              "recorded, not judged")

    # IR drop: the partition's and the top's shares add up on each rail
    try:
        partition_figure, partition_rails = ir_drops(args.partition_report)
        top_figure, top_rails = ir_drops(args.top_report)
    except (FileNotFoundError, ValueError, json.JSONDecodeError) as error:
        verdict.item("ir drop", False, str(error))
    else:
        rails = sorted(set(partition_rails) | set(top_rails)) or ["worst rail"]
        for rail in rails:
            inside = partition_rails.get(rail, partition_figure)
            above = top_rails.get(rail, top_figure)
            verdict.item(f"ir drop {rail}", inside + above <= IR_DROP_SHARE_PCT,
                         f"partition {inside:.3f}% + top {above:.3f}% = {inside + above:.3f}% "
                         f"(at most {IR_DROP_SHARE_PCT}%)")

    return 1 if verdict.failures else 0


if __name__ == "__main__":
    sys.exit(main())
