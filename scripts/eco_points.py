#!/usr/bin/env python3
"""Find the nets of a placed netlist that equal named points of a probe netlist.

Both netlists are simulated with the same random values on every register output,
macro output and input port (scan_en and test_mode held at 0), and every net gets a
signature of those patterns. A point matches a net whose signature is equal to the
point's or is its complement.
"""
import argparse
import gzip
import hashlib
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

WIDTH = 16384
MASK = (1 << WIDTH) - 1
HELD_LOW = {"scan_en", "test_mode"}


def pattern(key):
    value = 0
    for part in range(WIDTH // 256):
        value = (value << 256) | int.from_bytes(hashlib.sha256(f"{part}:{key}".encode()).digest(), "big")
    return value


# liberty

def liberty_blocks(text, kind):
    for match in re.finditer(kind + r"\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = text.find("}", position)
            opening = text.find("{", position)
            if opening != -1 and opening < brace:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = brace + 1
        yield match.group(1), text[match.end():position - 1]


def function_code(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
            result = inner
        elif token == "1":
            result = "MASK"
        elif token == "0":
            result = "0"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def term():
        result = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def xor():
        result = term()
        while peek() == "^":
            take()
            result = f"({result} ^ {term()})"
        return result

    def expression():
        result = xor()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {xor()})"
        return result

    code = expression()
    if position != len(tokens):
        raise ValueError(f"cannot read function '{text}'")
    return code


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for name, body in liberty_blocks(text, "cell"):
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
            outputs = {}
            inputs = []
            for pin, pin_body in liberty_blocks(body, "pin"):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin)
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    outputs[pin] = function.group(1) if function else None
            for bus, bus_body in liberty_blocks(body, "bus"):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                if direction and direction.group(1) == "output":
                    outputs[bus] = None
            compiled = {}
            for pin, function in outputs.items():
                if sequential or function is None:
                    compiled[pin] = None
                else:
                    compiled[pin] = eval("lambda v: " + function_code(function), {"MASK": MASK})
            cells[name] = {"sequential": sequential or any(f is None for f in compiled.values()),
                           "outputs": compiled, "inputs": inputs}
    return cells


# netlist

def register_key(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance.lstrip("\\"))


def simulate(path, cells):
    modules = netlist.read(path)
    top = max(modules.values(), key=lambda module: len(module.instances))

    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right, _ in top.assigns:
        for target, source in zip(netlist.bits(top, left), netlist.bits(top, right)):
            alias[target] = source

    values = {"const0": 0, "const1": MASK}
    drivers = {}
    pending = []
    for port, direction in top.directions.items():
        if direction != "input":
            continue
        for bit in netlist.bits(top, [(port, None)]):
            base = bit.split("[")[0]
            values[bit] = 0 if base in HELD_LOW else pattern("port:" + bit)
    unknown = set()
    for cell, name, pins in top.instances:
        if cell not in cells:
            if any(pins.values()):
                unknown.add(cell)
            continue
        library = cells[cell]
        connected = {pin: netlist.bits(top, parts) for pin, parts in pins.items()}
        for pin in library["outputs"]:
            for index, bit in enumerate(connected.get(pin, [])):
                if library["sequential"] or library["outputs"][pin] is None:
                    state = pattern("state:" + register_key(name) + (f":{pin}:{index}" if pin not in ("Q", "QN") else ""))
                    values[bit] = (MASK ^ state) if pin == "QN" else state
                    drivers[bit] = (None, {}, name, cell)
                else:
                    inputs = {input_pin: connected[input_pin][0] if len(connected.get(input_pin, [])) == 1 else None
                              for input_pin in library["inputs"]}
                    drivers[bit] = (library["outputs"][pin], inputs, name, cell)
                    pending.append(bit)
    if unknown:
        raise SystemExit(f"eco_points: no Liberty cell for {', '.join(sorted(unknown))} in {path}")

    def value(net):
        net = root(net)
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in drivers or drivers[current][0] is None:
                values[current] = 0
                stack.pop()
                continue
            function, inputs, _, _ = drivers[current]
            missing = [root(source) for source in inputs.values() if source and root(source) not in values]
            if missing:
                if len(stack) > 200000:
                    raise SystemExit(f"eco_points: a loop through {current}")
                stack.extend(missing)
                continue
            values[current] = function({pin: values[root(source)] if source else 0 for pin, source in inputs.items()})
            stack.pop()
        return values[net]

    for bit in pending:
        value(bit)
    nets = {}
    for bit in set(values) | set(alias):
        if bit.startswith("const"):
            continue
        nets[bit] = value(bit)
    return nets, drivers, alias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--probe", required=True, help="netlist whose point names are kept")
    parser.add_argument("--design", required=True, help="netlist of the placed or routed design")
    parser.add_argument("--points", nargs="+", required=True, help="net names of the probe netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    probe, _, _ = simulate(arguments.probe, cells)
    design, drivers, _ = simulate(arguments.design, cells)

    by_signature = {}
    for net, signature in design.items():
        by_signature.setdefault(signature, []).append(net)

    result = {}
    failed = False
    for point in arguments.points:
        point_net = point if point in probe else "\\" + point
        if point_net not in probe:
            print(f"eco_points: FAIL no net {point} in the probe netlist")
            failed = True
            continue
        signature = probe[point_net]
        if signature in (0, MASK):
            print(f"eco_points: FAIL {point} is constant in the probe netlist")
            failed = True
            continue
        matches = []
        for polarity, wanted in (("true", signature), ("inverted", MASK ^ signature)):
            for net in sorted(by_signature.get(wanted, [])):
                driver = drivers.get(net)
                matches.append({"net": net, "polarity": polarity,
                                "driver": driver[2] if driver else None, "cell": driver[3] if driver else None})
        # a register point is taken at the register's output, or at an inverter of it
        registers = {match["net"] for match in matches if drivers.get(match["net"], (1,))[0] is None}
        if registers:
            matches = [match for match in matches if match["net"] in registers
                       or (match["cell"] or "").startswith("INV") and set(drivers[match["net"]][1].values()) & registers]
        if not matches:
            print(f"eco_points: FAIL {point} has no equal net in {arguments.design}")
            failed = True
            continue
        ones = bin(signature).count("1")
        print(f"eco_points: {point} is 1 in {ones} of {WIDTH} patterns")
        if min(ones, WIDTH - ones) < 16:
            print(f"eco_points: FAIL {point} is too rarely toggled by random patterns to be matched")
            failed = True
            continue
        # the root of each polarity is the match that no other match of that polarity drives
        for match in matches:
            same = {other["net"] for other in matches if other["polarity"] == match["polarity"]}
            driver = drivers.get(match["net"])
            match["root"] = not (driver and any(source in same for source in driver[1].values()))
        result[point] = matches
        for match in matches:
            print(f"eco_points: {point} = {match['polarity']} {match['net']} (driver {match['driver']} {match['cell']})"
                  + (" root" if match["root"] else ""))
    Path(arguments.out).write_text(json.dumps(result, indent=1) + "\n")
    with open(Path(arguments.out).with_suffix(".tcl"), "w") as stream:
        for point, matches in sorted(result.items()):
            for polarity in ("true", "inverted"):
                for match in matches:
                    if match["polarity"] == polarity and match["root"]:
                        stream.write(f"dict lappend eco_points {{{point}}} {polarity} {{{match['net'].lstrip(chr(92))}}}\n")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
