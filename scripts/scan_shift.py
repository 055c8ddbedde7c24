#!/usr/bin/env python3

import argparse
import gzip
import hashlib
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
LIB_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VT_FLAVORS = ("RVT", "LVT", "SLVT")
MACRO_MODELS = ROOT / "tb" / "kfdp_macro_models.sv"
HARNESS = ROOT / "tb" / "kfdp_scan_tb.sv"
GATE_MODEL = "ICGx1_ASAP7_75t_R"
SHIFT_PERIOD_NS = 10

LEVELS = {
    "kfdp_tile": {"chains": 8, "define": "KFDP_SCAN_TILE"},
    "kfdp_top": {"chains": 16, "define": "KFDP_SCAN_TOP"},
}


class CannotRun(Exception):
    pass


# liberty

def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_files():
    files = []
    for flavor in VT_FLAVORS:
        for group in LIB_GROUPS:
            found = sorted((PLATFORM_DIR / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CannotRun(f"expected one {group} {flavor} TT Liberty file in {PLATFORM_DIR}, found {len(found)}")
            files.append(found[0])
    return files


CELL_RE = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
PIN_RE = re.compile(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{')
FF_RE = re.compile(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}')


def parse_liberty(path, wanted):
    text = read_text(path)
    starts = [(match.start(), match.group(1)) for match in CELL_RE.finditer(text)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        if name not in wanted:
            continue
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        pins = {}
        pin_starts = [(match.start(), match.group(1)) for match in PIN_RE.finditer(body)]
        for pin_index, (pin_start, pin) in enumerate(pin_starts):
            pin_end = pin_starts[pin_index + 1][0] if pin_index + 1 < len(pin_starts) else len(body)
            segment = body[pin_start:pin_end]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', segment)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', segment)
            pins[pin] = {
                "direction": direction.group(1) if direction else None,
                "function": function.group(1) if function else None,
                "gate_clock": bool(re.search(r'\bclock_gate_clock_pin\s*:\s*true', segment)),
                "gate_out": bool(re.search(r'\bclock_gate_out_pin\s*:\s*true', segment)),
            }
        flop = None
        found = FF_RE.search(body)
        if found:
            attributes = dict(re.findall(r'(\w+)\s*:\s*"([^"]*)"', found.group(3)))
            flop = {"state": found.group(1), "inverse": found.group(2),
                    "next_state": attributes.get("next_state"), "clocked_on": attributes.get("clocked_on")}
        cells[name] = {"pins": pins, "ff": flop,
                       "gate": bool(re.search(r'\bclock_gating_integrated_cell\s*:', body))}
    return cells


def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*&+|^()']", expression)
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
            value = not primary()
        elif token == "(":
            value = either()
            if take() != ")":
                raise ValueError(expression)
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = not value
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def either():
        value = both()
        while peek() in ("+", "|", "^"):
            operator = take()
            other = both()
            value = (value != other) if operator == "^" else (value or other)
        return value

    result = either()
    if position != len(tokens):
        raise ValueError(expression)
    return result


class Library:
    def __init__(self, cells):
        self.cells = cells
        self.kind = {}
        self.info = {}
        for name, cell in cells.items():
            self.kind[name], self.info[name] = self.classify(cell)

    @staticmethod
    def classify(cell):
        pins = cell["pins"]
        inputs = [pin for pin, info in pins.items() if info["direction"] == "input"]
        outputs = [pin for pin, info in pins.items() if info["direction"] == "output"]
        if cell["gate"]:
            clock = [pin for pin in inputs if pins[pin]["gate_clock"]]
            out = [pin for pin in outputs if pins[pin]["gate_out"]]
            return "gate", {"clock": clock[0], "out": out[0]} if clock and out else None
        flop = cell["ff"]
        if flop and "SI" in inputs and "SE" in inputs and flop["next_state"]:
            polarity = {}
            for pin in outputs:
                function = pins[pin]["function"]
                if not function:
                    continue
                seen = set()
                for data in (False, True):
                    for scan_in in (False, True):
                        values = {name: False for name in inputs}
                        values.update({"SE": True, "SI": scan_in, "D": data})
                        state = evaluate(flop["next_state"], values)
                        out = evaluate(function, {flop["state"]: state, flop["inverse"]: not state})
                        seen.add((scan_in, out))
                if seen == {(False, False), (True, True)}:
                    polarity[pin] = 0
                elif seen == {(False, True), (True, False)}:
                    polarity[pin] = 1
            clock = flop["clocked_on"].strip().strip("()").lstrip("!")
            return "scan", {"outputs": polarity, "clock": clock}
        if len(inputs) == 1 and len(outputs) == 1 and pins[outputs[0]]["function"]:
            function = pins[outputs[0]]["function"]
            low = evaluate(function, {inputs[0]: False})
            high = evaluate(function, {inputs[0]: True})
            if not low and high:
                return "buffer", {"in": inputs[0], "out": outputs[0], "invert": 0}
            if low and not high:
                return "buffer", {"in": inputs[0], "out": outputs[0], "invert": 1}
        return "logic", None

    def direction(self, cell, pin):
        return self.cells[cell]["pins"].get(pin, {}).get("direction")


# netlist

TOKEN_RE = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    match = TOKEN_RE.match
    while position < length:
        found = match(text, position)
        if not found:
            raise CannotRun(f"unexpected character {text[position]!r} at offset {position}")
        position = found.end()
        kind = found.lastgroup
        if kind == "space":
            continue
        value = found.group(kind)
        if kind == "escaped":
            value = value[1:] if SIMPLE_NAME.match(value[1:]) else value
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    found = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not found:
        return ["const:" + str((int(text) >> bit) & 1) for bit in reversed(range(32))]
    width = int(found.group(1)) if found.group(1) else 32
    base = found.group(2).lower()
    digits = found.group(3).replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in reversed(range(width))]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit.replace("?", "z")] * bits_per_digit
            else:
                bits += list(format(int(digit, 16), f"0{bits_per_digit}b"))
        bits = (["0"] * width + bits)[-width:]
    return ["const:" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parent = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]

    def find(self, net):
        parent = self.parent
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(net, net) != root:
            parent[net], net = root, parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if self.rank(second) > self.rank(first):
                first, second = second, first
            self.parent[second] = first

    # a constant, then a port, names the joined net
    def rank(self, net):
        if isinstance(net, str):
            return 2
        return 1 if net[0] in self.ports else 0


class Netlist:
    def __init__(self):
        self.modules = {}
        self.sources = {}

    def read(self, path):
        path = Path(path)
        if not path.is_file():
            raise CannotRun(f"netlist {path} not found")
        tokens = tokenize(path.read_text())
        parser = Parser(tokens, path)
        for module in parser.modules():
            if module.name in self.modules:
                raise CannotRun(f"module {module.name} is defined in {self.sources[module.name]} and in {path}")
            self.modules[module.name] = module
            self.sources[module.name] = path


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def error(self, message):
        around = " ".join(value for _, value in self.tokens[self.position:self.position + 8])
        raise CannotRun(f"{self.path}: {message} near '{around}'")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.error("unexpected end of file")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            self.error(f"expected '{expected}'")
        self.position += 1
        return value

    def modules(self):
        found = []
        while self.position < len(self.tokens):
            if self.peek() == "module":
                found.append(self.module())
            else:
                self.error("expected module")
        return found

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.error("assign of unequal widths")
                module.assigns.append((left, right))
            else:
                self.instance(module)
        for first, second in module.assigns:
            for left, right in zip(first, second):
                if left is not None and right is not None:
                    module.union(left, right)
        return module

    def declaration(self, module):
        kind = self.take()
        if self.peek() == "wire":
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            token = self.take()
            if token == ";":
                break
            if token != ",":
                self.error("bad declaration")

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    self.error("bad concatenation")
        kind = self.tokens[self.position][0]
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return module.bits(name)

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.error("parameterized instance")
        name = self.take().removeprefix("\\")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


# chain tracing

class Design:
    def __init__(self, netlist, library, top):
        self.netlist = netlist
        self.library = library
        self.top = top
        self.views = {}
        self.segments = {}
        self.clocks = {}
        self.scan_counts = {}

    def view(self, name):
        if name not in self.views:
            self.views[name] = View(self, self.netlist.modules[name])
        return self.views[name]

    def segment(self, module_name, port_bit):
        key = (module_name, port_bit)
        if key not in self.segments:
            self.segments[key] = None
            self.segments[key] = self.view(module_name).trace(port_bit)
        if self.segments[key] is None:
            raise CannotRun(f"chain re-enters {module_name} {port_bit}")
        return self.segments[key]

    def scan_count(self, module_name):
        if module_name not in self.scan_counts:
            total = 0
            for cell, _, _ in self.netlist.modules[module_name].instances:
                if cell in self.netlist.modules:
                    total += self.scan_count(cell)
                elif self.library.kind.get(cell) == "scan":
                    total += 1
            self.scan_counts[module_name] = total
        return self.scan_counts[module_name]


def bit_name(bit):
    if isinstance(bit, str):
        return bit.replace("const:", "1'b")
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# loads and drivers of every net of one module
class View:
    def __init__(self, design, module):
        self.design = design
        self.module = module
        self.loads = {}
        self.driver = {}
        library = design.library
        modules = design.netlist.modules
        for index, (cell, _, pins) in enumerate(module.instances):
            child = modules.get(cell)
            for pin, bits in pins.items():
                if child is not None:
                    direction = child.ports.get(pin)
                    if direction is None:
                        raise CannotRun(f"{module.name}: {cell} has no port {pin}")
                    child_bits = child.bits(pin)
                    if len(child_bits) != len(bits):
                        raise CannotRun(f"{module.name}: {len(bits)} bits on {cell} port {pin} of {len(child_bits)}")
                    pairs = [(pin, child_bit, bit) for child_bit, bit in zip(child_bits, bits)]
                elif cell in library.cells:
                    direction = library.direction(cell, pin)
                    pairs = [(pin, None, bit) for bit in bits]
                else:
                    direction = None
                    pairs = [(pin, None, bit) for bit in bits]
                for pin_name, child_bit, bit in pairs:
                    if bit is None:
                        continue
                    net = module.find(bit)
                    if direction == "output":
                        self.driver[net] = (index, pin_name, child_bit)
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((index, pin_name, child_bit))
        self.scan_outputs = {}
        for port, direction in module.ports.items():
            if port == "scan_out" and direction == "output":
                for bit in module.bits(port):
                    self.scan_outputs.setdefault(module.find(bit), []).append(bit)

    def follow(self, starts):
        library = self.design.library
        modules = self.design.netlist.modules
        found = []
        queue = list(starts)
        seen = set()
        while queue:
            net, parity = queue.pop()
            net = self.module.find(net)
            if net in seen:
                continue
            seen.add(net)
            for bit in self.scan_outputs.get(net, ()):
                found.append(("port", bit, parity))
            for index, pin, child_bit in self.loads.get(net, ()):
                cell, _, pins = self.module.instances[index]
                kind = library.kind.get(cell)
                info = library.info.get(cell)
                if kind == "buffer" and pin == info["in"]:
                    out = pins.get(info["out"]) or [None]
                    if out[0] is not None:
                        queue.append((out[0], parity ^ info["invert"]))
                elif kind == "scan" and pin == "SI":
                    found.append(("flop", index, parity))
                elif cell in modules and child_bit[0] == "scan_in":
                    found.append(("child", (index, child_bit), parity))
        return found

    def trace(self, start_bit):
        module = self.module
        library = self.design.library
        modules = self.design.netlist.modules
        members = []
        parity = 0
        starts = [(start_bit, 0)]
        visited = set()
        last = bit_name(start_bit)
        while True:
            found = self.follow(starts)
            if not found:
                return {"members": members, "parity": parity, "end": ("broken", f"nothing takes the chain after {last}")}
            if len(found) > 1:
                names = ", ".join(self.describe(entry) for entry in found[:4])
                return {"members": members, "parity": parity, "end": ("fork", f"chain forks after {last} to {names}")}
            kind, target, link_parity = found[0]
            parity ^= link_parity
            if kind == "port":
                return {"members": members, "parity": parity, "end": ("port", target)}
            if kind == "flop":
                if target in visited:
                    return {"members": members, "parity": parity, "end": ("loop", f"chain loops at {self.name(target)}")}
                visited.add(target)
                cell, name, pins = module.instances[target]
                info = library.info[cell]
                if not info["outputs"]:
                    raise CannotRun(f"cannot tell the scan output of {cell} from its Liberty view")
                members.append((name, self.clock_of(pins.get(info["clock"]))))
                last = name
                starts = []
                for pin, invert in info["outputs"].items():
                    bits = pins.get(pin) or [None]
                    if bits[0] is not None:
                        starts.append((bits[0], invert))
                if not starts:
                    return {"members": members, "parity": parity,
                            "end": ("broken", f"{name} has no connected scan output")}
                if len(starts) > 1:
                    return {"members": members, "parity": parity,
                            "end": ("fork", f"{name} drives the chain from both outputs")}
                parity ^= starts[0][1]
                starts = [(starts[0][0], 0)]
                continue
            index, child_bit = target
            cell, name, pins = module.instances[index]
            inner = self.design.segment(cell, child_bit)
            for member, clock in inner["members"]:
                members.append((f"{name}/{member}", self.map_clock(index, clock)))
            parity ^= inner["parity"]
            end_kind, end = inner["end"]
            if end_kind != "port":
                return {"members": members, "parity": parity, "end": (end_kind, f"in {name}: {end}")}
            out_bits = modules[cell].bits(end[0])
            position = out_bits.index(end)
            outer = pins.get(end[0]) or []
            if position >= len(outer) or outer[position] is None:
                return {"members": members, "parity": parity,
                        "end": ("broken", f"{name} pin {bit_name(end)} is not connected")}
            last = f"{name}/{bit_name(end)}"
            starts = [(outer[position], 0)]

    def name(self, index):
        return self.module.instances[index][1]

    def describe(self, entry):
        kind, target, _ = entry
        if kind == "port":
            return bit_name(target)
        if kind == "flop":
            return self.name(target)
        return f"{self.name(target[0])}/{bit_name(target[1])}"

    def clock_of(self, bits):
        if not bits or bits[0] is None:
            return ("none", "unconnected")
        net = self.module.find(bits[0])
        cache = self.design.clocks.setdefault(self.module.name, {})
        if net in cache:
            return cache[net]
        library = self.design.library
        walked = []
        result = None
        for _ in range(200):
            walked.append(net)
            if isinstance(net, str):
                result = ("none", bit_name(net))
                break
            if net[0] in self.module.ports and self.module.ports[net[0]] == "input":
                result = ("port", net)
                break
            driver = self.driver.get(net)
            if driver is None:
                result = ("none", f"{bit_name(net)} undriven")
                break
            index, pin, _ = driver
            cell, name, pins = self.module.instances[index]
            kind = library.kind.get(cell)
            info = library.info.get(cell)
            if kind == "buffer":
                source = info["in"]
            elif kind == "gate" and info:
                source = info["clock"]
            else:
                result = ("none", f"{name} ({cell})")
                break
            bits = pins.get(source) or [None]
            if bits[0] is None:
                result = ("none", f"{name} input unconnected")
                break
            net = self.module.find(bits[0])
        if result is None:
            result = ("none", "clock path too deep")
        for step in walked:
            cache[step] = result
        return result

    def map_clock(self, index, clock):
        kind, value = clock
        if kind != "port":
            return clock
        cell, _, pins = self.module.instances[index]
        child_bits = self.design.netlist.modules[cell].bits(value[0])
        outer = pins.get(value[0]) or []
        position = child_bits.index(value)
        if position >= len(outer):
            return ("none", f"{bit_name(value)} unconnected")
        return self.clock_of([outer[position]])


def trace_chains(design, chains):
    view = design.view(design.top)
    module = design.netlist.modules[design.top]
    for port in ("scan_in", "scan_out"):
        if port not in module.ports:
            raise CannotRun(f"{design.top} has no {port} port")
        if len(module.bits(port)) != chains:
            raise CannotRun(f"{design.top} has {len(module.bits(port))} {port} bits, expected {chains}")
    results = []
    for chain in range(chains):
        segment = view.trace(("scan_in", chain))
        clocks = sorted({bit_name(clock[1]) if clock[0] == "port" else f"?{clock[1]}" for _, clock in segment["members"]})
        problems = []
        end_kind, end = segment["end"]
        if end_kind != "port":
            problems.append(end)
        elif end != ("scan_out", chain):
            problems.append(f"ends at {bit_name(end)}")
        if not segment["members"]:
            problems.append("no scan flop")
        if len(clocks) > 1:
            problems.append("more than one clock: " + ", ".join(clocks))
        if any(clock.startswith("?") for clock in clocks):
            problems.append("a flop clock does not reach a clock port")
        results.append({"chain": chain, "length": len(segment["members"]), "parity": segment["parity"],
                        "clocks": clocks, "problems": problems, "members": segment["members"]})
    return results


# models and simulation

def cell_models(work, wanted):
    files = liberty_files()
    digest = hashlib.sha256()
    for path in files:
        digest.update(f"{path} {path.stat().st_size} {path.stat().st_mtime}\n".encode())
    stamp = work / "cells.stamp"
    models = work / "asap7_cells.v"
    if not (stamp.is_file() and models.is_file() and stamp.read_text() == digest.hexdigest()):
        if not shutil.which("yosys"):
            raise CannotRun("yosys not found")
        # read_liberty cannot model the clock gates (their output has a state table), so they
        # are skipped here and mapped onto the hand-written model
        script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in files)
        script += f"write_verilog -noattr {models}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not models.is_file():
            raise CannotRun(f"yosys could not write the cell models: {result.stderr.strip()[-400:]}")
        stamp.write_text(digest.hexdigest())
    modelled = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.MULTILINE))
    cells = {}
    for path in files:
        cells.update(parse_liberty(path, wanted))
    return models, modelled, cells


