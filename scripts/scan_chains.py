#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist from each scan_in bit to its scan_out bit."""
import argparse
import json
import pathlib
import re
import sys

SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"(BUF|HB\d)\w*_ASAP7_75t_")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_")
NOT_PLACED = re.compile(r"(TAPCELL|FILLER|DECAP|FILLERxp5)\w*_ASAP7_75t_")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
TOKEN = re.compile(rf"\s*({IDENTIFIER}\s*(?:\[\s*\d+\s*(?::\s*\d+\s*)?\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|[{{}},])")


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.order = []
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Bit names of a whole signal, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self, text):
        """Bits of a connection, most significant first. Constants become '0' or '1'."""
        bits = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise ValueError(f"{self.name}: cannot read connection '{text}'")
            token = match.group(1).strip()
            position = match.end()
            if token in "{},":
                continue
            constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxzXZ_]+)", token)
            if constant:
                width = int(constant.group(1))
                value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2)])
                bits.extend(str((value >> index) & 1) for index in range(width - 1, -1, -1))
                continue
            select = re.fullmatch(rf"({IDENTIFIER})\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]", token)
            if select and not token.startswith("\\"):
                base = clean(select.group(1))
                if select.group(3) is None:
                    bits.append(f"{base}[{select.group(2)}]")
                else:
                    msb, lsb = int(select.group(2)), int(select.group(3))
                    step = -1 if msb >= lsb else 1
                    bits.extend(f"{base}[{index}]" for index in range(msb, lsb + step, step))
                continue
            bits.extend(self.bits(clean(token)))
        return bits


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for body in re.split(r"\bendmodule\b", text):
        statements = [statement.strip() for statement in body.split(";")]
        statements = [statement for statement in statements if statement]
        if not statements:
            continue
        header = re.match(rf"module\s+({IDENTIFIER})\s*\((.*)\)\s*$", statements[0], re.S)
        if not header:
            continue
        module = Module(clean(header.group(1)))
        module.order = [clean(port) for port in header.group(2).split(",") if port.strip()]
        for statement in statements[1:]:
            declaration = re.match(r"(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    name = clean(name)
                    if msb is not None:
                        module.ranges[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        module.directions[name] = kind
                continue
            assignment = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assignment:
                left = module.expression(assignment.group(1))
                right = module.expression(assignment.group(2))
                module.assigns.extend(zip(left, right))
                continue
            instance = re.match(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise ValueError(f"{path}: cannot read '{statement[:80]}'")
            cell, name = clean(instance.group(1)), clean(instance.group(2))
            pins = {}
            for pin, connection in re.findall(rf"\.\s*({IDENTIFIER})\s*\(([^()]*)\)", instance.group(3)):
                if connection.strip():
                    pins[clean(pin)] = module.expression(connection)
            module.instances[name] = (cell, pins)
        modules[module.name] = module
    return modules


def pin_bits(pins, pin, width):
    """The connection of bit i of a bus pin of the given width, least significant at index 0."""
    bits = pins.get(pin, [])
    if len(bits) != width:
        return {}
    return {width - 1 - position: bit for position, bit in enumerate(bits)}


class Tracer:
    def __init__(self, module, partitions):
        self.module = module
        self.partitions = partitions
        self.sinks = {}
        for name, (cell, pins) in module.instances.items():
            if cell in partitions:
                width = partitions[cell]["width"]
                for index, net in pin_bits(pins, "scan_in", width).items():
                    self.sinks.setdefault(net, []).append(("partition", name, index))
                continue
            if SCAN_FLOP.match(cell) and "SI" in pins:
                self.sinks.setdefault(pins["SI"][0], []).append(("flop", name, None))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and "A" in pins:
                self.sinks.setdefault(pins["A"][0], []).append(("gate", name, None))
        for left, right in module.assigns:
            self.sinks.setdefault(right, []).append(("assign", left, None))

    def next_steps(self, net, depth=0):
        """Every way the chain can go on from a net: (kind, name, index, inversions, net)."""
        found = []
        match = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if match and self.module.directions.get("scan_out") == "output":
            found.append(("out", None, int(match.group(1)), 0))
        if depth > 16:
            return found
        for kind, name, index in self.sinks.get(net, []):
            if kind in ("flop", "partition"):
                found.append((kind, name, index, 0))
            elif kind == "assign":
                found.extend(self.next_steps(name, depth + 1))
            else:
                cell, pins = self.module.instances[name]
                output = pins.get("Y", [None])[0]
                if output is None:
                    continue
                inverting = 1 if INVERTER.match(cell) else 0
                for step in self.next_steps(output, depth + 1):
                    found.append(step[:3] + (step[3] + inverting,))
        return found

    def trace(self, chain):
        elements = []
        parity = 0
        net = f"scan_in[{chain}]"
        visited = set()
        while True:
            steps = self.next_steps(net)
            if len(steps) != 1:
                where = ", ".join(f"{kind} {name or ''}[{index}]" for kind, name, index, _ in steps) or "nothing"
                raise ValueError(f"chain {chain}: after {len(elements)} flops, net {net} leads to {where}")
            kind, name, index, inversions = steps[0]
            parity += inversions
            if kind == "out":
                if index != chain:
                    raise ValueError(f"chain {chain} ends at scan_out[{index}]")
                return elements, parity % 2
            if (name, index) in visited:
                raise ValueError(f"chain {chain} loops at {name}")
            visited.add((name, index))
            cell, pins = self.module.instances[name]
            if kind == "flop":
                parity += 1
                elements.append([[name], parity % 2])
                net = pins["QN"][0]
            else:
                inner = self.partitions[cell]["chains"][str(index)]
                for path, inner_parity in inner["flops"]:
                    elements.append([[name] + path, (parity + inner_parity) % 2])
                parity += inner["parity"]
                net = pin_bits(pins, "scan_out", self.partitions[cell]["width"]).get(index)
                if net is None:
                    raise ValueError(f"chain {chain}: scan_out[{index}] of {name} is not connected")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[],
                        help="chains of a partition master, as written by this script")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    partitions = {}
    for path in arguments.partition:
        chains = json.loads(pathlib.Path(path).read_text())
        partitions[chains["top"]] = chains
    module = read_netlist(arguments.netlist)[arguments.top]
    scan_msb, scan_lsb = module.ranges.get("scan_in", (0, 0))
    width = abs(scan_msb - scan_lsb) + 1
    tracer = Tracer(module, partitions)

    chains = {}
    errors = []
    for chain in range(width):
        try:
            elements, parity = tracer.trace(chain)
            chains[str(chain)] = {"length": len(elements), "parity": parity, "flops": elements}
        except ValueError as error:
            errors.append(str(error))

    # Every scan flop of this level on exactly one chain
    on_chains = {}
    for chain, content in chains.items():
        for path, _ in content["flops"]:
            if len(path) == 1:
                on_chains.setdefault(path[0], []).append(chain)
    scan_flops = [name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)]
    missing = [name for name in scan_flops if name not in on_chains]
    doubled = [name for name, found in on_chains.items() if len(found) > 1]
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    if doubled:
        errors.append(f"{len(doubled)} scan flops on two chains, such as {doubled[0]}")
    for error in errors:
        print(f"scan chains {arguments.top}: {error}", file=sys.stderr)
    if errors:
        sys.exit(1)

    ports = {name: [module.directions[name]] + list(module.ranges.get(name, (0, 0)))
             for name in module.order if name in module.directions}
    result = {"top": arguments.top, "netlist": arguments.netlist, "width": width,
              "ports": ports, "chains": chains}
    pathlib.Path(arguments.output).write_text(json.dumps(result, indent=1) + "\n")
    lengths = [content["length"] for content in chains.values()]
    print(f"scan chains {arguments.top}: {width} chains, {sum(lengths)} flops, "
          f"{min(lengths)} to {max(lengths)} per chain, {len(scan_flops)} scan flops of its own")


if __name__ == "__main__":
    main()
