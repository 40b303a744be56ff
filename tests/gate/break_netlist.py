#!/usr/bin/env python3
# Netlist faults for the gate-level checks

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+_ASAP7_75t_\w+) (\\\S+ |\S+) +\((.*?)\);", re.M | re.S)


def pin_net(body, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    return match.group(1) if match else None


def flops(text):
    for match in INSTANCE.finditer(text):
        if match.group(1).startswith("SDFH"):
            yield match


def swap_scan_inputs(text, first, second):
    chosen = [match for match in flops(text) if match.group(2).strip() in (first, second)]
    if len(chosen) != 2:
        sys.exit(f"break netlist: need two flops named {first} and {second}")
    nets = [pin_net(match.group(3), "SI") for match in chosen]
    print(f"break netlist: SI of {chosen[0].group(2).strip()} ({nets[0]}) and "
          f"{chosen[1].group(2).strip()} ({nets[1]}) swapped")

    # rewrite the later instance first, so that the earlier offsets stay valid
    for match, net in reversed(list(zip(chosen, reversed(nets)))):
        body = re.sub(r"\.SI\([^()]*\)", f".SI({net})", match.group(3))
        text = text[:match.start(3)] + body + text[match.end(3):]
    return text


def add_inverter(text, name, source):
    inverter = f" INVx1_ASAP7_75t_R {name}_inverter (.A({source}),\n    .Y({name}_net));\n"
    position = text.index("\n", text.index("\n wire ")) + 1
    text = text[:position] + f" wire {name}_net;\n" + text[position:]
    position = text.rindex("\nendmodule") + 1
    return text[:position] + inverter + text[position:]


def invert_scan_input(text, name):
    chosen = [match for match in flops(text) if match.group(2).strip() == name]
    if len(chosen) != 1:
        sys.exit(f"break netlist: no flop named {name}")
    match = chosen[0]
    source = pin_net(match.group(3), "SI")
    print(f"break netlist: SI of {name} ({source}) inverted")
    body = re.sub(r"\.SI\([^()]*\)", ".SI(gate_invert_net)", match.group(3))
    text = text[:match.start(3)] + body + text[match.end(3):]
    return add_inverter(text, "gate_invert", source)


def hold_flop(text, name):
    chosen = [match for match in flops(text) if match.group(2).strip() == name]
    if len(chosen) != 1:
        sys.exit(f"break netlist: no flop named {name}")
    match = chosen[0]
    output = pin_net(match.group(3), "QN")
    print(f"break netlist: {name} holds its start value (D from its own QN {output} through an inverter)")

    # feed the flop its own output inverted, so that it never leaves its start value
    body = re.sub(r"\.D\([^()]*\)", ".D(gate_hold_net)", match.group(3))
    text = text[:match.start(3)] + body + text[match.end(3):]
    return add_inverter(text, "gate_hold", output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--swap-si", nargs=2, metavar="FLOP")
    parser.add_argument("--invert-si", metavar="FLOP")
    parser.add_argument("--hold", metavar="FLOP")
    options = parser.parse_args()

    text = open(options.netlist).read()
    if options.swap_si:
        text = swap_scan_inputs(text, *options.swap_si)
    if options.invert_si:
        text = invert_scan_input(text, options.invert_si)
    if options.hold:
        text = hold_flop(text, options.hold)
    open(options.out, "w").write(text)


if __name__ == "__main__":
    main()