def macro_cells():
    text = MACRO_MODELS.read_text()
    return set(re.findall(r"^module\s+(\w+)", text, re.MULTILINE))


def extra_models(netlist, library, modelled, macros, path):
    defined = set(netlist.modules) | macros | modelled
    lines = []
    empty = set()
    for module in netlist.modules.values():
        for cell, name, pins in module.instances:
            if cell in defined:
                continue
            if cell in library.cells and library.cells[cell]["gate"]:
                pin_names = set(library.cells[cell]["pins"]) - {"IQ"}
                if pin_names != {"CLK", "ENA", "SE", "GCLK"}:
                    raise CannotRun(f"clock gate {cell} has pins {sorted(pin_names)}")
                lines += [f"module {cell} (input wire CLK, input wire ENA, input wire SE, output wire GCLK);",
                          f"  {GATE_MODEL} u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));",
                          "endmodule", ""]
                defined.add(cell)
                continue
            # physical cells without a Liberty view (taps, fill) must be connected to nothing
            if any(pins.values()):
                raise CannotRun(f"no model for cell {cell} (instance {name} in {module.name})")
            empty.add(cell)
    for cell in sorted(empty):
        lines += [f"module {cell};", "endmodule", ""]
    path.write_text("\n".join(lines))
    return sorted(empty)


