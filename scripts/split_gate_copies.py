#!/usr/bin/env python3
# Clock-gate copies for the later proof

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+ |\w+)\s*\((.*?)\);[ \t]*\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[\w$]+(?:\[\d+\])?)\s*\)")
GATE_CELL = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def fail(message):
    sys.exit(f"split_gate_copies: FAIL: {message}")


def read(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, token = match.group(1), match.group(2)
        if cell in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[token.strip()] = (cell, token.strip(), pins)
    return text, instances


def token(name):
    # An escaped name ends with a space
    return name + " " if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description="Copy an earlier netlist with the later netlist's clock-gate "
                                     "copies (GATE_tapN) added: each copy is a second instance of its gate on the "
                                     "gate's own clock, enable and test-enable nets, and drives the loads that it "
                                     "drives in the later netlist.")
    parser.add_argument("earlier")
    parser.add_argument("later")
    parser.add_argument("output")
    args = parser.parse_args()

    earlier_text, earlier = read(args.earlier)
    _, later = read(args.later)

    # The later netlist's copies and their loads
    gates = {name for name, (cell, _, _) in later.items() if GATE_CELL.match(cell)}
    copies = {}
    for name in gates:
        match = re.match(r"(.*)_tap\d+$", name)
        if match and match.group(1) in gates:
            copies[name] = match.group(1)
    if not copies:
        with open(args.output, "w") as handle:
            handle.write(earlier_text)
        print(f"split_gate_copies: {args.later} has no clock-gate copy (a name ending in _tapN); "
              f"wrote {args.earlier} unchanged to {args.output}")
        return
    loads = {}
    for name, (cell, _, pins) in later.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    # Each copy's loads, which the earlier netlist must clock from the same gate
    rewire = {}
    added = []
    declared = []
    moved = 0
    for copy, gate in sorted(copies.items()):
        if gate not in earlier or not GATE_CELL.match(earlier[gate][0]):
            fail(f"the earlier netlist has no clock gate {gate}")
        if copy in earlier:
            fail(f"the earlier netlist already has an instance {copy}")
        gate_cell, _, gate_pins = earlier[gate]
        for pin in ("CLK", "GATE", "SCE", "GCLK"):
            if pin not in gate_pins:
                fail(f"{gate} has no {pin} pin in the earlier netlist")
        output = later[copy][2].get("GCLK")
        if output is None:
            fail(f"{copy} has no GCLK pin")
        copy_loads = [load for load in loads.get(output, []) if load[0] != copy]
        if not copy_loads:
            fail(f"{copy} drives nothing in the later netlist")
        net = f"{copy}_split_gclk"
        for instance, pin in copy_loads:
            if instance not in earlier:
                fail(f"{copy} drives {instance}/{pin}, which the earlier netlist lacks")
            if earlier[instance][2].get(pin) != gate_pins["GCLK"]:
                fail(f"{instance}/{pin} is on {earlier[instance][2].get(pin)} in the earlier netlist, "
                     f"not on {gate}'s output {gate_pins['GCLK']}")
            rewire.setdefault(instance, {})[pin] = net
            moved += 1
        declared.append(f"  wire {token(net)};\n")
        added.append(f"  {gate_cell} {token(copy)} (.CLK({token(gate_pins['CLK'])}), .GATE({token(gate_pins['GATE'])}), "
                     f".SCE({token(gate_pins['SCE'])}), .GCLK({token(net)}));\n")

    # Move the loads in one pass, then add the copies and their nets before the first instance
    done = {}

    def edit_instance(match):
        name = match.group(2).strip()
        if name not in rewire:
            return match.group(0)

        def edit_pin(pin):
            if pin.group(1) not in rewire[name]:
                return pin.group(0)
            done[(name, pin.group(1))] = True
            return f".{pin.group(1)}({token(rewire[name][pin.group(1)])})"
        body = PIN.sub(edit_pin, match.group(3))
        start, end = match.start(3) - match.start(0), match.end(3) - match.start(0)
        return match.group(0)[:start] + body + match.group(0)[end:]
    text = INSTANCE.sub(edit_instance, earlier_text)
    if len(done) != moved:
        fail(f"moved {len(done)} of {moved} load pins")
    first = INSTANCE.search(text)
    while first and first.group(1) in KEYWORDS:
        first = INSTANCE.search(text, first.end())
    if not first:
        fail(f"no instance in {args.earlier}")
    text = text[:first.start()] + "".join(declared) + "".join(added) + text[first.start():]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"split_gate_copies: added {len(added)} clock-gate copies of {len(set(copies.values()))} gates to "
          f"{args.earlier}, each on its gate's own CLK, GATE and SCE nets, and moved {moved} load pins to them; "
          f"wrote {args.output}")


if __name__ == "__main__":
    main()
