#!/usr/bin/env python3
# Faulty netlist copies for the scan and reset simulations

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO")
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign", "reg")


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in KEYWORDS:
            continue
        name = match.group(2).lstrip("\\")
        offset = match.start(3)
        pins = {}
        for pin in PIN.finditer(match.group(3)):
            pins[pin.group(1)] = (pin.group(2), offset + pin.start(2), offset + pin.end(2))
        instances[name] = (match.group(1), pins)
    return instances


def reconnect(text, pin_span, net):
    # an escaped name ends at white space
    if net.startswith("\\"):
        net += " "
    return text[:pin_span[1]] + net + text[pin_span[2]:]


def break_chain(args, text):
    # find the flop and its neighbour towards scan_in
    members = {}
    domains = {}
    with open(args.chains) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[0].startswith("#"):
                continue
            members[(int(fields[0]), int(fields[1]))] = fields[3]
            domains[int(fields[0])] = fields[2]
    if (args.chain, args.position) not in members:
        sys.exit(f"netlist_fault: chain {args.chain} has no position {args.position}")
    instances = read_instances(text)
    name = members[(args.chain, args.position)]
    if name not in instances or "SCD" not in instances[name][1]:
        sys.exit(f"netlist_fault: no scan flop {name} in the netlist")
    pin = instances[name][1]["SCD"]

    # clock the flop from the other domain
    if args.mode == "clock":
        clock = instances[name][1]["CLK"]
        net = "clk_core" if domains[args.chain] == "clk_fab" else "clk_fab"
        print(f"netlist_fault: {name} CLK {clock[0]} -> {net}")
        return reconnect(text, clock, net)

    # bypass the previous flop, or tie the scan input
    if args.mode == "skip":
        if args.position == 0:
            sys.exit("netlist_fault: position 0 has no flop before it to skip")
        previous = members[(args.chain, args.position - 1)]
        net = instances[previous][1]["SCD"][0]
        print(f"netlist_fault: {name} SCD {pin[0]} -> {net} (skips {previous})")
    else:
        net = "1'b0" if args.mode == "stuck0" else "1'b1"
        print(f"netlist_fault: {name} SCD {pin[0]} -> {net}")
    return reconnect(text, pin, net)


def drop_reset(args, text):
    # walk back from the port through buffers to its register
    instances = read_instances(text)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, connection in pins.items():
            if pin in OUTPUT_PINS:
                drivers[connection[0]] = name
    net = args.output
    for _ in range(16):
        if net not in drivers:
            sys.exit(f"netlist_fault: nothing drives {net}")
        name = drivers[net]
        cell, pins = instances[name]
        if "RESET_B" in pins:
            print(f"netlist_fault: {cell} {name} drives {args.output}, RESET_B {pins['RESET_B'][0]} -> 1'b1")
            return reconnect(text, pins["RESET_B"], "1'b1")
        if not re.match(r"sg13g2_(buf|inv|dlygate)", cell) or "A" not in pins:
            sys.exit(f"netlist_fault: {args.output} comes from {cell} {name}, not from a register with reset")
        net = pins["A"][0]
    sys.exit(f"netlist_fault: no register found behind {args.output}")


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one known fault.")
    commands = parser.add_subparsers(dest="command", required=True)
    chain = commands.add_parser("break-chain", help="reconnect the SCD or CLK pin of one scan flop")
    chain.add_argument("netlist")
    chain.add_argument("chains")
    chain.add_argument("out")
    chain.add_argument("--chain", type=int, default=5)
    chain.add_argument("--position", type=int, default=500)
    chain.add_argument("--mode", choices=("skip", "stuck0", "stuck1", "clock"), default="skip")
    reset = commands.add_parser("drop-reset", help="tie the reset of the register behind one output high")
    reset.add_argument("netlist")
    reset.add_argument("out")
    reset.add_argument("--output", default="cmd_fault")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if args.command == "break-chain":
        text = break_chain(args, text)
    else:
        text = drop_reset(args, text)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"netlist_fault: wrote {args.out}")


if __name__ == "__main__":
    main()
