#!/usr/bin/env python3

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = ROOT / "tb" / "kfdp_macro_models.sv"
BENCH = ROOT / "tb" / "kfdp_xcheck_tb.sv"


def fail(message):
    print(f"xcheck: {message}")
    print("xcheck: FAIL")
    return 1


def main(argv=None):
    parser = argparse.ArgumentParser(description="Unknown control outputs after reset, in Icarus Verilog.")
    parser.add_argument("--out", default=str(ROOT / "build" / "xcheck"), help="work folder")
    parser.add_argument("--force", action="append", default=[], metavar="SIGNAL",
                        help="force a signal under kfdp_xcheck_tb to x after reset, to see the check fail")
    parser.add_argument("--cfg-offset", type=int, default=1237, help="cfg_clk start in ps")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    args = parser.parse_args(argv)

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            return fail(f"{tool} not found")
    # the bench returns from tasks, which Icarus accepts from version 13 on
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    found = re.search(r"Icarus Verilog version (\d+)", version)
    if not found or int(found.group(1)) < 13:
        return fail(f"Icarus Verilog 13 or later is needed, found {shutil.which('iverilog')}: "
                    + (version.splitlines() or ["no version"])[0])
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]] + [MODELS, BENCH]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        return fail("missing " + ", ".join(missing))

    work = Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    roots = ["-s", "kfdp_xcheck_tb"]
    if args.force:
        # a second root forces the named signals, so the bench itself stays as it is
        lines = ["module kfdp_xcheck_force;", "  initial begin", "    wait (kfdp_xcheck_tb.core_released);",
                 "    #50000;"]
        lines += [f"    force kfdp_xcheck_tb.{signal} = 'x;" for signal in args.force]
        lines += ["  end", "endmodule", ""]
        force_file = work / "force.sv"
        force_file.write_text("\n".join(lines))
        sources.append(force_file)
        roots += ["-s", "kfdp_xcheck_force"]

    image = work / "xcheck.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(image)] + roots + [str(path) for path in sources]
    try:
        compiled = subprocess.run(compile_command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return fail(f"iverilog timed out after {args.timeout} s")
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        for line in (compiled.stdout + compiled.stderr).splitlines():
            if "error" in line and "System task" not in line:
                print(line)
        return fail(f"iverilog failed, exit {compiled.returncode} (log {work / 'compile.log'})")

    # Icarus only widens the sensitivity of these processes, which leaves results unchanged
    widened = set()
    for line in (compiled.stdout + compiled.stderr).splitlines():
        if "sorry: constant selects in always_* processes" in line:
            widened.add(line.split(": sorry")[0])
        elif "sorry" in line or ": error" in line:
            print(line)
            return fail("iverilog reported an unsupported construct")
    if widened:
        print(f"xcheck: iverilog widened the sensitivity of always_* processes at {len(widened)} places")

    try:
        run = subprocess.run(["vvp", "-n", str(image), f"+cfg_offset={args.cfg_offset}"], capture_output=True,
                             text=True, timeout=args.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        return fail(f"vvp timed out after {args.timeout} s")
    output = run.stdout + run.stderr
    (work / "run.log").write_text(output)
    alarms = [line for line in output.splitlines() if re.search(r"\b(ERROR|FATAL|Error)\b", line)]
    for line in output.splitlines():
        if line.startswith("xcheck:") and line not in ("xcheck: PASS", "xcheck: FAIL"):
            print(line)
    for line in alarms[:10]:
        print(line)
    if run.returncode != 0:
        return fail(f"vvp exit {run.returncode}")
    if alarms:
        return fail(f"assertions of the RTL fired {len(alarms)} times")
    if "xcheck: FAIL" in output:
        print("xcheck: FAIL")
        return 1
    if output.count("xcheck: PASS") != 1:
        return fail("the bench did not finish")
    print("xcheck: PASS")
    return 0

if __name__ == "__main__":
    sys.exit(main())
