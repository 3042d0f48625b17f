#!/usr/bin/env python3
# ============================================================================
# bench_elements.py -- throughput runs at another SAD element count
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
TOP_FILE = "rtl/asw.sv"
ICG_MODEL = "tests/reset_x/asw_icg_model.sv"
CASES = ["noise", "block_motion", "workload", "still"]
BUILD_SECONDS = 1800
RUN_SECONDS = 300

# Verilator flags
VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--x-initial", "unique", "--x-assign", "unique",
]

PARAMETER = re.compile(r"(parameter\s+int\s+SAD_ELEMENTS\s*=\s*)(\d+)")


def fail(message, details=()):
    for line in details:
        print(f"  {line}")
    print(f"FAIL  {message}")
    sys.exit(1)


# The top with only its SAD_ELEMENTS default changed
def write_top(elements, out):
    text = (REPOSITORY / TOP_FILE).read_text()
    changed, count = PARAMETER.subn(lambda match: f"{match.group(1)}{elements}", text)
    if count != 1:
        fail(f"{TOP_FILE} holds {count} SAD_ELEMENTS defaults, expected one")
    top = out / "asw.sv"
    if not top.is_file() or top.read_text() != changed:
        top.write_text(changed)
    return top


def build(design, top, out, jobs):
    macros = [f"macros/{name}.sv" for name in design.get("macros", [])]
    files = [str(REPOSITORY / name) for name in macros + [ICG_MODEL]]
    files += [str(top) if name == TOP_FILE else str(REPOSITORY / name) for name in design["files"]]
    files += [str(REPOSITORY / name) for name in design["bench"]["files"]]
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        fail("missing source files", missing)
    includes = [f"-I{REPOSITORY / folder}" for folder in design["bench"].get("inc", []) + design.get("inc", [])]
    binary = out / "obj" / "bench"
    command = (["verilator"] + VERILATOR_FLAGS + ["-j", str(jobs), "--top-module", design["bench"]["top"],
               "--Mdir", str(out / "obj"), "-o", "bench"] + includes + files)
    text = " ".join(command) + "\n"

    # A kept build serves only the same command on sources no newer than it
    newest = max(Path(name).stat().st_mtime for name in files + [__file__])
    record = out / "build.cmd"
    if (binary.is_file() and binary.stat().st_mtime > newest and record.is_file()
            and record.read_text() == text):
        return binary
    record.write_text(text)
    log = out / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
    if result.returncode != 0 or not binary.is_file():
        fail(f"Verilator could not build the bench (log in {log})", log.read_text().splitlines()[-20:])
    return binary


def run(binary, design, name, arguments, out):
    period = design["clocks"][0]["period_ns"]
    command = [str(binary.resolve())] + arguments + [f"+period_ns={period}"]
    log = out / f"{name}.log"
    (out / f"{name}.cmd").write_text(f"cd {REPOSITORY} && " + " ".join(command) + "\n")
    with open(log, "w") as handle:
        try:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS,
                           cwd=REPOSITORY)
        except subprocess.TimeoutExpired:
            return False, [f"the run did not finish within {RUN_SECONDS} s"], log
    # Verilator's own report follows the verdict, on lines that start with a dash
    lines = [line for line in log.read_text().splitlines() if line.strip() and not line.startswith("- ")]
    passed = (bool(lines) and lines[-1] == "BENCH PASS"
              and not any(line.startswith("BENCH FAIL") for line in lines))
    shown = [line for line in lines if line.startswith(("throughput:", "ERROR"))][:8]
    return passed, shown, log


def main():
    parser = argparse.ArgumentParser(description="Build the bench at another SAD element count and "
                                                 "run its throughput runs.")
    parser.add_argument("--elements", type=int, default=20)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()

    out = arguments.out or REPOSITORY / "build" / f"bench_elements_{arguments.elements}"
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((REPOSITORY / "design.json").read_text())
    top = write_top(arguments.elements, out)
    binary = build(design, top, out, arguments.jobs)

    # The throughput runs, then the bench's own runs at this count
    runs = [(case, ["+test=throughput", f"+case={case}"]) for case in CASES]
    for plusargs in design["bench"]["plusargs"]:
        words = plusargs.split()
        runs.append(("run_" + "_".join(word.lstrip("+").replace("=", "_") for word in words), words))

    failures = 0
    for name, words in runs:
        passed, shown, log = run(binary, design, name, words, out)
        print(f"{'PASS' if passed else 'FAIL'}  {' '.join(words)}  (log in {log})")
        for line in shown:
            print(f"  {line}")
        failures += not passed
    if failures:
        fail(f"{failures} of {len(runs)} runs at {arguments.elements} SAD elements")
    print(f"PASS  all {len(CASES)} throughput runs and {len(runs) - len(CASES)} bench runs "
          f"at {arguments.elements} SAD elements")


if __name__ == "__main__":
    main()