def without_cells(path, cells, work, index):
    """A copy of a netlist without the instances of the given unconnected cells. The routed top
    holds about 400,000 fill, decap and tap instances, and with them its conversion ran past the
    hour's time-out."""
    if not cells:
        return path.resolve()
    pattern = re.compile(r"^\s*(?:" + "|".join(re.escape(cell) for cell in cells) + r")\s+\S+\s*\(\s*\)\s*;\s*$")
    kept = []
    dropped = 0
    for line in read_text(path).splitlines():
        if pattern.match(line):
            dropped += 1
        else:
            kept.append(line)
    # Both levels' netlists are called final.v, so the copies are numbered.
    copy = work / f"netlist_{index}_{path.stem}.v"
    copy.write_text("\n".join(kept) + "\n")
    print(f"netlist {path}: {dropped} unconnected physical instances left out of the simulation")
    return copy


def write_vectors(work, traced, chains, margin, seed):
    random_source = random.Random(seed)
    lengths = [entry["length"] for entry in traced if not entry["problems"]]
    cycles = (max(lengths) if lengths else 0) + margin
    stimulus = [[random_source.getrandbits(1) for _ in range(cycles)] for _ in range(chains)]
    expected = [[0] * cycles for _ in range(chains)]
    mask = [[0] * cycles for _ in range(chains)]
    for entry in traced:
        if entry["problems"]:
            continue
        chain, length, parity = entry["chain"], entry["length"], entry["parity"]
        for cycle in range(length, cycles):
            expected[chain][cycle] = stimulus[chain][cycle - length] ^ parity
            mask[chain][cycle] = 1
        entry["compared"] = cycles - length
    for name, table in (("stimulus", stimulus), ("expected", expected), ("mask", mask)):
        with open(work / f"{name}.mem", "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(table[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    return cycles


def run_measured(command, log, timeout, cwd):
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            if time.time() - start > timeout:
                os.killpg(process.pid, signal.SIGKILL)
                os.wait4(process.pid, 0)
                raise CannotRun(f"{command[0]} timed out after {timeout} s (log {log})")
            time.sleep(0.5)
    code = os.waitstatus_to_exitcode(status)
    return code, time.time() - start, usage.ru_maxrss / 1024.0


def simulate(args, level, work, sources, cycles, chains):
    define = LEVELS[level]["define"]
    if args.simulator == "verilator":
        if not shutil.which("verilator"):
            raise CannotRun("verilator not found")
        build = work / "obj"
        if build.exists():
            shutil.rmtree(build)
        # The dataflow optimizer is off because it stretched the top's conversion from 8 to 39
        # minutes, and the C++ is built at -O0 because the shift itself takes seconds.
        command = ["verilator", "--binary", "--timing", "-fno-dfg", "-j", str(args.jobs),
                   "--top-module", "kfdp_scan_tb", f"-D{define}", f"-GCYCLES={cycles}", "--Mdir", str(build),
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
                   "-Wno-COMBDLY", "-Wno-LATCH", "-Wno-TIMESCALEMOD",
                   "-CFLAGS", "-O0"] + [str(path) for path in sources]
        code, build_seconds, build_memory = run_measured(command, work / "build.log", args.timeout, work)
        if code != 0:
            raise CannotRun(f"verilator failed, exit {code} (log {work / 'build.log'})")
        run = [str(build / "Vkfdp_scan_tb")]
    else:
        if not shutil.which("iverilog"):
            raise CannotRun("iverilog not found")
        image = work / "scan.vvp"
        command = ["iverilog", "-g2012", "-o", str(image), "-s", "kfdp_scan_tb", f"-D{define}",
                   f"-Pkfdp_scan_tb.CYCLES={cycles}"] + [str(path) for path in sources]
        code, build_seconds, build_memory = run_measured(command, work / "build.log", args.timeout, work)
        if code != 0:
            raise CannotRun(f"iverilog failed, exit {code} (log {work / 'build.log'})")
        run = ["vvp", "-n", str(image)]
    run += [f"+stimulus={work / 'stimulus.mem'}", f"+expected={work / 'expected.mem'}", f"+mask={work / 'mask.mem'}"]
    code, run_seconds, run_memory = run_measured(run, work / "run.log", args.timeout, work)
    output = (work / "run.log").read_text()
    if code != 0:
        raise CannotRun(f"simulation failed, exit {code} (log {work / 'run.log'})")
    tool = "verilator" if args.simulator == "verilator" else "iverilog"
    version = subprocess.run([tool, "--version" if tool == "verilator" else "-V"], capture_output=True, text=True)
    measured = {"build_s": build_seconds, "build_mb": build_memory, "run_s": run_seconds, "run_mb": run_memory,
                "version": (version.stdout.splitlines() or ["unknown version"])[0]}
    results = {}
    for match in re.finditer(r"^scan chain (\d+): compared (\d+) mismatched (\d+) unknown (\d+) first (-?\d+)",
                             output, re.MULTILINE):
        chain, compared, mismatched, unknown, first = (int(value) for value in match.groups())
        results[chain] = {"compared": compared, "mismatched": mismatched, "unknown": unknown, "first": first}
    if "scan shift: done" not in output or len(results) != chains:
        raise CannotRun(f"simulation output incomplete (log {work / 'run.log'})")
    return results, measured


def main(argv=None):
    parser = argparse.ArgumentParser(description="Scan shift simulation of a level's netlist.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlist", help="the level's netlist")
    parser.add_argument("--tile", help="netlist of kfdp_tile, linked under kfdp_top")
    parser.add_argument("--out", help="work folder (default build/scan/LEVEL)")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--margin", type=int, default=64, help="bits shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args(argv)

    level = args.level
    chains = LEVELS[level]["chains"]
    work = Path(args.out or ROOT / "build" / "scan" / level).resolve()
    work.mkdir(parents=True, exist_ok=True)
    print(f"scan {level}: netlist {args.netlist}" + (f", tile netlist {args.tile}" if args.tile else ""))

    try:
        if level == "kfdp_top" and not args.tile:
            raise CannotRun("kfdp_top needs the tile's netlist (--tile)")
        for path in (MACRO_MODELS, HARNESS):
            if not path.is_file():
                raise CannotRun(f"{path} not found")

        start = time.time()
        netlist = Netlist()
        netlist.read(args.netlist)
        if args.tile:
            netlist.read(args.tile)
        used = {cell for module in netlist.modules.values() for cell, _, _ in module.instances}
        models, modelled, cells = cell_models(work, used)
        library = Library(cells)
        if level not in netlist.modules:
            raise CannotRun(f"module {level} not found in {args.netlist}")
        macros = macro_cells()
        extra = work / "extra_models.v"
        empty = extra_models(netlist, library, modelled, macros, extra)
        if level == "kfdp_top" and "kfdp_tile" not in netlist.modules:
            raise CannotRun("module kfdp_tile not found in the tile netlist")

        design = Design(netlist, library, level)
        traced = trace_chains(design, chains)
        total = design.scan_count(level)
        chained = sum(entry["length"] for entry in traced)
        members = [member for entry in traced for member, _ in entry["members"]]
        repeated = len(members) - len(set(members))
        print(f"trace: {chained} of {total} scan flops on the {chains} chains, {time.time() - start:.0f} s"
              + (f", physical cells without a model: {' '.join(empty)}" if empty else ""))

        cycles = write_vectors(work, traced, chains, args.margin, args.seed)
        netlists = [Path(args.netlist)] + ([Path(args.tile)] if args.tile else [])
        sources = [models, extra, MACRO_MODELS] + [without_cells(path, empty, work, index)
                                                      for index, path in enumerate(netlists)]
        sources.append(HARNESS)
        results, measured = simulate(args, level, work, sources, cycles, chains)
    except CannotRun as problem:
        print(f"scan {level}: cannot run: {problem}")
        print(f"scan {level}: FAIL")
        return 2

    failed = 0
    print(f"shift: {cycles} cycles of {SHIFT_PERIOD_NS} ns, scan_en and test_mode high, {args.simulator}")
    print(f"{'chain':<6}{'ports':<28}{'clock':<10}{'flops':>7}  {'inverts':<8}result")
    for entry in traced:
        chain = entry["chain"]
        problems = list(entry["problems"])
        result = results[chain]
        if not problems:
            if result["compared"] != entry["compared"]:
                problems.append(f"compared {result['compared']} bits, expected {entry['compared']}")
            if result["unknown"]:
                problems.append(f"{result['unknown']} unknown output bits")
            if result["mismatched"]:
                problems.append(f"{result['mismatched']} of {result['compared']} bits differ, first at cycle {result['first']}")
        verdict = "fail: " + "; ".join(problems) if problems else f"pass, {result['compared']} bits compared"
        failed += bool(problems)
        ports = f"scan_in[{chain}] -> scan_out[{chain}]"
        clock = ",".join(entry["clocks"]) or "-"
        inverts = "yes" if entry["parity"] else "no"
        print(f"{chain:<6}{ports:<28}{clock:<10}{entry['length']:>7}  {inverts:<8}{verdict}")
    if chained != total:
        failed += 1
        print(f"fail: {total - chained} scan flops are on no chain that reaches the scan ports")
    if repeated:
        failed += 1
        print(f"fail: {repeated} scan flops are counted in two chains")
    print(f"{measured['version']}: build {measured['build_s']:.0f} s, peak {measured['build_mb']:.0f} MB; "
          f"simulation {measured['run_s']:.0f} s, peak {measured['run_mb']:.0f} MB")
    print(f"scan {level}: {'PASS' if not failed else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
