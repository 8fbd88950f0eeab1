#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|[{}(),.]")
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")


class ChainError(Exception):
    pass


def fail(message):
    raise ChainError(message)


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token
    return re.sub(r"\s+", "", token)


# NETLIST READING
def read_widths(declarations):
    widths = {}
    for kind, body in declarations:
        match = RANGE.match(body.strip())
        names = RANGE.sub("", body, count=1) if match else body
        high, low = (int(match.group(1)), int(match.group(2))) if match else (0, 0)
        for name in names.split(","):
            name = net_name(name)
            if name:
                widths[name] = (high, low, kind)
    return widths


def expand(tokens, widths):
    bits = []
    for token in tokens:
        if token in "{},":
            continue
        name = net_name(token)
        if name in widths and widths[name][0] != widths[name][1]:
            high, low, _ = widths[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        else:
            bits.append(name)
    return bits


def read_modules(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, flags=re.S):
        name, body = match.group(1), match.group(3)
        statements = [statement.strip() for statement in body.split(";") if statement.strip()]
        declarations = []
        instances = []
        for statement in statements:
            head = statement.split(None, 1)
            if head[0] in ("input", "output", "inout", "wire"):
                declarations.append((head[0], head[1] if len(head) > 1 else ""))
            elif head[0] == "assign":
                fail(f"{path}: module {name} has an assign statement, which the tracer does not follow")
            else:
                instances.append(statement)
        widths = read_widths(declarations)
        cells = []
        for statement in instances:
            tokens = TOKEN.findall(statement)
            if len(tokens) < 3 or tokens[2] != "(":
                fail(f"{path}: unread statement in {name}: {statement[:80]}")
            pins = {}
            position = 3
            while position < len(tokens) and tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                start = position + 2
                end = start
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = expand(tokens[start + 1:end], widths)
                position = end + 1
                if position < len(tokens) and tokens[position] == ",":
                    position += 1
            cells.append((tokens[0], net_name(tokens[1]), pins))
        modules[name] = {"widths": widths, "cells": cells}
    if not modules:
        fail(f"{path}: no module found")
    return modules


def read_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b(.*?)(?=\binput\b|\boutput\b|\binout\b|[;)])", match.group(2), flags=re.S):
                for piece in declaration.group(1).split(","):
                    words = re.findall(r"\w+", re.sub(r"\[[^\]]*\]", "", piece))
                    if words:
                        names.add(words[-1])
            outputs[match.group(1)] = names
    return outputs


# CHAIN TRACING
def bus_bits(widths, port):
    high, low, _ = widths[port]
    return [f"{port}[{index}]" if high != low else port for index in range(min(high, low), max(high, low) + 1)]


def widths_descending(widths, port):
    high, low, _ = widths[port]
    return high >= low


def trace_module(name, modules, outputs, blocks):
    module = modules[name]
    widths = module["widths"]
    for port in ("scan_in", "scan_out"):
        if port not in widths:
            fail(f"{name} has no port {port}")
    inputs = {bit: index for index, bit in enumerate(bus_bits(widths, "scan_in"))}
    chain_outputs = bus_bits(widths, "scan_out")

    drivers = {}
    flops = set()
    for cell, instance, pins in module["cells"]:
        if "SI" in pins and "QN" in pins:
            flops.add(instance)
        if cell in blocks:
            driven = [pin for pin in pins if modules[cell]["widths"].get(pin, (0, 0, ""))[2] == "output"]
        elif cell in outputs:
            driven = [pin for pin in pins if pin in outputs[cell]]
        else:
            fail(f"{name}: no model gives the outputs of cell {cell} ({instance})")
        for pin in driven:
            for bit, net in enumerate(pins[pin]):
                if net in drivers:
                    fail(f"{name}: net {net} has two drivers")
                drivers[net] = (cell, instance, pin, bit, pins)

    chains = []
    orders = []
    visited = set()
    block_flops = 0
    for index, start in enumerate(chain_outputs):
        net = start
        length = 0
        inversions = 0
        order = []
        while net not in inputs:
            if net not in drivers:
                fail(f"chain {index} is broken: net {net} has no driver")
            cell, instance, pin, bit, pins = drivers[net]
            if cell in blocks:
                block = blocks[cell]
                if pin != "scan_out":
                    fail(f"chain {index} is broken: net {net} comes from {instance}.{pin}")
                lane_index = len(block) - 1 - bit if widths_descending(modules[cell]["widths"], "scan_out") else bit
                lane_length, lane_inversions = block[lane_index]
                length += lane_length
                inversions += lane_inversions
                if (instance, lane_index) in visited:
                    fail(f"chain {index} passes {instance} chain {lane_index} twice")
                visited.add((instance, lane_index))
                block_flops += lane_length
                sources = pins["scan_in"]
                net = sources[len(sources) - 1 - lane_index] if widths_descending(modules[cell]["widths"], "scan_in") else sources[lane_index]
            elif instance in flops:
                if instance in visited:
                    fail(f"chain {index} runs in a loop at {instance}")
                visited.add(instance)
                order.append(instance)
                length += 1
                inversions += 1
                net = pins["SI"][0]
            elif cell.startswith(("BUF", "HB")) and set(pins) == {"A", "Y"}:
                net = pins["A"][0]
            elif cell.startswith(("INV", "CKINV")) and set(pins) == {"A", "Y"}:
                inversions += 1
                net = pins["A"][0]
            else:
                fail(f"chain {index} is broken: net {net} comes from {cell} {instance}.{pin}")
        if inputs[net] != index:
            fail(f"chain {index} starts at scan_in[{inputs[net]}], not at scan_in[{index}]")
        chains.append((length, inversions % 2))
        orders.append(order)

    missing = sorted(flops - visited)
    if missing:
        fail(f"{len(missing)} scan flops of {name} are on no chain, {missing[0]} first")
    for cell, instance, pins in module["cells"]:
        if cell in blocks:
            for lane_index in range(len(blocks[cell])):
                if (instance, lane_index) not in visited:
                    fail(f"{instance} chain {lane_index} is on no chain of {name}")
    return chains, len(flops) + block_flops, orders


def trace_design(top, netlists, models):
    outputs = read_outputs(models)
    modules = {}
    for path in netlists:
        modules.update(read_modules(path))
    if top not in modules:
        fail(f"no module {top} in {' '.join(netlists)}")

    # Blocks first, each on its own
    blocks = {}
    figures = []
    for cell in sorted({cell for cell, _, _ in modules[top]["cells"] if cell in modules and cell != top}):
        blocks[cell], _, _ = trace_module(cell, modules, outputs, {})
        figures.append(f"{cell} {' '.join(str(length) for length, _ in blocks[cell])}")
    chains, flops, orders = trace_module(top, modules, outputs, blocks)
    return chains, flops, orders, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--include", required=True)
    arguments = parser.parse_args()

    try:
        chains, flops, _, block_figures = trace_design(arguments.top, arguments.netlist, arguments.models)
    except ChainError as error:
        print(f"FAIL scan chains {arguments.top}: {error}")
        return 1

    lengths = ", ".join(str(length) for length, _ in chains)
    inverted = ", ".join(str(parity) for _, parity in chains)
    with open(arguments.include, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{inverted}}};\n")
        handle.write(f"localparam int SCAN_FLOPS = {flops};\n")
    blocks_text = f" (block chains: {'; '.join(block_figures)})" if block_figures else ""
    print(f"scan chains {arguments.top}: {len(chains)} chains of {lengths} flops, {flops} scan flops, "
          f"inverted {inverted}{blocks_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
