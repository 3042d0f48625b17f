#!/usr/bin/env python3
# ============================================================================
# check_rtl_equiv.py -- RTL of a commit against the working tree
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
SCRIPT = "scripts/rtl_equiv.tcl"
ICG_MODEL = "tests/reset_x/asw_icg_model.sv"
RUN_SECONDS = 5400
PROVEN = "Equivalence successfully proven!"
COUNTS = re.compile(r"Of those cells (\d+) are proven and (\d+) are unproven")


def fail(message, details=()):
    for line in details:
        print(f"  {line}")
    print(f"FAIL  {message}")
    sys.exit(1)


# A macro becomes a black box: its port list with no body
def write_stub(source, out):
    text = source.read_text()
    start = text.find("module ")
    end = text.find(");", start)
    if start < 0 or end < 0:
        fail(f"no module header in {source}")
    stub = out / f"stub_{source.name}"
    stub.write_text("(* blackbox *)\n" + text[start:end + 2] + "\nendmodule\n")
    return stub


def base_files(commit, names, out):
    folder = out / "base"
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for name in names:
        result = subprocess.run(["git", "show", f"{commit}:{name}"], cwd=REPOSITORY,
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{name} is not in commit {commit}", result.stderr.splitlines()[-3:])
        path = folder / Path(name).name
        path.write_text(result.stdout)
        files.append(path)
    return files


def main():
    parser = argparse.ArgumentParser(description="Prove the RTL of the working tree equivalent to that of a "
                                                 "commit, both at their parameter defaults.")
    parser.add_argument("--base", required=True, help="commit whose RTL is the reference")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "build" / "rtl_equiv")
    arguments = parser.parse_args()

    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((REPOSITORY / "design.json").read_text())
    names = design["files"]
    missing = [name for name in names + [ICG_MODEL, SCRIPT] if not (REPOSITORY / name).is_file()]
    if missing:
        fail("missing files", missing)

    stubs = [write_stub(REPOSITORY / "macros" / f"{name}.sv", out) for name in design.get("macros", [])]
    common = [str(path) for path in stubs] + [str(REPOSITORY / ICG_MODEL)]
    environment = dict(os.environ)
    environment["EQUIV_BASE_FILES"] = " ".join(common + [str(path) for path in base_files(arguments.base, names, out)])
    environment["EQUIV_HEAD_FILES"] = " ".join(common + [str(REPOSITORY / name) for name in names])

    log = out / "yosys.log"
    command = ["yosys", "-q", "-l", str(log), "-c", str(REPOSITORY / SCRIPT)]
    try:
        result = subprocess.run(command, cwd=REPOSITORY, env=environment, capture_output=True, text=True,
                                timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"yosys did not finish within {RUN_SECONDS} s (log in {log})")
    text = log.read_text() if log.is_file() else ""
    counts = COUNTS.findall(text)
    if result.returncode != 0 or PROVEN not in text or not counts:
        tail = (result.stderr or text).splitlines()[-15:]
        fail(f"the RTL of the working tree is not proven equivalent to {arguments.base} (log in {log})", tail)
    proven, unproven = (int(value) for value in counts[-1])
    if unproven != 0 or proven == 0:
        fail(f"{unproven} of {proven + unproven} equivalence cells unproven (log in {log})")
    print(f"PASS  working tree equivalent to {arguments.base} at the parameter defaults: "
          f"{proven} equivalence cells proven, none unproven (log in {log})")


if __name__ == "__main__":
    main()
