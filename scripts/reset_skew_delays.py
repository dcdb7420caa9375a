#!/usr/bin/env python3
"""Give every flip-flop of a generic Yosys netlist its own input delays.

One reset edge then reaches different flip-flops at different times, and so does a
value that the reset clears on its way through the next-state logic, as the reset
tree and the gates between registers make it happen on silicon.
"""

import argparse
import random
import re
import sys

CELL_START = re.compile(r"^(\s*)\\\$_(\w+)_\s+(\S+)\s*(?:/\*.*?\*/\s*)?\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
CONSTANT = re.compile(r"^\d+'[bhdo][0-9a-fA-FxXzZ_]+$")

COMBINATIONAL = {
    "BUF", "NOT", "AND", "NAND", "OR", "NOR", "XOR", "XNOR", "ANDNOT", "ORNOT",
    "MUX", "NMUX", "MUX4", "MUX8", "MUX16", "AOI3", "OAI3", "AOI4", "OAI4",
}


def broken(text):
    print(f"reset_skew_delays: cannot run: {text}", file=sys.stderr)
    sys.exit(2)


def asynchronous_pins(cell):
    """Pins of a flip-flop family that act without the clock, or None if the cell is not one we model."""
    family, _, flavour = cell.partition("_")
    if family in ("DFF", "DFFE"):
        # $_DFF_P_ and $_DFFE_PP_ have no reset, $_DFF_PN0_ and $_DFFE_PN0P_ have one on R
        plain = len(flavour) == (1 if family == "DFF" else 2)
        return set() if plain else {"R"}
    if family in ("SDFF", "SDFFE", "SDFFCE"):
        return set()
    if family in ("DFFSR", "DFFSRE"):
        return {"S", "R"}
    if family in ("ALDFF", "ALDFFE"):
        return {"L", "AD"}
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--table", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reset-ns", type=float, nargs=2, default=(0.2, 2.4))
    parser.add_argument("--next-ns", type=float, nargs=2, default=(0.2, 2.4))
    parser.add_argument("--parameters-from", help="RTL of the module, whose parameters the netlist declares again")
    arguments = parser.parse_args()

    # The netlist is built with the default parameters. It declares them again,
    # unused, so that the parent's instance still binds.
    parameters = []
    if arguments.parameters_from:
        try:
            with open(arguments.parameters_from) as handle:
                source = handle.read()
        except OSError as error:
            broken(str(error))
        header = re.search(r"\bmodule\s+host_if\s*#\s*\((.*?)\)\s*\(", source, re.S)
        if header:
            body = re.sub(r"//[^\n]*", "", header.group(1))
            parameters = re.findall(r"parameter\s+(?:\w+\s+)?(\w+)\s*=\s*([^,]+)", body)

    try:
        with open(arguments.netlist) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        broken(str(error))

    generator = random.Random(arguments.seed)
    output = ["`timescale 1ns / 1ps"]
    table = ["instance,cell,reset_ns,next_ns"]
    modules = 0
    flops = 0
    delayed_pins = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("module "):
            modules += 1
            while not lines[index].rstrip().endswith(");"):
                output.append(lines[index])
                index += 1
            output.append(lines[index])
            index += 1
            output += [f"  parameter {name} = {value.strip()};" for name, value in parameters]
            continue
        match = CELL_START.match(line)
        if not match:
            output.append(line)
            index += 1
            continue

        indent, cell, instance = match.group(1), match.group(2), match.group(3)
        block = [line]
        pins = []
        index += 1
        while index < len(lines) and lines[index].strip() != ");":
            pin = PIN.match(lines[index])
            if not pin:
                broken(f"unexpected line {index + 1} in cell {instance}: {lines[index].strip()}")
            net = pin.group(2).strip()
            # An escaped name ends at white space, so it keeps one
            if net.startswith("\\"):
                net += " "
            pins.append((pin.group(1), net))
            index += 1
        if index == len(lines):
            broken(f"cell {instance} is not closed")
        index += 1

        if cell in COMBINATIONAL:
            block += [f"{indent}  .{name}({net})," for name, net in pins]
            block[-1] = block[-1].rstrip(",")
            output += block + [f"{indent});"]
            continue

        asynchronous = asynchronous_pins(cell)
        if asynchronous is None or not any(name == "C" for name, _ in pins):
            broken(f"cell type $_{cell}_ of {instance} is not a modelled flip-flop")

        reset_ns = round(generator.uniform(*arguments.reset_ns), 3)
        next_ns = round(generator.uniform(*arguments.next_ns), 3)
        flops += 1
        table.append(f"{instance.lstrip(chr(92))},$_{cell}_,{reset_ns:.3f},{next_ns:.3f}")

        connections = []
        for name, net in pins:
            if name in ("C", "Q") or CONSTANT.match(net):
                connections.append((name, net))
                continue
            delay = reset_ns if name in asynchronous else next_ns
            late = f"skew_{flops}_{name.lower()}"
            output.append(f"{indent}wire {late};")
            output.append(f"{indent}assign #({delay:.3f}) {late} = {net};")
            connections.append((name, late))
            delayed_pins += 1
        block += [f"{indent}  .{name}({net})," for name, net in connections]
        block[-1] = block[-1].rstrip(",")
        output += block + [f"{indent});"]

    if modules != 1:
        broken(f"expected one flattened module, found {modules}")
    if flops == 0:
        broken("no flip-flop found")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(table) + "\n")
    print(f"reset_skew_delays: seed {arguments.seed}, {flops} flip-flops, {delayed_pins} delayed pins")


if __name__ == "__main__":
    main()
