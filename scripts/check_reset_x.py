#!/usr/bin/env python3
# ============================================================================
# check_reset_x.py -- four-state reset simulation of asw in Icarus
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

BENCH_TOP = "asw_reset_x_tb"
BENCH_FILES = [
    "tests/reset_x/asw_reset_x_tb.sv",
    "tests/reset_x/asw_icg_model.sv",
]
COMPILE_SECONDS = 300
RUN_SECONDS = 300

# Icarus reports this for an always_comb that reads a part select. It widens
# the sensitivity list and changes no result, so it is the one message that
# is let through.
SENSITIVITY_NOTE = "constant selects in always_* processes are not fully supported"


def fail(message, details=()):
    for line in details:
        print(f"  {line}")
    print(f"FAIL  {message}")
    sys.exit(1)


def source_files():
    design = json.loads(Path("design.json").read_text())
    macros = [f"macros/{name}.sv" for name in design.get("macros", [])]
    files = BENCH_FILES + macros + design["files"]
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        fail("missing source files", missing)
    return files


def run(command, log, seconds, what):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=seconds)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{what} did not finish within {seconds} s")
    log.write_text(result.stdout)
    return result


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of asw")
    parser.add_argument("--out", default="build/asw/reset_x", help="folder for the build and logs")
    arguments = parser.parse_args()

    os.chdir(Path(os.path.abspath(__file__)).parent.parent)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    files = source_files()

    # Compile
    image = out / f"{BENCH_TOP}.vvp"
    image.unlink(missing_ok=True)
    compile_log = out / "compile.log"
    result = run(["iverilog", "-g2012", "-s", BENCH_TOP, "-o", str(image)] + files,
                 compile_log, COMPILE_SECONDS, "compilation")
    problems = [line for line in result.stdout.splitlines()
                if re.search(r"error|sorry", line, re.IGNORECASE) and SENSITIVITY_NOTE not in line]
    if result.returncode != 0 or problems or not image.is_file():
        fail(f"Icarus could not compile the design (log in {compile_log})",
             problems or result.stdout.splitlines()[-20:])

    # Simulate
    simulation_log = out / "simulation.log"
    result = run(["vvp", "-n", str(image)], simulation_log, RUN_SECONDS, "simulation")
    lines = result.stdout.splitlines()
    unknown = [line for line in lines if line.startswith("unknown ")]
    verdict = [line for line in lines if line.startswith("RESET X ")]

    # Result
    if result.returncode != 0 or not verdict:
        fail(f"simulation ended without a result (log in {simulation_log})", lines[-20:])
    if verdict[-1].startswith("RESET X FAIL"):
        outputs = verdict[-1].split()[3:]
        fail("unknown after reset: " + ", ".join(outputs), unknown)
    if not verdict[-1].startswith("RESET X PASS") or unknown:
        fail(f"unexpected simulation result (log in {simulation_log})", verdict + unknown)

    print(f"PASS  no control output of asw is unknown after reset ({verdict[-1][len('RESET X PASS '):]})")


if __name__ == "__main__":
    main()
