#!/usr/bin/env python3

import argparse
import gzip
import hashlib
import json
import os
import re
import resource
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VT_FLAVORS = ("L", "R", "SL")
MACROS = ("fakeram_256x128", "fakeram_256x64")
MODELS = ROOT / "tb" / "gate"
OWN_MODELS = [MODELS / "ICGx1_ASAP7_75t_R.sv"] + [MODELS / f"{macro}.sv" for macro in MACROS]
MAIN = MODELS / "power_main.cpp"
TCL = ROOT / "scripts" / "idle_power.tcl"
SDC = ROOT / "flow" / "constraints" / "kfdp_top.func.sdc"
TOP = "kfdp_top"
TILE = "kfdp_tile"
TT_VOLTAGE = 0.7
TT_TEMPERATURE = 25.0
LIMIT = 0.15
MIN_ANNOTATED = 0.95
RUNS = ("workload", "idle")
VERILATOR_WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN"]


class Failure(Exception):
    pass


def run(label, command, log, timeout, cwd=ROOT, env=None):
    start = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=cwd, env=env, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{label}: timed out after {timeout} s, see {log}")
    seconds = time.time() - start
    if result.returncode != 0:
        tail = "".join(open(log, errors="replace").readlines()[-15:])
        raise Failure(f"{label}: exit code {result.returncode}, see {log}\n{tail}")
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1e6
    print(f"{label}: {seconds:.0f} s, peak memory of any step so far {peak:.1f} GB", flush=True)
    return seconds


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{what} missing or empty: {path}")
    return path


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(str(path).encode())
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def fresh(stamp, value, product):
    return stamp.is_file() and stamp.read_text() == value and Path(product).is_file()


# libraries
def tt_libraries():
    libraries = []
    for group in CELL_GROUPS:
        for flavor in VT_FLAVORS:
            found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{flavor}VT_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise Failure(f"expected one TT Liberty for {group} {flavor}VT in {LIB_DIR}, found {len(found)}")
            libraries.append(found[0])
    macros = [need(LIB_DIR / f"{macro}.lib", "macro Liberty") for macro in MACROS]
    header = open(libraries[0], "rb").read(4096)
    if header[:2] == b"\x1f\x8b":
        header = gzip.open(libraries[0]).read(4096)
    voltage = re.search(rb"nom_voltage\s*:\s*([\d.]+)", header)
    temperature = re.search(rb"nom_temperature\s*:\s*([\d.]+)", header)
    if not voltage or not temperature:
        raise Failure(f"no nom_voltage or nom_temperature in {libraries[0]}")
    if float(voltage.group(1)) != TT_VOLTAGE or float(temperature.group(1)) != TT_TEMPERATURE:
        raise Failure(f"{libraries[0]} is at {voltage.group(1).decode()} V {temperature.group(1).decode()} C, "
                      f"not TT {TT_VOLTAGE} V {TT_TEMPERATURE} C")
    return libraries, macros


# cell models
def cell_models(out, libraries, modules):
    models = out / "cells.v"
    script = out / "cells.ys"
    lines = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    lines.append(f"write_verilog -noattr {models}")
    script.write_text("\n".join(lines) + "\n")
    run("cell models", ["yosys", "-q", "-l", str(out / "cells.log"), str(script)], out / "cells.stdout", 600)
    defined = set(re.findall(r"^module (\S+)\(", models.read_text(), re.M))
    count = len(defined)

    own = {}
    for path in OWN_MODELS:
        own[re.search(r"^module\s+(\w+)", need(path, "cell model").read_text(), re.M).group(1)] = path
    defined |= set(own) | set(modules)

    # Other sizes and flavors of the clock gate, which repair and the tree builder can choose, take the
    # function of the own model.
    gates = {}
    for module in modules.values():
        for master, name, pins in module["instances"]:
            if master not in defined and re.fullmatch(r"ICGx\w+_ASAP7_75t_(L|R|SL)", master):
                if set(pins) - {"CLK", "ENA", "SE", "GCLK"}:
                    raise Failure(f"{master} (instance {name}) has pins other than CLK, ENA, SE and GCLK")
                gates[master] = f"module {master} (CLK, ENA, SE, GCLK);\n  input CLK, ENA, SE;\n  output GCLK;\n" \
                                f"  ICGx1_ASAP7_75t_R gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n"
    defined |= set(gates)

    # physical-only cells
    stubs = {}
    for module_name, module in modules.items():
        for master, name, pins in module["instances"]:
            if master in defined:
                continue
            if pins:
                raise Failure(f"{module_name}: no model for {master} (instance {name}), which has pins")
            stubs[master] = stubs.get(master, 0) + 1
    with open(models, "a") as stream:
        stream.write("".join(gates[master] for master in sorted(gates)))
        for master in sorted(stubs):
            stream.write(f"module {master} ();\nendmodule\n")
    gate_list = ", ".join(sorted(gates)) or "none"
    stub_list = ", ".join(f"{master} ({number})" for master, number in sorted(stubs.items())) or "none"
    print(f"cell models: {count} from {len(libraries)} TT Liberty files, own models of {', '.join(sorted(own))}, "
          f"clock gates as ICGx1: {gate_list}, empty models: {stub_list}", flush=True)
    return models


