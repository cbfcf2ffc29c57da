#!/usr/bin/env python3
# ===========================================================================
# trace_chains.py  Scan chain lengths traced in a gate netlist
# ===========================================================================

import argparse
import re
import sys

FLOP_PATTERN = re.compile(r"sg13g2_sdfrbp_\d+$")
BUFFER_PATTERN = re.compile(r"sg13g2_(buf|clkbuf|dlygate\w*)_\d+$")
INVERTER_PATTERN = re.compile(r"sg13g2_(inv|clkinv)_\d+$")
GATE_PATTERN = re.compile(r"sg13g2_s?lgcp_\d+$")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise NetlistError(f"cannot read {skipped.strip()[:40]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value
    if text[position:].strip():
        raise NetlistError(f"cannot read {text[position:].strip()[:40]!r}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        if self.index < len(self.items):
            return self.items[self.index][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of file")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.take())
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if kind != "wire":
                module.directions[name] = kind
            if width is not None:
                module.widths[name] = width
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                word = self.take()
                depth += word == "("
                depth -= word == ")"
                if word == ")" and depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    # Bits of an expression, most significant first
    def expression(self, module):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if re.match(r"\d", word):
            return [None] * (int(word.split("'")[0]) if "'" in word else 32)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{word}[{msb}]"]
        return bus_bits(word, module.widths.get(word))


def bus_bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def cell_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for line in re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", match.group(2), re.M):
                names.update(part.strip() for part in line.split(","))
            outputs[match.group(1)] = names
    return outputs


# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------

class Tracer:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = dict(outputs)
        for module in modules.values():
            self.outputs[module.name] = {port for port, kind in module.directions.items()
                                         if kind == "output"}
        self.drivers = {name: self.driver_map(module) for name, module in modules.items()}
        self.memo = {}
        self.clock_memo = {}

    def pin_bits(self, cell, pin, bits):
        if cell in self.modules:
            return bus_bits(pin, self.modules[cell].widths.get(pin))
        if len(bits) == 1:
            return [pin]
        return [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]

    def driver_map(self, module):
        drivers = {}

        def add(net, driver):
            if net is None:
                return
            if net in drivers:
                raise NetlistError(f"{module.name}: net {net} has two drivers")
            drivers[net] = driver

        for port, kind in module.directions.items():
            if kind == "input":
                for bit in bus_bits(port, module.widths.get(port)):
                    add(bit, ("port", bit))
        for cell, name, pins in module.instances:
            if cell not in self.outputs:
                raise NetlistError(f"{module.name}: no model gives the pins of {cell}")
            for pin, bits in pins.items():
                if pin not in self.outputs[cell]:
                    continue
                for net, pin_bit in zip(bits, self.pin_bits(cell, pin, bits)):
                    add(net, ("cell", cell, name, pin_bit, pins))
        for left, right in module.assigns:
            for net, source in zip(left, right):
                add(net, ("assign", source))
        return drivers

    def connection(self, cell, pins, port_bit):
        port = port_bit.split("[")[0]
        bits = self.pin_bits(cell, port, pins.get(port, [None]))
        if port not in pins or port_bit not in bits:
            return None
        return pins[port][bits.index(port_bit)]

    # Clock port behind a net, through buffers and clock gates
    def clock_source(self, module_name, net):
        key = (module_name, net)
        if key in self.clock_memo:
            return self.clock_memo[key]
        drivers = self.drivers[module_name]
        source = None
        while source is None:
            driver = drivers.get(net)
            if driver is None:
                source = f"undriven {net}"
            elif driver[0] == "port":
                source = driver[1]
            elif driver[0] == "assign":
                net = driver[1]
                if net is None:
                    source = "a constant"
            else:
                _, cell, name, pin, pins = driver
                if BUFFER_PATTERN.match(cell) or INVERTER_PATTERN.match(cell):
                    net = self.connection(cell, pins, "A")
                elif GATE_PATTERN.match(cell):
                    net = self.connection(cell, pins, "CLK")
                else:
                    source = f"{name} ({cell})"
                if source is None and net is None:
                    source = f"{name} ({cell}) with an open input"
        self.clock_memo[key] = source
        return source

    # Walk back from an output port bit to an input port bit
    def trace(self, module_name, out_bit):
        key = (module_name, out_bit)
        if key in self.memo:
            return self.memo[key]
        drivers = self.drivers[module_name]
        net = out_bit
        length = 0
        inverted = False
        flops = []
        clocks = set()
        start = None
        fault = None
        while fault is None:
            driver = drivers.get(net)
            if driver is None:
                fault = f"net {net} has no driver"
                break
            if driver[0] == "port":
                start = driver[1]
                break
            if driver[0] == "assign":
                net = driver[1]
                if net is None:
                    fault = "a constant drives the chain"
                continue
            _, cell, name, pin, pins = driver
            if cell in self.modules:
                inner = self.trace(cell, pin)
                length += inner["length"]
                inverted ^= inner["inverted"]
                flops += [f"{name}/{flop}" for flop in inner["flops"]]
                for clock in inner["clocks"]:
                    outer = self.connection(cell, pins, clock)
                    clocks.add(self.clock_source(module_name, outer) if outer
                               else f"{name}/{clock}")
                if inner["fault"]:
                    fault = f"{name}: {inner['fault']}"
                    break
                net = self.connection(cell, pins, inner["start"])
            elif FLOP_PATTERN.match(cell):
                if name in flops:
                    fault = f"meets {name} twice"
                    break
                flops.append(name)
                clocks.add(self.clock_source(module_name, self.connection(cell, pins, "CLK")))
                length += 1
                inverted ^= pin == "Q_N"
                net = self.connection(cell, pins, "SCD")
            elif BUFFER_PATTERN.match(cell):
                net = self.connection(cell, pins, "A")
            elif INVERTER_PATTERN.match(cell):
                net = self.connection(cell, pins, "A")
                inverted = not inverted
            else:
                fault = f"passes {name} ({cell})"
                break
            if net is None:
                fault = f"{name} ({cell}) has no net on its chain input"
        result = {"length": length, "inverted": inverted, "flops": flops,
                  "clocks": clocks, "start": start, "fault": fault}
        self.memo[key] = result
        return result

    def flop_names(self, module_name):
        names = []
        for cell, name, _ in self.modules[module_name].instances:
            if FLOP_PATTERN.match(cell):
                names.append(name)
            elif cell in self.modules:
                names += [f"{name}/{flop}" for flop in self.flop_names(cell)]
        return names


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace scan chains in a gate netlist.")
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--out", required=True, help="file of expected lengths")
    parser.add_argument("--clocks", nargs="+", help="clock port of each chain")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        with open(path) as handle:
            try:
                modules.update(Parser(handle.read()).modules())
            except NetlistError as error:
                sys.exit(f"trace_chains: {path}: {error}")
    if arguments.top not in modules:
        sys.exit(f"trace_chains: no module {arguments.top} in the netlists")

    if arguments.clocks and len(arguments.clocks) != arguments.chains:
        sys.exit(f"trace_chains: {len(arguments.clocks)} clocks for {arguments.chains} chains")

    tracer = Tracer(modules, cell_outputs(arguments.cells))
    faults = 0
    lengths = []
    chained = set()
    for chain in range(arguments.chains):
        result = tracer.trace(arguments.top, f"scan_out[{chain}]")
        problem = result["fault"]
        if not problem and result["start"] != f"scan_in[{chain}]":
            problem = f"starts at {result['start']}"
        if not problem and result["inverted"]:
            problem = "inverts"
        if not problem and chained.intersection(result["flops"]):
            problem = "shares flops with another chain"
        clocks = " ".join(sorted(result["clocks"]))
        if not problem and len(result["clocks"]) != 1:
            problem = f"mixes clocks {clocks}"
        if not problem and arguments.clocks and clocks != arguments.clocks[chain]:
            problem = f"is clocked by {clocks}, not {arguments.clocks[chain]}"
        chained.update(result["flops"])
        if problem:
            faults += 1
            lengths.append(-1)
            print(f"trace_chains: chain {chain:2d}  FAULT  {problem}")
        else:
            lengths.append(result["length"])
            print(f"trace_chains: chain {chain:2d}  {result['length']:4d} flops  {clocks}")

    flops = tracer.flop_names(arguments.top)
    unchained = [flop for flop in flops if flop not in chained]
    if unchained:
        faults += 1
        print(f"trace_chains: FAULT  {len(unchained)} of {len(flops)} flops on no chain, "
              f"first {unchained[0]}")
    print(f"trace_chains: {len(chained)} of {len(flops)} flops on {arguments.chains} chains, "
          f"{faults} faults")

    with open(arguments.out, "w") as handle:
        handle.write("".join(f"{length}\n" for length in lengths))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
