#!/usr/bin/env python3
# Clock gates of a netlist

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Checks the clock gates that synthesis placed from register enables")
    parser.add_argument("netlist")
    parser.add_argument("--least", type=int, default=8, help="fewest register bits under one enable")
    parser.add_argument("--most", type=int, default=32, help="most registers behind one gate")
    parser.add_argument("--test-enable", default="scan_en", help="net that every test enable must be on, or none")
    parser.add_argument("--wrapper", default="u_icg", help="instance name of the gate inside the RTL's wrapper")
    return parser.parse_args()


def read_instances(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        sys.exit(f"gates: FAIL cannot read {path}: {error}")
    if "module" not in text or "endmodule" not in text:
        sys.exit(f"gates: FAIL {path} holds no module")
    instances = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(PIN.findall(body))
        if not pins:
            continue
        instances.append((master, name.lstrip("\\"), pins))
    if not instances:
        sys.exit(f"gates: FAIL no instance in {path}")
    return instances


def main():
    options = parse_arguments()
    instances = read_instances(options.netlist)
    print(f"gates: {len(instances)} instances in {options.netlist}")

    # Driver of every net, and the source of a net through buffers and inverter pairs
    drivers = {}
    for master, name, pins in instances:
        for pin in OUTPUTS:
            if pin in pins:
                drivers[pins[pin]] = (master, pins)

    def source(net):
        inverted = False
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or not driver[0].startswith(("BUF", "INV")):
                break
            inverted ^= driver[0].startswith("INV")
            net = driver[1].get("A")
        return net, inverted

    # Readers of every net
    instances_reading = defaultdict(list)
    for master, _, pins in instances:
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                instances_reading[net].append((master, pins))

    # Clock loads of every net: flops and RAMs
    loads = Counter()
    for master, _, pins in instances:
        if master.startswith(("DFF", "SDF")) and "CLK" in pins:
            loads[pins["CLK"]] += 1
        elif master.startswith("fakeram") and "clk" in pins:
            loads[pins["clk"]] += 1

    # Gates by kind, and the registers behind each
    failures = []
    placed = []
    wrapped = 0
    for master, name, pins in instances:
        if not master.startswith("ICG"):
            continue
        for pin in ("CLK", "ENA", "SE", "GCLK"):
            if pin not in pins:
                failures.append(f"{name} has no {pin} connection")
        if options.test_enable != "none" and source(pins.get("SE")) != (options.test_enable, False):
            failures.append(f"{name} has its test enable on {pins.get('SE')}, not on {options.test_enable}")
        if name.split(".")[-1] == options.wrapper:
            wrapped += 1
            continue
        placed.append((name, pins))

    sizes = Counter()
    enables = defaultdict(int)
    for name, pins in placed:
        count = loads[pins.get("GCLK")]
        sizes[count] += 1
        enables[source(pins.get("ENA"))] += count
        if count == 0 or count > options.most:
            failures.append(f"{name} drives {count} registers, not 1 to {options.most}")
    for enable, bits in enables.items():
        if bits < options.least:
            failures.append(f"enable {enable[0]} gates only {bits} register bits, fewer than {options.least}")

    # Banks left on a recirculating multiplexer: a flop on a clock that no such gate drives, whose D cone reads the
    # flop's own output within two cells (inverters and buffers aside) and no other flop of its bank within eight.
    # A counter also reads the lower bits of its own bank, so it does not count. Flops group into banks by name without
    # their last index. A shift register under an enable reads its neighbour and escapes this test.
    gated_clocks = {pins.get("GCLK") for _, pins in placed}
    flop_of_net = {}
    bank_of = {}
    for master, name, pins in instances:
        if master.startswith(("DFF", "SDF")):
            bank_of[name] = re.sub(r"\[\d+\]$", "", re.sub(r"\$.*$", "", name))
            for pin in ("QN", "Q"):
                if pin in pins:
                    flop_of_net[pins[pin]] = name

    def flops_read(net, depth):
        found = set()
        if net in flop_of_net:
            return {flop_of_net[net]}
        driver = drivers.get(net)
        if driver is None or driver[0].startswith(("DFF", "SDF", "ICG", "fakeram")):
            return found
        passing = driver[0].startswith(("INV", "BUF"))
        if depth == 0 and not passing:
            return found
        for pin, source in driver[1].items():
            if pin not in OUTPUTS:
                found |= flops_read(source, depth if passing else depth - 1)
        return found

    banks = Counter()
    recirculating = 0
    for master, name, pins in instances:
        if not master.startswith(("DFF", "SDF")) or "D" not in pins or pins.get("CLK") in gated_clocks:
            continue
        if name not in flops_read(pins["D"], 2):
            continue
        nearby = flops_read(pins["D"], 8) - {name}
        if not any(bank_of[other] == bank_of[name] for other in nearby):
            recirculating += 1
            banks[bank_of[name]] += 1
    ungated = {bank: count for bank, count in banks.items() if count >= options.least}
    for bank, count in sorted(ungated.items()):
        failures.append(f"bank {bank} keeps {count} recirculating multiplexers")
    print(f"gates: {recirculating} flops outside the gates read their own output, in {len(banks)} banks")

    gated = sum(count * gates for count, gates in sizes.items())
    print(f"gates: {wrapped} gates from the RTL, {len(placed)} from register enables over {gated} registers "
          f"and {len(enables)} enables")
    print("gates: registers behind a gate: " + ", ".join(f"{count} x{gates}" for count, gates in sorted(sizes.items())))
    if not placed:
        failures.append("no gate from a register enable")
    for failure in failures[:20]:
        print(f"gates: {failure}")
    if failures:
        print(f"FAIL clock_gates: {len(failures)} faults")
        return 1
    print(f"PASS clock_gates: {len(placed)} gates over {gated} registers, {options.least} bits or more an enable, "
          f"at most {options.most} a gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
