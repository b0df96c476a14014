#!/usr/bin/env python3
"""Scan chain walk of a flat netlist"""

import argparse
import re
import sys

CHAINS = 24
CLOCK_OF_CHAIN = ["core_clk"] * 20 + ["rx_clk"] * 3 + ["reg_clk"]
CLOCKS = ("core_clk", "rx_clk", "reg_clk")


def read_directions(models_path):
    """Read each cell's output pins from the cell models."""
    outputs = {}
    text = open(models_path).read()
    for match in re.finditer(r"^module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^endmodule", text, re.S | re.M):
        body = match.group(3)
        pins = set()
        for declaration in re.finditer(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", body, re.M):
            pins.update(name.strip() for name in declaration.group(1).split(","))
        outputs[match.group(1)] = pins
    return outputs


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text.replace(" ", "")


def read_netlist(path):
    """Read the instances and assignments of a flat netlist."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    aliases = {}
    statement = re.compile(r"(\\\S+|\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
    for body in text.split(";"):
        body = body.strip()
        if not body:
            continue
        if body.startswith("assign "):
            left, right = body[len("assign "):].split("=", 1)
            aliases[net_name(left)] = net_name(right)
            continue
        match = statement.fullmatch(body + ";")
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cell = match.group(1)
        name = net_name(match.group(2))
        pins = {}
        for connection in pin.finditer(match.group(3)):
            if connection.group(2).strip():
                pins[connection.group(1)] = net_name(connection.group(2))
        instances[name] = (cell, pins)
    return instances, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models")
    parser.add_argument("output")
    args = parser.parse_args()

    outputs = read_directions(args.models)
    instances, aliases = read_netlist(args.netlist)

    # Map each net to its driving pin
    driver = {}
    unknown_cells = set()
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            unknown_cells.add(cell)
            continue
        for pin_name, net in pins.items():
            if pin_name in outputs[cell]:
                driver[net] = (name, pin_name)
    missing_models = [cell for cell in unknown_cells if not cell.startswith("fakeram")]
    if missing_models:
        print(f"scan-walk: cells with no model: {' '.join(sorted(missing_models))}")
        return 1

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    def source_port(net, ports):
        """Follow a net back through buffers, inverters and clock gates to a port."""
        inverted = False
        for _ in range(64):
            net = resolve(net)
            if net in ports:
                return f"{'inverted ' if inverted else ''}{net}"
            if net not in driver:
                return f"undriven net {net}"
            name, _ = driver[net]
            cell, pins = instances[name]
            if "CLK" in pins and cell.startswith("ICG"):
                net = pins["CLK"]
            elif "A" in pins and re.match(r"(BUF|HB)", cell):
                net = pins["A"]
            elif "A" in pins and cell.startswith("INV"):
                inverted = not inverted
                net = pins["A"]
            else:
                return f"{cell} {name}"
        return "a loop"

    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDF")}
    on_chain = set()
    failures = 0
    rows = []

    # Walk each chain back from scan_out to scan_in
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        length = 0
        inversions = 0
        flops = []
        broken = None
        visited = set()
        while True:
            net = resolve(net)
            if net == f"scan_in[{chain}]":
                break
            if net in visited:
                broken = "a loop"
                break
            visited.add(net)
            if net not in driver:
                broken = f"net {net} has no driver"
                break
            name, pin_name = driver[net]
            cell, pins = instances[name]
            if cell.startswith("SDFH") and pin_name == "QN":
                length += 1
                inversions += 1
                flops.append(name)
                net = pins.get("SI", "")
            elif re.match(r"(BUF|HB)", cell):
                net = pins.get("A", "")
            elif re.match(r"(INV|CKINV)", cell):
                inversions += 1
                net = pins.get("A", "")
            else:
                broken = f"{cell} {name} pin {pin_name}"
                break
        flops.reverse()
        on_chain.update(flops)

        # Check every stage's enable and clock
        clocks = {source_port(instances[name][1].get("CLK", ""), CLOCKS) for name in flops}
        enables = {source_port(instances[name][1].get("SE", ""), ("scan_en",)) for name in flops}
        problems = []
        if broken:
            problems.append(f"broken at {broken}")
        if clocks and clocks != {CLOCK_OF_CHAIN[chain]}:
            problems.append(f"clocked from {', '.join(sorted(clocks))}")
        if enables and enables != {"scan_en"}:
            problems.append(f"SE from {', '.join(sorted(enables))}")
        if length == 0:
            problems.append("no scan flip-flop")
        failures += bool(problems)
        polarity = "inverting" if inversions % 2 else "non-inverting"
        print(f"scan-walk: chain {chain:2d} {CLOCK_OF_CHAIN[chain]:8s} length {length:5d}, "
              f"{inversions} inversions ({polarity}){', ' + '; '.join(problems) if problems else ''}")
        rows.append(f"{chain} {length} {inversions % 2} {0 if problems else 1}")

    # Every scan flip-flop belongs to a chain
    missing = sorted(scan_flops - on_chain)
    print(f"scan-walk: {len(on_chain)} of {len(scan_flops)} scan flip-flops on the chains")
    if missing:
        print(f"scan-walk: not on a chain: {' '.join(missing[:5])}{' ...' if len(missing) > 5 else ''}")
        failures += 1

    with open(args.output, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    if failures:
        print(f"scan-walk: FAIL, {failures} problems")
        return 1
    print("scan-walk: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
