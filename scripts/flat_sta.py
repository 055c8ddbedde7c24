#!/usr/bin/env python3

import argparse
import gzip
import os
import re
import signal
import subprocess
import sys
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
SKEW_MAX_PS = 100.0
INSERTION_MAX_PS = 600.0


def mended_liberty(files, folder):
    """The corner's Liberty files, with run-time copies of those that hold ASAP7 clock gates."""
    # A clock gate held open by scan enable would pass no rising edge, because the condition of
    # its falling-only arc then disables the default arc. The condition is dropped in a copy.
    result = []
    for path in files.split():
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as file:
            text = file.read()
        if "cell (ICG" not in text:
            result.append(path)
            continue
        text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
        if count == 0:
            raise ValueError(f"{path} holds clock gates without the arc condition to drop")
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, os.path.basename(path).removesuffix(".gz"))
        with open(copy, "w") as file:
            file.write(text)
        result.append(copy)
    return " ".join(result)


def session_environment(arguments, mode, corner, reports):
    spef = {"slow": (arguments.top_spef_slow, arguments.tile_spef_slow),
            "fast": (arguments.top_spef_fast, arguments.tile_spef_fast)}[corner]
    liberty = {"slow": arguments.liberty_slow, "fast": arguments.liberty_fast}[corner]
    environment = dict(os.environ)
    environment.update({
        "MODE": mode,
        "CORNER": corner,
        "REPORTS": reports,
        "LIB_FILES": liberty or "",
        "TOP_NETLIST": arguments.top_netlist,
        "TILE_NETLIST": arguments.tile_netlist,
        "TOP_SPEF": spef[0] or "",
        "TILE_SPEF": spef[1] or "",
        "SDC": os.path.join(ROOT, "flow", "constraints", f"kfdp_top.{mode}.sdc"),
        "CLOCKS": arguments.clocks,
        "TILE_COUNT": str(arguments.tiles),
    })
    return environment


def start(arguments, mode, corner):
    reports = os.path.abspath(os.path.join(arguments.out, f"{mode}_{corner}"))
    os.makedirs(reports, exist_ok=True)
    for name in ("timing_figures.txt", "clock_figures.txt"):
        if os.path.exists(os.path.join(reports, name)):
            os.remove(os.path.join(reports, name))
    session = os.path.join(reports, "session.tcl")
    with open(session, "w") as file:
        file.write(f"source {SCRIPTS}/flat_design.tcl\n")
        if "timing" in arguments.checks:
            file.write(f"source {SCRIPTS}/flat_timing.tcl\n")
        if "clocks" in arguments.checks:
            file.write(f"source {SCRIPTS}/clock_tree.tcl\n")
    log = open(os.path.join(reports, "session.log"), "w")
    environment = session_environment(arguments, mode, corner, reports)
    process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", session],
                               stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, env=environment,
                               start_new_session=True)
    return {"mode": mode, "corner": corner, "reports": reports, "process": process, "log": log,
            "parasitics": (environment["TOP_SPEF"], environment["TILE_SPEF"]), "started": time.time(), "error": None}


def parasitics_warnings(log, files):
    """Count and first line of the warnings that sta gave while reading the SPEF files."""
    places = tuple(f"{path} line " for path in files if path)
    count, first = 0, None
    with open(log, errors="replace") as file:
        for line in file:
            if line.startswith("Warning") and line.partition(": ")[2].startswith(places):
                count += 1
                first = first or line.strip()
    return count, first


def read_figures(path):
    """Figures of one session; a file that does not end in 'complete' is an error."""
    if not os.path.exists(path):
        raise ValueError(f"{path} was not written")
    lines = open(path).read().split("\n")
    lines = [line for line in lines if line]
    if not lines or lines[-1] != "complete":
        raise ValueError(f"{path} is incomplete")
    figures = {}
    for line in lines[:-1]:
        parts = line.split()
        if len(parts) != 2:
            raise ValueError(f"{path}: unreadable line '{line}'")
        figures[parts[0]] = None if parts[1] == "none" else float(parts[1])
    return figures


def judge_timing(session, figures, misses):
    label = f"{session['mode']} {session['corner']}"
    for name in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "setup_into_tiles", "setup_out_of_tiles",
                 "hold_into_tiles", "hold_out_of_tiles"):
        if name not in figures:
            misses.append(f"{label}: figure {name} is missing")
        elif figures[name] is None:
            misses.append(f"{label}: {name} has no timed path")
        elif figures[name] < 0:
            misses.append(f"{label}: {name} {figures[name]:.1f} ps")


