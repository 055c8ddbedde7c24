#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

TILE_UTILIZATION = (57.0, 59.0)
DIE_ASPECT = (1.2, 1.4)
TILE_CHANNEL_MAX_UM = 12.0
SPINE_MIN_UM = 100.0
TOP_LAYER = {"kfdp_tile": "M6", "kfdp_top": "M7"}
SUPPLY_LAYER = {"kfdp_tile": "M6", "kfdp_top": "M9"}
TILE_PIN_LAYERS = {"M3", "M5"}
TILE_PREFIXES = ("pkt_", "res_", "bc_", "tile_en", "scan_", "test_mode", "clk", "rst_n")
TOP_SIDES = {"si_": "west", "so_": "east", "reg_": "south", "scan_": "south", "test_mode": "south",
             "clk": "south", "rst_n": "south", "cfg_clk": "south", "cfg_rst_n": "south"}
MACRO_ORIENTATION = {"west": "FN", "east": "N"}
ORIENT = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
          "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}


def read_def(path):
    """Die, pins, components and placement blockages of a DEF, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in re.split(r"\n\s*- ", section.group(1)):
        name = re.match(r"\s*(\S+)", entry)
        if not name or "+ NET" not in entry:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        pin = {"use": use.group(1) if use else "SIGNAL", "layers": set(), "boxes": []}
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            origin = (float(place.group(1)), float(place.group(2)))
            for layer, *corners in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                points = [ORIENT[place.group(3)](float(corners[0]), float(corners[1])),
                          ORIENT[place.group(3)](float(corners[2]), float(corners[3]))]
                xs = [(origin[0] + x) / units for x, y in points]
                ys = [(origin[1] + y) / units for x, y in points]
                pin["layers"].add(layer)
                pin["boxes"].append((min(xs), min(ys), max(xs), max(ys)))
        pins[name.group(1)] = pin
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        if place:
            components[match.group(1)] = {"master": match.group(2), "x": float(place.group(2)) / units,
                                          "y": float(place.group(3)) / units, "orient": place.group(4)}
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry and "SOFT" not in entry:
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    blockages.append([float(v) / units for v in box])
    return die, pins, components, blockages


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def tcl_settings(path):
    return dict(re.findall(r"^set (\w+) (\S+)", open(path).read(), re.M))


def side(box, die):
    for name, hit in (("west", box[0] <= die[0]), ("east", box[2] >= die[2]), ("south", box[1] <= die[1]),
                      ("north", box[3] >= die[3])):
        if hit:
            return name
    return "inside"


def layer_number(name):
    return int(name[1:])


def check_layers(level, settings, pins, misses):
    top = settings.get("signal_layers", "").split("-")[-1]
    if top != TOP_LAYER[level]:
        misses.append(f"signal_layers in settings end on {top or 'nothing'}, the target is {TOP_LAYER[level]}")
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            highest = max(pin["layers"], key=layer_number, default="none")
            if highest != SUPPLY_LAYER[level]:
                misses.append(f"supply pin {name} reaches {highest}, the target is {SUPPLY_LAYER[level]}")
        elif any(layer_number(layer) > layer_number(TOP_LAYER[level]) for layer in pin["layers"]):
            misses.append(f"pin {name} on {sorted(pin['layers'])}, above {TOP_LAYER[level]}")


def check_tile(build, pins, die, misses):
    record = json.load(open(os.path.join(build, "reports", "floorplan.json")))
    area = (die[2] - die[0]) * (die[3] - die[1])
    utilization = 100.0 * record["cell_area_um2"] / area
    if not TILE_UTILIZATION[0] <= utilization <= TILE_UTILIZATION[1]:
        misses.append(f"utilization {utilization:.2f}% of the synthesized cells, the target is 58% +-1")
    width = die[2] - die[0]
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not name.startswith(TILE_PREFIXES):
            misses.append(f"pin {name} has no interface prefix")
        for box in pin["boxes"]:
            if side(box, die) != "south":
                misses.append(f"pin {name} on the {side(box, die)} edge, the target is south")
        if not pin["layers"] <= TILE_PIN_LAYERS:
            misses.append(f"pin {name} on {sorted(pin['layers'])}, the target is M3 or M5")
    for name in ("clk", "rst_n", "tile_en"):
        if name not in pins:
            misses.append(f"pin {name} is missing")
        else:
            box = pins[name]["boxes"][0]
            centre = (box[0] + box[2]) / 2
            if abs(centre - width / 2) > 0.05 * width:
                misses.append(f"pin {name} at x {centre:.2f} um, not near the middle {width / 2:.2f}")
    return [f"utilization {utilization:.2f}% of {record['cell_area_um2']:.1f} um2 in {width:.3f} x {die[3] - die[1]:.3f} um"]


def check_top(pins, components, blockages, sizes, die, misses):
    notes = []
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    if not DIE_ASPECT[0] <= aspect <= DIE_ASPECT[1]:
        misses.append(f"die aspect {aspect:.3f}, the target is 1.2 to 1.4")
    notes.append(f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f}")

    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        target = next((edge for prefix, edge in TOP_SIDES.items() if name.startswith(prefix)), None)
        if target is None:
            misses.append(f"pin {name} has no interface prefix")
            continue
        for box in pin["boxes"]:
            if side(box, die) != target:
                misses.append(f"pin {name} on the {side(box, die)} edge, the target is {target}")

    tiles = {name: c for name, c in components.items() if c["master"] == "kfdp_tile"}
    if len(tiles) != 8:
        misses.append(f"{len(tiles)} tiles placed, the target is 8")
    rows = {"north": [], "south": []}
    for name, tile in tiles.items():
        tile_width, tile_height = sizes["kfdp_tile"]
        index = int(re.search(r"(\d+)$", name).group(1))
        row = "north" if index < 4 else "south"
        rows[row].append((tile["x"], tile["x"] + tile_width, tile["y"], tile["y"] + tile_height, name))
        orient = {"north": "N", "south": "FS"}[row]
        if tile["orient"] != orient:
            misses.append(f"tile {name} in orientation {tile['orient']}, the target for the {row} row is {orient}")
    for row, boxes in rows.items():
        boxes.sort()
        gaps = [right[0] - left[1] for left, right in zip(boxes, boxes[1:])]
        notes.append(f"channels of the {row} row " + ", ".join(f"{gap:.2f}" for gap in gaps) + " um")
        for left, right in zip(boxes, boxes[1:]):
            gap = right[0] - left[1]
            if not 0.0 <= gap <= TILE_CHANNEL_MAX_UM:
                misses.append(f"channel between {left[4]} and {right[4]} is {gap:.2f} um, the target is at most 12")
            elif not any(b[0] <= left[1] and b[2] >= right[0] and b[1] <= min(left[2], right[2]) and b[3] >= max(left[3], right[3]) for b in blockages):
                misses.append(f"channel between {left[4]} and {right[4]} has no placement blockage")
    if rows["north"] and rows["south"]:
        spine = min(b[2] for b in rows["north"]) - max(b[3] for b in rows["south"])
        if spine < SPINE_MIN_UM:
            misses.append(f"spine of {spine:.2f} um between the tile rows, the target is {SPINE_MIN_UM:.0f}")
        notes.append(f"spine {spine:.2f} um")

    macros = {name: c for name, c in components.items() if c["master"].startswith("fakeram_")}
    if len(macros) != 30:
        misses.append(f"{len(macros)} srams placed, the target is 30")
    for end in ("west", "east"):
        members = {n: m for n, m in macros.items() if (m["x"] < width / 2) == (end == "west")}
        if len(members) != 15:
            misses.append(f"{len(members)} srams at the {end} end, the target is 15")
        columns = sorted({round(m["x"], 1) for m in members.values()})
        if len(columns) != 5 or any(sum(1 for m in members.values() if round(m["x"], 1) == x) != 3 for x in columns):
            misses.append(f"srams at the {end} end are not in five columns of three")
        for name, macro in members.items():
            if macro["orient"] != MACRO_ORIENTATION[end]:
                misses.append(f"sram {name} in orientation {macro['orient']}, the target at the {end} end is {MACRO_ORIENTATION[end]}")
    return notes


def def_from_odb(odb, folder):
    """Write a database's DEF with openroad, for the final databases that the flow keeps as .odb only."""
    path = os.path.join(folder, "final.def")
    script = os.path.join(folder, "write_def.tcl")
    with open(script, "w") as file:
        file.write(f"read_db {{{odb}}}\nwrite_def {{{path}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True,
                            timeout=3600)
    if result.returncode != 0 or not os.path.exists(path):
        raise OSError(f"openroad could not write the DEF of {odb}: {result.stdout[-500:]}{result.stderr[-500:]}")
    return path


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level and its flow settings to the floorplan targets.")
    parser.add_argument("level", choices=sorted(TOP_LAYER))
    parser.add_argument("build", help="the level's build folder, holding placed.def and reports/floorplan.json")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--def", dest="def_file", help="a DEF in place of the build folder's placed.def")
    source.add_argument("--odb", help="a database, such as final.odb, in place of the build folder's placed.def")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files that give the macro sizes")
    arguments = parser.parse_args()

    flow = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
    try:
        with tempfile.TemporaryDirectory() as folder:
            layout = arguments.def_file or os.path.join(arguments.build, "placed.def")
            if arguments.odb:
                layout = def_from_odb(os.path.abspath(arguments.odb), folder)
            die, pins, components, blockages = read_def(layout)
        settings = tcl_settings(os.path.join(flow, arguments.level, "settings.tcl"))
        misses = []
        check_layers(arguments.level, settings, pins, misses)
        if arguments.level == "kfdp_tile":
            notes = check_tile(arguments.build, pins, die, misses)
        else:
            notes = check_top(pins, components, blockages, lef_sizes(arguments.lef), die, misses)
    except (OSError, AttributeError, KeyError, ValueError, json.JSONDecodeError, subprocess.TimeoutExpired) as error:
        print(f"{arguments.level}: floorplan check cannot run: {error!r}")
        return 2

    for note in notes:
        print(f"{arguments.level}: {note}")
    for miss in misses:
        print(f"{arguments.level}: FAIL {miss}")
    print(f"{arguments.level}: floorplan {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
