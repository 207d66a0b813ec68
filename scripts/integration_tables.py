#!/usr/bin/env python3
"""Tables of the integration notes, from a release build.

Writes one reStructuredText fragment a table into doc/release/, which doc/integration.rst
includes, so that every figure of the notes comes from one build:

  clock_arrival.rst  clock reports of scripts/clock_report.tcl at three corners, and the
                     sign-off means of the clock arrival from sign-off's report.json
  sram_arrival.rst   the SRAM clock pins of the same clock reports
  readback.rst       the slow corner of make views-readback
  pins.rst           the pins of the abstract, by edge
  chains.rst         the scan chains of build/vdec/chains.txt
  power.rst          power and static IR drop of sign-off's report.json

It reads sign-off's clock arrival figure per clock and corner, its power classes and the IR
drop per net from report.json, as run 36's release run wrote them, and stops where one is
missing or ambiguous.

usage: integration_tables.py --label LABEL [--build build/vdec] [--signoff build/signoff/vdec]
                             [--out doc/release]
"""

import argparse
import collections
import json
import os
import re
import sys

CORNERS = [("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]


def fail(message):
    sys.exit(f"integration_tables: FAIL {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1",
             f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}")
    return "\n".join(lines) + "\n"


def number(value, digits=3):
    return f"{value:,.{digits}f}"


def clock_reports(build):
    """{corner: {"clocks": {(clock, derate): (pins, min, mean, max, skew)}, "srams": {pin: (none, late)}}}"""
    reports = {}
    for label, corner in CORNERS:
        path = f"{build}/reports/clock_report_{corner}.txt"
        text = read(path)
        clocks = {}
        srams = {}
        for line in text.splitlines():
            found = re.match(r"^(clk_\w+)\s+(none|late|early)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*$", line)
            if found:
                clocks[(found.group(1), found.group(2))] = (int(found.group(3)),) + tuple(float(found.group(k)) for k in range(4, 8))
            found = re.match(r"^(\S+/A_CLK)\s+([\d.]+)\s+([\d.]+)\s*$", line)
            if found:
                srams[found.group(1)] = (float(found.group(2)), float(found.group(3)))
        for clock in ("clk_core", "clk_fab"):
            if (clock, "none") not in clocks:
                fail(f"no {clock} row without derate in {path}")
        if len(srams) != 8:
            fail(f"{len(srams)} SRAM clock pins in {path}, not 8")
        reports[label] = {"clocks": clocks, "srams": srams}
    return reports


def figure_value(entry):
    """A figure of report.json is a number or a record with its 'value'."""
    if isinstance(entry, dict):
        if "value" not in entry:
            fail(f"a figure of sign-off's report.json has no value: {entry}")
        entry = entry["value"]
    return float(entry)


def find_figure(figures, name):
    if name not in figures:
        fail(f"no figure {name} in sign-off's report.json")
    return figure_value(figures[name])


def signoff_means(report):
    """Mean clock arrival at the flops that sign-off measures, by clock and corner label."""
    figures = report.get("figures", {})
    means = {}
    for label, corner in CORNERS:
        for clock in ("clk_core", "clk_fab"):
            means[(clock, label)] = find_figure(figures, f"clock_arrival_{clock}_func_{corner}_ns")
    return means


def clock_tables(reports, means, label):
    rows = []
    for clock in ("clk_core", "clk_fab"):
        for corner, _ in CORNERS:
            pins, low, mean, high, skew = reports[corner]["clocks"][(clock, "none")]
            rows.append([f"``{clock}``", corner, number(low), number(mean), number(high), number(skew),
                         number(means[(clock, corner)])])
    arrival = list_table(f"Clock arrival, {label}", [14, 16, 14, 14, 14, 14, 14],
                         ["Clock", "Corner", "Earliest (ns)", "Mean (ns)", "Latest (ns)", "Skew (ns)",
                          "Sign-off mean (ns)"], rows)
    rows = []
    for pin in sorted(reports["slow"]["srams"], key=lambda name: (name[:-len("0.macro/A_CLK")], name)):
        rows.append([f"``{pin}``"] + [number(reports[corner]["srams"][pin][0]) for corner, _ in CORNERS])
    srams = list_table(f"SRAM clock pin arrival, {label}", [25, 25, 25, 25],
                       ["Clock pin", "Slow (ns)", "Typical (ns)", "Fast (ns)"], rows)
    return arrival, srams


def readback_table(build, label):
    text = read(f"{build}/readback/views_readback.txt")
    block = text.split("Corner slow_1p08V_125C", 1)
    if len(block) != 2:
        fail("no slow corner in the read-back report")
    block = block[1].split("\nCorner ", 1)[0]
    if not re.search(r"^Result: PASS$", block, re.M):
        fail("the slow corner of the read-back did not pass")
    insertion = dict(re.findall(r"^Insertion delay of (clk_\w+) ([\d.]+) ns", block, re.M))
    rows = []
    for line in block.splitlines():
        found = re.match(r"^(west|east|north|south)\s+(\S+)\s+(clk_\w+)\s+(in|out)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)\s+(\S+)$", line)
        if found:
            edge, ports, clock, direction, count, budget, model, limit, slack, worst = found.groups()
            rows.append([f"``{ports}`` {'inputs' if direction == 'in' else 'outputs'}", count, model, limit, slack,
                         f"``{worst}``"])
    if len(rows) != 6 or set(insertion) != {"clk_core", "clk_fab"}:
        fail(f"read {len(rows)} port rows and {len(insertion)} insertion delays in the read-back's slow corner")
    table = list_table(f"Interface read-back at the slow corner, {label}", [24, 12, 14, 14, 14, 22],
                       ["Ports", "Count", "Model (ns)", "Limit (ns)", "Slack (ns)", "Worst port"], rows)
    return table, insertion


def lef_pins(build):
    text = read(f"{build}/views/vdec.lef")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail("no SIZE in the abstract")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for found in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = found.groups()
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        layer = re.search(r"LAYER\s+(\S+)\s*;", body)
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)
        if not layer or not rect:
            fail(f"pin {name} has no layer or shape in the abstract")
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        distance = {"West": x, "East": width - x, "South": y, "North": height - y}
        edge = min(distance, key=distance.get)
        pins.append((edge, layer.group(1), name.replace("\\", ""), x, y))
    return width, height, pins


def pin_table(pins, label):
    rows = []
    for edge in ("West", "East", "North", "South"):
        mine = [pin for pin in pins if pin[0] == edge]
        if not mine:
            continue
        along = 4 if edge in ("West", "East") else 3
        axis = "y" if along == 4 else "x"
        mine.sort(key=lambda pin: pin[along])
        layers = sorted({pin[1] for pin in mine})
        first, last = mine[0], mine[-1]
        rows.append([edge, ", ".join(layers), f"``{first[2]}``, {axis} {number(first[along], 2)} um",
                     f"``{last[2]}``, {axis} {number(last[along], 2)} um", str(len(mine))])
    return list_table(f"Pin places in the abstract, {label}", [12, 12, 30, 30, 16],
                      ["Edge", "Layer", "First pin", "Last pin", "Pins"], rows)


def chain_table(build, label):
    chains = collections.defaultdict(lambda: [None, 0])
    for line in read(f"{build}/chains.txt").splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, position, domain, instance = line.split()
        entry = chains[int(chain)]
        if entry[0] not in (None, domain):
            fail(f"chain {chain} has flops of {entry[0]} and {domain}")
        entry[0] = domain
        entry[1] += 1
    groups = collections.defaultdict(list)
    for chain, (domain, count) in sorted(chains.items()):
        groups[(domain, count)].append(chain)
    rows = []
    for (domain, count), members in sorted(groups.items(), key=lambda item: item[1][0]):
        rows.append([", ".join(str(chain) for chain in members), f"``{domain}``", f"{count:,}",
                     f"{count * len(members):,}"])
    table = list_table(f"Scan chains, {label}", [40, 20, 20, 20], ["Chains", "Clock", "Flops each", "Flops"], rows)
    return table, len(chains), sum(count for _, count in chains.values())


def power_table(report, label):
    figures = report.get("figures", {})
    rows = [["Power at the workload, typical corner", f"{find_figure(figures, 'power_mw'):.1f} mW"]]
    for key, text in (("clock_power_mw", "of which clock network (sign-off's class)"),
                      ("sequential_power_mw", "of which flops and latches"),
                      ("combinational_power_mw", "of which logic"),
                      ("macro_power_mw", "of which SRAMs"),
                      ("leakage_power_mw", "of which leakage")):
        rows.append([text, f"{find_figure(figures, key):.2f} mW"])
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict):
        fail("no ir check in sign-off's report.json")
    drops = 0
    for item in ir.get("items", []):
        found = re.match(r"^drop/(\w+)$", item.get("name", ""))
        if not found:
            continue
        value = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", item.get("text", ""))
        if not value:
            fail(f"cannot read the ir item {item}")
        rows.append([f"Static IR drop on ``{found.group(1)}`` (limit {value.group(2)}%)",
                     f"{float(value.group(1)):.3f}% ({float(value.group(3)):.2f} mV)"])
        drops += 1
    if drops == 0:
        fail("no drop item per net in sign-off's ir check")
    return list_table(f"Power and static IR drop, {label}", [50, 50], ["Figure", "Value"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--build", default="build/vdec")
    parser.add_argument("--signoff", default="build/signoff/vdec")
    parser.add_argument("--out", default="doc/release")
    args = parser.parse_args()

    try:
        report = json.load(open(f"{args.signoff}/report.json"))
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.signoff}/report.json: {error}")
    note = f".. Generated by scripts/integration_tables.py from {args.label}; do not edit by hand.\n\n"
    reports = clock_reports(args.build)
    arrival, srams = clock_tables(reports, signoff_means(report), args.label)
    readback, insertion = readback_table(args.build, args.label)
    width, height, pins = lef_pins(args.build)
    chains, chain_count, flops = chain_table(args.build, args.label)
    fragments = {
        "clock_arrival.rst": arrival,
        "sram_arrival.rst": srams,
        "readback.rst": readback,
        "pins.rst": pin_table(pins, args.label),
        "chains.rst": chains,
        "power.rst": power_table(report, args.label),
    }
    os.makedirs(args.out, exist_ok=True)
    for name, text in fragments.items():
        with open(f"{args.out}/{name}", "w") as handle:
            handle.write(note + text)
    print(f"integration_tables: abstract {width} by {height} um, {len(pins)} signal pins, {chain_count} chains of "
          f"{flops} flops, model insertion clk_core {insertion['clk_core']} ns and clk_fab {insertion['clk_fab']} ns "
          f"at the slow corner; {len(fragments)} tables in {args.out}")


if __name__ == "__main__":
    main()