def judge_clocks(session, figures, misses):
    label = f"{session['mode']} {session['corner']}"
    clocks = sorted({name[:-len("_insertion")] for name in figures if name.endswith("_insertion")})
    if not clocks:
        misses.append(f"{label}: no clock was measured")
    for clock in clocks:
        for name, limit in (("insertion", INSERTION_MAX_PS), ("spread", SKEW_MAX_PS), ("path_skew", SKEW_MAX_PS)):
            value = figures.get(f"{clock}_{name}")
            if value is None:
                misses.append(f"{label}: {clock} {name} is not measured")
            elif value > limit:
                misses.append(f"{label}: {clock} {name} {value:.1f} ps, the target is at most {limit:.0f}")


def main():
    parser = argparse.ArgumentParser(description="Flat timing and clock arrivals of kfdp_top with its tiles as netlists.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef-slow")
    parser.add_argument("--tile-spef-slow")
    parser.add_argument("--top-spef-fast")
    parser.add_argument("--tile-spef-fast")
    parser.add_argument("--liberty-slow", help="Liberty files of the slow corner, without the tile's model")
    parser.add_argument("--liberty-fast", help="Liberty files of the fast corner, without the tile's model")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--checks", nargs="+", default=["timing"], choices=["timing", "clocks"])
    parser.add_argument("--clocks", default="propagated", choices=["propagated", "ideal"],
                        help="ideal only before the clock trees are built")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    arguments = parser.parse_args()

    try:
        for corner in ("slow", "fast"):
            name = f"liberty_{corner}"
            if getattr(arguments, name):
                setattr(arguments, name, mended_liberty(getattr(arguments, name),
                                                        os.path.join(arguments.out, "liberty", corner)))
    except (OSError, ValueError) as error:
        print(f"flat sta cannot run: {error}")
        return 1

    sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    running, finished = [], []

    # sta runs in its own process group, so it is stopped here when the runner is stopped
    def stop(number, frame):
        for session in running:
            os.killpg(session["process"].pid, signal.SIGKILL)
        sys.exit(f"flat sta stopped by signal {number}")
    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)

    while sessions or running:
        while sessions and len(running) < arguments.jobs:
            running.append(start(arguments, *sessions.pop(0)))
        time.sleep(5)
        for session in list(running):
            process = session["process"]
            if process.poll() is None and time.time() - session["started"] > arguments.timeout:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                session["error"] = f"timed out after {arguments.timeout} s"
            if process.poll() is None:
                continue
            session["log"].close()
            if session["error"] is None and process.returncode != 0:
                session["error"] = f"sta exited with {process.returncode}"
            session["seconds"] = time.time() - session["started"]
            running.remove(session)
            finished.append(session)

    misses = []
    lines = []
    for session in sorted(finished, key=lambda s: (s["mode"], s["corner"])):
        label = f"{session['mode']} {session['corner']}"
        log = os.path.join(session["reports"], "session.log")

        # read_spef drops a node that names no pin with only a warning, and the net can still count
        # as annotated, so any such warning fails the session.
        count, first = parasitics_warnings(log, session["parasitics"]) if os.path.exists(log) else (0, None)
        if count:
            misses.append(f"{label}: {count} warnings while reading parasitics, the first: {first}")

        if session["error"]:
            errors = [line.strip() for line in open(log) if line.startswith("Error")] if os.path.exists(log) else []
            misses.append(f"{label}: cannot run, {session['error']}" + (f": {errors[-1]}" if errors else ""))
            continue
        try:
            figures = {}
            if "timing" in arguments.checks:
                figures.update(read_figures(os.path.join(session["reports"], "timing_figures.txt")))
                judge_timing(session, figures, misses)
            if "clocks" in arguments.checks:
                clock_figures = read_figures(os.path.join(session["reports"], "clock_figures.txt"))
                judge_clocks(session, clock_figures, misses)
                figures.update(clock_figures)
        except ValueError as error:
            misses.append(f"{label}: cannot run, {error}")
            continue
        for name, value in figures.items():
            lines.append(f"{label} {name} {'none' if value is None else f'{value:.1f}'}")
        lines.append(f"{label} session {session['seconds']:.0f} s")

    if "clocks" in arguments.checks and arguments.clocks == "ideal":
        misses.append("clocks are ideal, so no clock tree was measured")
    verdict = "FAIL" if misses else "PASS"
    checks = " and ".join(arguments.checks)
    lines += [f"FAIL {miss}" for miss in misses]
    lines.append(f"flat {checks}: {verdict}, clocks {arguments.clocks}, {len(misses)} misses")
    with open(os.path.join(arguments.out, f"summary_{'_'.join(arguments.checks)}.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
