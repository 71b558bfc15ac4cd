#!/usr/bin/env python3
"""Copy a gate netlist with one scan chain cut: the scan input of one flop is tied low.

    break_scan_chain.py NETLIST OUTPUT CHAIN POSITION

The chain is followed from scan_in[CHAIN] through buffers and inverters to the flop at POSITION
(counted from 1), whose SCD pin then takes 1'b0.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PASSING = re.compile(r"__(buf|clkbuf|clkdlybuf4s\d+|dlygate\w*|inv|clkinv)_")


def main():
    netlist, output, chain, position = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    with open(netlist) as handle:
        text = handle.read()

    loads = {}
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = dict(PIN.findall(body))
        instances[name] = (cell, pins, match)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    # Follow the chain
    # From each net, buffers and inverters are searched breadth first for the next SCD pin.
    net = f"scan_in[{chain}]"
    for flops in range(1, position + 1):
        pending = [net]
        visited = set()
        flop = None
        while pending and flop is None:
            current = pending.pop(0)
            visited.add(current)
            for name, pin in loads.get(current, []):
                cell, pins, _ = instances[name]
                if pin == "SCD":
                    flop = name
                    break
                output_pin = "Y" if "inv" in cell else "X"
                if PASSING.search(cell) and pin == "A" and pins.get(output_pin) not in visited:
                    pending.append(pins[output_pin])
        if flop is None:
            sys.exit(f"break_scan_chain: chain {chain} ends at {net} after {flops - 1} flops")
        net = instances[flop][1]["Q"]
    name = flop

    # Tie its scan input low
    _, pins, match = instances[name]
    body = match.group(0)
    cut = re.sub(r"\.SCD\(\s*[^()]*?\s*\)", ".SCD(1'b0)", body, count=1)
    text = text[:match.start()] + cut + text[match.end():]
    with open(output, "w") as handle:
        handle.write(text)
    print(f"break_scan_chain: chain {chain} cut at flop {position}, {name} (SCD was {pins['SCD']})")


if __name__ == "__main__":
    main()