# netlists
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.:=]")
DECLARATIONS = ("input", "output", "inout", "wire")


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def expression(tokens, position, vectors):
    """Bits of an expression, most significant first: a net name, (port, index), or None for a constant."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            items, position = expression(tokens, position, vectors)
            bits += items
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        return [None], position + 1
    name = identifier(token)
    if position + 1 < len(tokens) and tokens[position + 1] == "[":
        return [(name, int(tokens[position + 2]))], position + 4
    if name in vectors:
        msb, lsb = vectors[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)], position + 1
    return [name], position + 1


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for body in re.findall(r"(?ms)^\s*module\b(.*?)^\s*endmodule\b", text):
        statements = body.split(";")
        name = identifier(TOKEN.findall(statements[0])[0])
        module = {"vectors": {}, "ports": [], "instances": []}
        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens or tokens[0] == "assign":
                continue
            if tokens[0] in DECLARATIONS:
                vector = None
                rest = tokens[1:]
                if rest and rest[0] == "[":
                    vector = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for token in rest:
                    if token != ",":
                        if vector:
                            module["vectors"][identifier(token)] = vector
                        if tokens[0] != "wire":
                            module["ports"].append(identifier(token))
                continue
            if len(tokens) < 3 or tokens[2] != "(":
                raise Failure(f"{path}: module {name}: statement not understood: {statement.strip()[:120]}")
            pins = {}
            position = 3
            while position < len(tokens) and tokens[position] == ".":
                pin = identifier(tokens[position + 1])
                if tokens[position + 3] == ")":
                    bits = []
                    position += 4
                else:
                    bits, position = expression(tokens, position + 3, module["vectors"])
                    position += 1
                pins[pin] = bits
                if position < len(tokens) and tokens[position] == ",":
                    position += 1
            module["instances"].append((tokens[0], identifier(tokens[1]), pins))
        modules[name] = module
    return modules


def port_bit(port, index):
    return f"power.{port}[{index}]"


def simulation_netlist(source, target, module_name):
    """A copy with one named wire for each bit of a vector port, which the dump can give to a pin."""
    modules = parse_netlist(source)
    if module_name not in modules:
        raise Failure(f"{source}: no module {module_name}")
    lines = []
    for port, (msb, lsb) in modules[module_name]["vectors"].items():
        for index in range(min(msb, lsb), max(msb, lsb) + 1):
            lines.append(f" wire \\{port_bit(port, index)} ;\n assign \\{port_bit(port, index)}  = {port}[{index}];\n")
    text = open(source).read()
    start = re.search(rf"(?m)^\s*module\s+{re.escape(module_name)}\b", text).start()
    end = re.compile(r"(?m)^\s*endmodule\b").search(text, start).start()
    open(target, "w").write(text[:end] + "".join(lines) + text[end:])
    return modules


# bench
def bench():
    design = json.loads((ROOT / "design.json").read_text())
    plusargs = {}
    for entry in design["bench"]["plusargs"]:
        for name in RUNS:
            if entry.split() == [f"+test={name}"]:
                plusargs[name] = entry.split()
    for name in RUNS:
        if name not in plusargs:
            raise Failure(f"design.json's bench has no run +test={name}")
    period = design["clocks"][0]["period_ns"]
    clock = re.search(r"create_clock -name (\S+) -period (\S+)", need(SDC, "constraints").read_text())
    if not clock or clock.group(1) != design["clocks"][0]["port"] or abs(float(clock.group(2)) - 1000 * period) > 0.5:
        raise Failure(f"the bench runs {design['clocks'][0]['port']} at {period} ns, but the first clock of {SDC} is "
                      f"{clock.group(1) + ' at ' + clock.group(2) + ' ps' if clock else 'missing'}")
    files = [need(ROOT / path, "bench file") for path in design["bench"]["files"]]
    for path in design["bench"]["data"]:
        if not (ROOT / path).is_dir():
            raise Failure(f"bench data missing: {ROOT / path}")
    rtl = [need(ROOT / path, "RTL file") for path in design["files"]]
    return plusargs, period, files, rtl


def verilate(label, out, sources, threads, timeout, untraced=()):
    obj = out / "obj"
    binary = obj / "Vkfdp_tb"
    command = ["verilator", "--cc", "--exe", "--timing", "--trace", "--trace-underscore", "--trace-max-array", "1",
               "--verilate-jobs", str(threads), "--timescale", "1ns/1ps", "--top-module", "kfdp_tb",
               "-Mdir", str(obj)] + VERILATOR_WARNINGS
    # The trace keeps the netlists' nets and leaves out the insides of cell models. The bench's own file
    # stays traced, because tracing_off on the file of the top module drops every scope below it.
    inputs = list(sources) + [MAIN]
    if untraced:
        control = out / "tracing.vlt"
        control.write_text("`verilator_config\n" + "".join(f'tracing_off -file "{path}"\n' for path in untraced))
        command.append(str(control))
        inputs.append(control)
    command += [str(path) for path in sources] + [str(MAIN)]
    compile_command = ["make", "-C", str(obj), "-f", "Vkfdp_tb.mk", "-j", str(threads), "OPT_FAST=-O1", "OPT_SLOW=-O0"]
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    stamp = out / "build.stamp"
    value = digest(inputs, " ".join(command + compile_command) + version)
    if fresh(stamp, value, binary):
        print(f"{label}: unchanged", flush=True)
        return binary, None
    stamp.unlink(missing_ok=True)
    seconds = run(f"{label}, verilation", command, out / "verilate.log", timeout)
    seconds += run(f"{label}, C++ compile", compile_command, out / "compile.log", timeout)
    stamp.write_text(value)
    return binary, seconds


def figures(log):
    text = open(log, errors="replace").read()
    lines = text.rstrip().splitlines()
    values = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    bad = [line for line in lines if re.search(r"BENCH FAIL|%Error|^ERROR|Assertion failed", line)]
    passed = any(line.strip() == "BENCH PASS" for line in lines) and not bad
    return passed, values, bad


def simulate(label, binary, plusargs, period, log, timeout, span=None, vcd=None):
    command = [str(binary)] + plusargs + [f"+period_ns={period}"]
    if span:
        command += [f"+power_vcd={vcd}", f"+power_from_ps={span[0]}", f"+power_to_ps={span[1]}"]
    try:
        seconds = run(label, command, log, timeout)
    except Failure as failure:
        error = failure
        seconds = None
    passed, values, bad = figures(log)
    if not passed:
        raise Failure(f"{label}: the bench did not pass, see {log}\n" + "\n".join(bad[:10]))
    if seconds is None:
        raise error
    return seconds, values


def window(run_name, values):
    start = values.get(f"{run_name}_start_ns")
    end = values.get(f"{run_name}_end_ns")
    if start is None or end is None:
        raise Failure(f"the {run_name} run printed no {run_name}_start_ns or {run_name}_end_ns")
    start_ps = round(float(start) * 1000)
    end_ps = round(float(end) * 1000)
    if end_ps <= start_ps:
        raise Failure(f"the {run_name} window is empty: {start} to {end} ns")
    return start_ps, end_ps


# activity dump
class Scope:
    def __init__(self, name):
        self.name = name
        self.lines = []
        self.codes = {}
        self.children = {}


def read_header(stream):
    preamble = []
    root = Scope("")
    stack = [root]
    for line in iter(stream.readline, b""):
        text = line.decode()
        words = text.split()
        if not words:
            continue
        if words[0] == "$scope":
            # Verilator opens a scope again for each of its declaration functions
            scope = stack[-1].children.setdefault(words[2], Scope(words[2]))
            stack.append(scope)
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            stack[-1].lines.append(text.strip())
            if words[2] == "1":
                stack[-1].codes[words[4]] = words[3]
        elif words[0] == "$enddefinitions":
            return preamble, root
        elif len(stack) == 1:
            preamble.append(text)
    raise Failure("the dump has no $enddefinitions")


def find_scope(scope, name, path=()):
    for child in scope.children.values():
        if child.name == name:
            return child, path + (child.name,)
        found = find_scope(child, name, path + (child.name,))
        if found:
            return found
    return None


def pin_scopes(scope, module, modules, counts):
    """Leaf instance scopes whose pins alias the nets of this scope, and the same for each hardened block."""
    instances = {}
    for master, name, pins in module["instances"]:
        if master in modules:
            child = scope.children.get(name)
            if child is None:
                raise Failure(f"the dump has no scope {name} for the {master} instance")
            pin_scopes(child, modules[master], modules, counts)
            continue
        lines = []
        for pin, bits in pins.items():
            for offset, bit in enumerate(bits):
                pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                net = port_bit(*bit) if isinstance(bit, tuple) else bit
                code = scope.codes.get(net) if net else None
                if code is None:
                    counts["missing"] += 1
                    if len(counts["examples"]) < 5:
                        counts["examples"].append(f"{scope.name}/{name}/{pin_name} on {net}")
                    continue
                counts["pins"] += 1
                lines.append(f"$var wire 1 {code} {pin_name} $end")
        instances[name] = lines
    for name, lines in instances.items():
        leaf = Scope(name)
        leaf.lines = lines
        scope.children[name] = leaf


def write_scope(output, scope, depth):
    output.write(f"{' ' * depth}$scope module {scope.name} $end\n".encode())
    for line in scope.lines:
        output.write(f"{' ' * (depth + 1)}{line}\n".encode())
    for child in scope.children.values():
        write_scope(output, child, depth + 1)
    output.write(f"{' ' * depth}$upscope $end\n".encode())


def pin_dump(source, target, modules):
    """Copy of a dump with a scope for each leaf instance, whose pins share the codes of their nets."""
    counts = {"pins": 0, "missing": 0, "examples": []}
    with open(source, "rb") as stream:
        preamble, root = read_header(stream)
        found = find_scope(root, "dut")
        if not found:
            raise Failure(f"{source}: no scope dut")
        dut, path = found
        pin_scopes(dut, modules[TOP], modules, counts)
        with open(target, "wb") as output:
            output.write("".join(preamble).encode())
            for scope in root.children.values():
                write_scope(output, scope, 0)
            output.write(b"$enddefinitions $end\n")
            shutil.copyfileobj(stream, output, 1 << 24)
    return "/".join(path), counts


# power
def parasitic_annotation(log):
    found = re.search(r"^parasitic annotation: (\d+) unannotated drivers, (\d+) of them without loads,\s+(\d+) with "
                      r"loads, (\d+) partially annotated$", open(log, errors="replace").read(), re.M)
    if not found:
        return None
    return dict(zip(("unannotated", "unloaded", "loaded", "partial"), (int(value) for value in found.groups())))


def power(label, out, run_name, libraries, netlists, vcd, scope, spef, timeout):
    env = dict(os.environ)
    env.update({
        "POWER_LIBERTY": " ".join(str(path) for path in libraries),
        "POWER_NETLISTS": " ".join(str(path) for path in netlists),
        "POWER_TOP": TOP,
        "POWER_TILE": TILE,
        "POWER_SDC": str(need(SDC, "constraints")),
        "POWER_TOP_SPEF": str(spef[0]),
        "POWER_TILE_SPEF": str(spef[1]),
        "POWER_VCD": str(vcd),
        "POWER_SCOPE": scope,
    })
    log = out / f"power_{run_name}.log"
    try:
        run(label, ["sta", "-no_init", "-exit", str(TCL)], log, timeout, env=env)
    except Failure as failure:
        annotation = parasitic_annotation(log)
        if annotation and (annotation["loaded"] or annotation["partial"]):
            examples = re.findall(r"^unannotated driver with loads: (.*)$", open(log, errors="replace").read(), re.M)
            raise Failure(f"{label}: the SPEF files leave {annotation['loaded']} drivers with loads unannotated and "
                          f"{annotation['partial']} partially annotated, see {log}\n" + "\n".join(examples))
        raise failure
    text = open(log, errors="replace").read()
    annotation = parasitic_annotation(log)
    if not annotation:
        raise Failure(f"{label}: no parasitic annotation counts in {log}")
    if "power report done" not in text:
        raise Failure(f"{label}: the power report did not finish, see {log}")
    errors = re.findall(r"^Error.*$", text, re.M)
    if errors:
        raise Failure(f"{label}: sta reported errors, see {log}\n" + "\n".join(errors[:10]))

    # pins by activity source
    sources = re.search(r"^Annotated \d+ pin activities\.\n((?:\w+\s+\d+\n)+)", text, re.M)
    if not sources:
        raise Failure(f"{label}: no activity annotation counts in {log}")
    counts = {source: int(number) for source, number in re.findall(r"(\w+)\s+(\d+)", sources.group(1))}
    pins = sum(counts.values())
    annotated = counts.get("vcd", 0)
    share = annotated / pins if pins else 0.0

    groups = {}
    number = r"(-?[\d.]+e[-+]\d+)"
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        row = re.search(rf"^{group}\s+{number}\s+{number}\s+{number}\s+{number}\s", text, re.M)
        if not row:
            raise Failure(f"{label}: no {group} row in the power report, see {log}")
        groups[group] = [float(value) for value in row.groups()]
    count = re.search(r"^macro instances: (\d+)$(.*)^power report done$", text, re.M | re.S)
    instances = []
    if count:
        instances = re.findall(rf"^\s*{number}\s+{number}\s+{number}\s+{number}\s+\S+$", count.group(2), re.M)
    if not count or int(count.group(1)) == 0 or len(instances) != int(count.group(1)):
        raise Failure(f"{label}: the macro instances' power was not reported, see {log}")
    macro = sum(float(row[3]) for row in instances)
    if abs(macro - groups["Macro"][3]) > 1e-3 * max(macro, 1e-12):
        raise Failure(f"{label}: the macros sum to {macro:.4e} W but the Macro group is {groups['Macro'][3]:.4e} W")
    total = groups["Total"][3]
    cells = total - macro - groups["Pad"][3]
    return {"pins": pins, "annotated": annotated, "share": share, "total_w": total,
            "macro_w": macro, "cells_w": cells, "groups_w": groups, "macro_instances": len(instances),
            "parasitics": annotation}


def main():
    parser = argparse.ArgumentParser(description="Idle to workload standard-cell power on the gate-level netlists.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--min-annotated", type=float, default=MIN_ANNOTATED)
    parser.add_argument("--build-timeout", type=int, default=6 * 3600)
    parser.add_argument("--run-timeout", type=int, default=4 * 3600)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "idle_power.json").unlink(missing_ok=True)
    try:
        netlists = [need(args.top_netlist, "top netlist").resolve(), need(args.tile_netlist, "tile netlist").resolve()]
        spef = [need(args.top_spef, "top SPEF").resolve(), need(args.tile_spef, "tile SPEF").resolve()]
        libraries, macro_libraries = tt_libraries()
        plusargs, period, bench_files, rtl = bench()
        need(MAIN, "simulation main")
        need(TCL, "power script")
        for path in OWN_MODELS:
            need(path, "cell model")

        # reference windows from the RTL
        (out / "rtl").mkdir(exist_ok=True)
        rtl_binary, _ = verilate("rtl build", out / "rtl", rtl + bench_files + OWN_MODELS, args.threads,
                                 args.build_timeout)
        windows = {}
        reference = {}
        for name in RUNS:
            _, values = simulate(f"rtl {name}", rtl_binary, plusargs[name], period, out / "rtl" / f"{name}.log",
                                 args.run_timeout)
            windows[name] = window(name, values)
            reference[name] = values
            print(f"rtl {name}: BENCH PASS, window {windows[name][0] / 1000:.1f} to {windows[name][1] / 1000:.1f} ns",
                  flush=True)

        # gate level
        gate = out / "gate"
        gate.mkdir(exist_ok=True)
        copies = [gate / "kfdp_top.v", gate / "kfdp_tile.v"]
        modules = {}
        for source, target, module_name in zip(netlists, copies, (TOP, TILE)):
            parsed = simulation_netlist(source, target, module_name)
            if set(parsed) != {module_name}:
                raise Failure(f"{source}: expected only module {module_name}, found {', '.join(sorted(parsed))}")
            modules.update(parsed)
        models = cell_models(gate, libraries, modules)
        gate_binary, build_seconds = verilate("gate build", gate, bench_files + copies + [models] + OWN_MODELS,
                                              args.threads, args.build_timeout,
                                              untraced=[models] + OWN_MODELS)
        results = {}
        for name in RUNS:
            raw = gate / f"{name}_nets.vcd"
            vcd = gate / f"{name}.vcd"
            raw.unlink(missing_ok=True)
            vcd.unlink(missing_ok=True)
            seconds, values = simulate(f"gate {name}", gate_binary, plusargs[name], period, gate / f"{name}.log",
                                       args.run_timeout, windows[name], raw)
            for figure, value in reference[name].items():
                if values.get(figure) != value:
                    raise Failure(f"gate {name}: FIGURE {figure} is {values.get(figure)}, the RTL gave {value}, "
                                  "so the window does not hold")
            need(raw, "activity dump")
            cycles = int(values["cycles"])
            print(f"gate {name}: BENCH PASS, {cycles} cycles in {seconds:.0f} s ({cycles / seconds:.1f} cycles/s), "
                  f"dump {raw.stat().st_size / 1e9:.2f} GB", flush=True)
            if name == "workload":
                if "interior_points_per_cycle" not in values:
                    raise Failure(f"gate workload printed no FIGURE interior_points_per_cycle, "
                                  f"see {gate / 'workload.log'}")
                throughput = float(values["interior_points_per_cycle"])
                print(f"gate workload: {throughput:.2f} interior points a cycle on the final netlists, as on RTL",
                      flush=True)

            start = time.time()
            scope, counts = pin_dump(raw, vcd, modules)
            raw.unlink()
            print(f"dump {name}: {counts['pins']} pins given their net's activity in {time.time() - start:.0f} s, "
                  f"{counts['missing']} pins on no dumped net" +
                  (f" (for example {', '.join(counts['examples'])})" if counts["missing"] else ""), flush=True)

            result = power(f"power {name}", gate, name, libraries + macro_libraries, netlists, vcd, scope, spef,
                           args.run_timeout)
            result.update({"window_ns": [windows[name][0] / 1000, windows[name][1] / 1000], "cycles": cycles,
                           "simulation_s": round(seconds), "pins_without_net": counts["missing"]})
            results[name] = result
            parasitics = result["parasitics"]
            print(f"power {name}: parasitics on every driver with loads, {parasitics['unloaded']} drivers without "
                  f"loads left out; {result['annotated']} of {result['pins']} pins annotated "
                  f"({100 * result['share']:.1f}%), total {1e3 * result['total_w']:.3f} mW, "
                  f"macros {1e3 * result['macro_w']:.3f} mW, standard cells {1e3 * result['cells_w']:.3f} mW",
                  flush=True)
            if result["share"] < args.min_annotated:
                raise Failure(f"power {name}: activity annotates {100 * result['share']:.1f}% of the pins, "
                              f"below {100 * args.min_annotated:.0f}%")

        ratio = results["idle"]["cells_w"] / results["workload"]["cells_w"]
        total_ratio = results["idle"]["total_w"] / results["workload"]["total_w"]
        verdict = "PASS" if ratio <= args.limit else "FAIL"
        summary = {"ratio": ratio, "ratio_with_macros": total_ratio, "limit": args.limit, "verdict": verdict,
                   "gate_build_s": build_seconds, "runs": results,
                   "netlists": [str(path) for path in netlists],
                   "spef": [str(path) for path in spef], "interior_points_per_cycle": throughput}
        (out / "idle_power.json").write_text(json.dumps(summary, indent=2) + "\n")
        print(f"idle power ratio: {100 * ratio:.2f}% of workload standard-cell power at TT {TT_VOLTAGE} V "
              f"{TT_TEMPERATURE:.0f} C ({100 * total_ratio:.2f}% with the SRAM macros), limit "
              f"{100 * args.limit:.0f}%: {verdict}")
        return 0 if verdict == "PASS" else 1
    except Failure as failure:
        print(f"idle power: FAIL: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
