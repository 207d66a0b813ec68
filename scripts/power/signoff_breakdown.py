#!/usr/bin/env python3
"""Sign-off power of vdec by class.

Joins sign-off's per-instance power (build/signoff/vdec/power/instances.tsv, with the total
of report.json) to the classes that scripts/stage_power.sh gives the same database's
instances (clock tree buffers, clock gates, flops behind a gate or on the tree, logic by
unit, SRAMs), and prints the sign-off figures by class beside the stage estimate.

usage: signoff_breakdown.py STAGE_FOLDER SIGNOFF_FOLDER
  STAGE_FOLDER    output of scripts/stage_power.sh on build/vdec/final.odb
  SIGNOFF_FOLDER  build/signoff/vdec (report.json and power/instances.tsv)
"""

import collections
import csv
import json
import sys

ORDER = ["clock_buffer", "lone_buffer", "sram_delay", "clock_gate", "flop_gated", "flop_tree", "flop_other",
         "logic", "sram", "fill"]
NAMES = {
    "clock_buffer": "clock tree buffers and inverters",
    "lone_buffer": "lone-leaf buffers (clkbuf_lone_*)",
    "sram_delay": "SRAM clock delay buffers (clkdelay_*)",
    "clock_gate": "clock gates",
    "flop_gated": "flops behind a clock gate",
    "flop_tree": "flops directly on the tree",
    "flop_other": "flops on no clock tree",
    "logic": "logic",
    "sram": "SRAMs",
    "fill": "fill and decap cells",
}


def fail(message):
    sys.exit(f"signoff_breakdown: FAIL {message}")


def plain(name):
    return name.replace("\\", "")


def read_tsv(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"no rows in {path}")
    return rows


def pick(columns, wanted, path):
    for word in wanted:
        for column in columns:
            if word in column.lower():
                return column
    fail(f"no column like {' or '.join(wanted)} in {path} (columns: {', '.join(columns)})")


def main():
    if len(sys.argv) != 3:
        fail("usage: signoff_breakdown.py STAGE_FOLDER SIGNOFF_FOLDER")
    stage, signoff = sys.argv[1:]
    stage_rows = read_tsv(f"{stage}/instances.tsv")
    role = {plain(row["instance"]): row for row in stage_rows}

    try:
        report = json.load(open(f"{signoff}/report.json"))
    except (OSError, ValueError) as error:
        fail(f"cannot read {signoff}/report.json: {error}")
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"no power_mw figure in {signoff}/report.json")
    power_mw = float(figures["power_mw"])

    path = f"{signoff}/power/instances.tsv"
    rows = read_tsv(path)
    columns = list(rows[0].keys())
    name_column = pick(columns, ["instance", "name"], path)
    total_column = pick(columns, ["total"], path)
    raw = sum(float(row[total_column]) for row in rows)
    # The table's unit is found from report.json's total: W, mW or uW
    scale = None
    for factor in (1e3, 1.0, 1e-3):
        if abs(raw * factor - power_mw) <= 0.01 * power_mw:
            scale = factor
    if scale is None:
        fail(f"{path} sums to {raw:g}, which matches power_mw {power_mw} in no unit of W, mW or uW")

    sums = collections.defaultdict(lambda: [0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    missing = []
    for row in rows:
        name = plain(row[name_column])
        if name not in role:
            missing.append(name)
            continue
        entry = role[name]
        value = float(row[total_column]) * scale
        key = entry["class"]
        sums[key][0] += 1
        sums[key][1] += value
        sums[key][2] += float(entry["total_mw"])
        if key == "logic":
            units[entry["unit"]][0] += 1
            units[entry["unit"]][1] += value
            units[entry["unit"]][2] += float(entry["total_mw"])
    if missing:
        fail(f"{len(missing)} of sign-off's instances are not in the stage table, e.g. {missing[0]}")
    unknown = set(sums) - set(ORDER)
    if unknown:
        fail(f"classes not known here: {', '.join(sorted(unknown))}")

    print(f"Sign-off power by class: {path} (power_mw {power_mw:.3f}), classes from {stage}/instances.tsv")
    print()
    print(f"{'class':<36} {'cells':>6} {'sign-off mW':>12} {'%':>6} {'stage mW':>10}")
    print("-" * 74)
    clock = [0, 0.0, 0.0]
    for key in ORDER:
        if key not in sums:
            continue
        cells, value, estimate = sums[key]
        print(f"{NAMES[key]:<36} {cells:>6} {value:>12.3f} {100 * value / power_mw:>6.1f} {estimate:>10.3f}")
        if key in ("clock_buffer", "lone_buffer", "sram_delay", "clock_gate"):
            clock = [clock[0] + cells, clock[1] + value, clock[2] + estimate]
        if key == "logic":
            for unit, (cells, value, estimate) in sorted(units.items(), key=lambda item: -item[1][1]):
                print(f"{'  ' + unit:<36} {cells:>6} {value:>12.3f} {100 * value / power_mw:>6.1f} {estimate:>10.3f}")
    print("-" * 74)
    print(f"{'clock network (buffers and gates)':<36} {clock[0]:>6} {clock[1]:>12.3f} {100 * clock[1] / power_mw:>6.1f} {clock[2]:>10.3f}")
    total = sum(value for _, value, _ in sums.values())
    estimate = sum(value for _, _, value in sums.values())
    print(f"{'total':<36} {len(rows):>6} {total:>12.3f} {100 * total / power_mw:>6.1f} {estimate:>10.3f}")


if __name__ == "__main__":
    main()
