#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from collections import Counter

SLVT_SHARE_MAX = 28.0
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_ONLY = ("TAPCELL_*", "FILLER*", "DECAP*")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def read_netlist(path):
    """Instance counts by master for every module of a structural netlist."""
    modules = {}
    current = None
    statement = []
    for match in TOKEN.finditer(strip_comments(open(path).read())):
        token = match.group(0)
        if token == "endmodule" and not statement:
            if current is None:
                raise NetlistError(f"{path}: endmodule outside a module")
            current = None
            continue
        if token != ";":
            statement.append(token)
            continue
        head = statement[0]
        if head == "module":
            if current is not None:
                raise NetlistError(f"{path}: module {statement[1]} inside module {current}")
            current = statement[1]
            modules[current] = Counter()
        elif current is None:
            raise NetlistError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
        elif head in DECLARATIONS:
            pass
        elif len(statement) >= 4 and statement[2] == "(" and statement[-1] == ")" and not head.startswith("\\"):
            modules[current][head] += 1
        else:
            raise NetlistError(f"{path}: unparsed statement in {current}: {' '.join(statement[:6])}")
        statement = []
    if statement or current is not None:
        raise NetlistError(f"{path}: ends inside a statement or module")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def top_module(modules, path):
    used = {master for counts in modules.values() for master in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"{path}: {len(tops)} top modules {tops}")
    return tops[0]


def flatten(name, modules, levels, macros, memo):
    """Cells by flavor under a module, with instances of other levels counted apart."""
    if name in memo:
        return memo[name]
    flavors, others = Counter(), Counter()
    for master, count in modules[name].items():
        flavor = FLAVOR.search(master)
        if any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL_ONLY):
            others["physical only"] += count
        elif flavor:
            flavors[FLAVOR_NAMES[flavor.group(1)]] += count
        elif master in levels:
            others[f"level {master}"] += count
        elif master in modules:
            sub_flavors, sub_others = flatten(master, modules, levels, macros, memo)
            for key, value in sub_flavors.items():
                flavors[key] += value * count
            for key, value in sub_others.items():
                others[key] += value * count
        elif any(fnmatch.fnmatch(master, pattern) for pattern in macros):
            others[f"macro {master}"] += count
        else:
            raise NetlistError(f"{master} in {name} is neither a cell, a module nor a listed macro")
    memo[name] = (flavors, others)
    return memo[name]


def share_line(label, flavors):
    cells = sum(flavors.values())
    parts = ", ".join(f"{flavor} {flavors[flavor]:,} ({100.0 * flavors[flavor] / cells:.1f}%)"
                      for flavor in ("SLVT", "LVT", "RVT"))
    return f"{label}: {cells:,} standard cells, {parts}"


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells over the levels of the hierarchy.")
    parser.add_argument("netlists", nargs="+", help="the top level's netlist first, then one for each hardened level")
    parser.add_argument("--macro", nargs="*", default=["fakeram_*"], help="masters that are macros")
    arguments = parser.parse_args()

    try:
        levels = {}
        for path in arguments.netlists:
            modules = read_netlist(path)
            levels[top_module(modules, path)] = modules
        names = list(levels)
        totals = {}
        for name in names:
            flavors, others = flatten(name, levels[name], set(names) - {name}, arguments.macro, {})
            if sum(flavors.values()) == 0:
                raise NetlistError(f"{name} has no standard cell")
            totals[name] = (flavors, others)
            print(share_line(name, flavors))
            for key, value in sorted(others.items()):
                print(f"{name}: {key} {value:,}")

        # whole block
        def expand(name, seen):
            if name in seen:
                raise NetlistError(f"{name} instantiates itself")
            flavors, others = totals[name]
            result = Counter(flavors)
            for key, count in others.items():
                if key.startswith("level "):
                    for flavor, value in expand(key[6:], seen | {name}).items():
                        result[flavor] += value * count
            return result

        top = names[0]
        for name in names[1:]:
            if totals[top][1][f"level {name}"] == 0:
                raise NetlistError(f"{name} is not instantiated under {top}")
        block = expand(top, set())
    except (OSError, NetlistError, IndexError) as error:
        print(f"slvt share cannot run: {error}")
        return 2

    print(share_line("all levels", block))
    share = 100.0 * block["SLVT"] / sum(block.values())
    verdict = "PASS" if share <= SLVT_SHARE_MAX else "FAIL"
    print(f"slvt share {verdict}: {share:.1f}% of all standard cells, the target is at most {SLVT_SHARE_MAX:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
