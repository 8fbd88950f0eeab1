#!/usr/bin/env python3
import argparse
import re
import sys

import scan_chains


def statement_span(text, cell, instance):
    match = re.search(rf"(?m)^\s*{re.escape(cell)}\s+{re.escape(instance)}\s*\(", text)
    if not match:
        scan_chains.fail(f"instance {instance} not found")
    return match.start(), text.index(";", match.end()) + 1


def pin_text(statement, pin):
    match = re.search(rf"\.{pin}\(\s*(\\\S+\s|[^()]*?)\s*\)", statement)
    if not match:
        scan_chains.fail(f"pin {pin} not found in {statement[:60]}")
    return match


def set_pin(text, cell, instance, pin, net):
    start, end = statement_span(text, cell, instance)
    statement = text[start:end]
    match = pin_text(statement, pin)
    statement = statement[:match.start(1)] + net + statement[match.end(1):]
    return text[:start] + statement + text[end:]


def get_pin(text, cell, instance, pin):
    start, end = statement_span(text, cell, instance)
    return pin_text(text[start:end], pin).group(1)


def cell_of(modules, top, instance):
    for cell, name, _ in modules[top]["cells"]:
        if name == instance:
            return cell
    scan_chains.fail(f"instance {instance} not found")


# FAULTS
def swap_scan_inputs(text, modules, top, orders):
    first = orders[1][len(orders[1]) // 2]
    second = orders[2][len(orders[2]) // 2]
    first_cell, second_cell = cell_of(modules, top, first), cell_of(modules, top, second)
    first_net = get_pin(text, first_cell, first, "SI")
    second_net = get_pin(text, second_cell, second, "SI")
    text = set_pin(text, first_cell, first, "SI", second_net)
    text = set_pin(text, second_cell, second, "SI", first_net)
    return text, f"SI of {first} (chain 1) and {second} (chain 2) swapped"


def scan_enable_low(text, modules, top, orders):
    flop = orders[4][len(orders[4]) // 2]
    text = set_pin(text, cell_of(modules, top, flop), flop, "SE", "1'b0")
    return text, f"SE of {flop} (chain 4) tied low"


def hold_register(text, modules, top, port):
    drivers = {}
    for cell, instance, pins in modules[top]["cells"]:
        for pin in ("Y", "QN"):
            if pin in pins:
                drivers[pins[pin][0]] = (cell, instance, pins)
    net = port
    while net in drivers:
        cell, instance, pins = drivers[net]
        if "QN" in pins and "D" in pins:
            qn = get_pin(text, cell, instance, "QN")
            text = set_pin(text, cell, instance, "D", qn)
            return text, f"D of {instance}, the register behind {port}, fed from its own QN"
        if set(pins) != {"A", "Y"}:
            break
        net = pins["A"][0]
    scan_chains.fail(f"no register found behind {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("fault", choices=["swap-scan-inputs", "scan-enable-low", "hold-register"])
    parser.add_argument("port", nargs="?")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    try:
        modules = scan_chains.read_modules(arguments.netlist)
        if arguments.fault == "hold-register":
            text, change = hold_register(text, modules, arguments.top, arguments.port)
        else:
            _, _, orders, _ = scan_chains.trace_design(arguments.top, [arguments.netlist], arguments.models)
            if arguments.fault == "swap-scan-inputs":
                text, change = swap_scan_inputs(text, modules, arguments.top, orders)
            else:
                text, change = scan_enable_low(text, modules, arguments.top, orders)
    except scan_chains.ChainError as error:
        print(f"FAIL no faulty copy made: {error}")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"{arguments.out}: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
