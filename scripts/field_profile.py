#!/usr/bin/env python3
# ============================================================================
# field_profile.py -- build, run and tabulate the field job profile
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

TOP = "asw_field_profile"
FULL_FIELD_TEST = "field_1080p"
PROFILE_FILES = ["tests/reset_x/asw_icg_model.sv", "scripts/field_profile.sv"]
BUILD_SECONDS = 1800
RUN_SECONDS = 3600

# Flags of the sign-off bench build, so that the profile runs the same model
VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--x-initial", "unique", "--x-assign", "unique",
]

CAUSES = [
    ("row_write",        "Datapath, output rows that write"),
    ("row_empty",        "Datapath, output rows that write nothing"),
    ("top_line",         "Datapath, top window line (line 0)"),
    ("source_not_sent",  "Source lines, request not yet taken"),
    ("source_in_flight", "Source lines, request in flight"),
    ("write_channel",    "Write channel, W or AW register held"),
    ("vector_read",      "Block vector, vector read"),
    ("extrapolation",    "Block vector, extrapolation"),
    ("multiply",         "Block vector, address multiply"),
    ("job_start",        "Job start, before the first datapath cycle"),
    ("job_end",          "Job end, after the last datapath cycle"),
    ("unexplained",      "No cause found"),
]
STALLS = ["source_not_sent", "source_in_flight", "write_channel", "vector_read", "extrapolation", "multiply",
          "unexplained"]
PLACES = [("mid_block", "Mid-block"), ("block_turn", "Block turn"), ("row_turn", "Block-row turn")]
UNSENT = [("vector_first", "vector read taken first"), ("not_taken", "request waits for ready"),
          ("not_formed", "request not yet formed")]
CLASSES = [("first_row", "First block row"), ("inner_rows", "Inner block rows"), ("last_row", "Last block row")]


def fail(message, details=()):
    for line in details:
        print(f"  {line}")
    print(f"FAIL  {message}")
    sys.exit(1)


def bench_tests(design):
    names = []
    for entry in design["bench"]["plusargs"]:
        match = re.search(r"\+test=(\S+)", entry)
        if match and match.group(1) not in names:
            names.append(match.group(1))
    return names


# The full-field run where the bench has it, else the workload
def default_test(design):
    if FULL_FIELD_TEST in bench_tests(design):
        return FULL_FIELD_TEST
    return "workload"


# Design and bench come from the tree, the profile from this checkout
def sources(design, tree, home):
    macros = [f"macros/{name}.sv" for name in design.get("macros", [])]
    files = [str(tree / name) for name in macros + design["files"] + design["bench"]["files"]]
    files += [str(home / name) for name in PROFILE_FILES]
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        fail("missing source files", missing)
    return files


def build(design, tree, home, out, jobs):
    files = sources(design, tree, home)
    binary = out / "obj" / "field_profile"
    includes = [f"-I{tree / folder}" for folder in design["bench"].get("inc", []) + design.get("inc", [])]
    command = (["verilator"] + VERILATOR_FLAGS + ["-j", str(jobs), "--top-module", TOP, "--Mdir", str(out / "obj"),
               "-o", "field_profile"] + includes + files)
    text = " ".join(command) + "\n"

    # A kept build serves only the same command on sources no newer than it
    newest = max(Path(name).stat().st_mtime for name in files + [str(tree / "design.json"), __file__])
    record = out / "build.cmd"
    if (binary.is_file() and binary.stat().st_mtime > newest and record.is_file()
            and record.read_text() == text):
        return binary
    record.write_text(text)
    log = out / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
    if result.returncode != 0 or not binary.is_file():
        fail(f"Verilator could not build the profile (log in {log})", log.read_text().splitlines()[-20:])
    return binary


def run(binary, design, tree, test, extra, out):
    period = design["clocks"][0]["period_ns"]
    command = [str(binary.resolve()), f"+test={test}"] + extra + [f"+period_ns={period}"]
    log = out / f"{test}.log"
    (out / f"{test}.cmd").write_text(f"cd {tree} && " + " ".join(command) + "\n")
    with open(log, "w") as handle:
        try:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS, cwd=tree)
        except subprocess.TimeoutExpired:
            fail(f"the run did not finish within {RUN_SECONDS} s (log in {log})")
    return log.read_text().splitlines(), log


def parse(lines):
    jobs = {}
    bench = {}
    errors = []
    for line in lines:
        match = re.match(r"field job (\d+): (\d+) cycles", line)
        if match:
            bench[int(match.group(1))] = int(match.group(2))
        match = re.match(r"FIGURE field_1080p_cycles (\d+)", line)
        if match:
            bench[0] = int(match.group(1))
        if not line.startswith("PROFILE "):
            continue
        words = line.split()
        if words[1] in ("error", "note"):
            if words[1] == "error":
                errors.append(line)
            continue
        if words[1] != "job":
            continue
        job = jobs.setdefault(int(words[2]), {"cause": {}, "stall": {}, "unsent": {}, "class": {}, "written": {}})
        kind = words[3]
        if kind == "cause":
            job["cause"][words[4]] = int(words[5])
        elif kind == "stall":
            job["stall"][(words[4], words[5])] = int(words[6])
        elif kind == "unsent":
            job["unsent"][words[4]] = int(words[5])
        elif kind == "class":
            job["class"][words[4]] = {"cycles": int(words[6]), "blocks": int(words[8]), "empty": int(words[10])}
        elif kind == "written":
            job["written"][(words[4], int(words[5]))] = int(words[7])
        elif kind == "register":
            job["register"] = int(words[4])
        else:
            # Lines of name and value pairs, some led by a name of their own
            pairs = words[3:] if kind in ("window", "datapath_rows") else words[4:]
            values = dict(zip(pairs[0::2], (int(value) for value in pairs[1::2])))
            job.setdefault(kind, {}).update(values)
    return jobs, bench, errors


def check(jobs, bench, errors, lines):
    problems = list(errors)
    if not any(line.strip() == "BENCH PASS" for line in lines):
        problems.append("the bench did not end with BENCH PASS")
    if not jobs:
        problems.append("no field job was profiled")
    for number, job in sorted(jobs.items()):
        window = job["window"]["window"]
        blocks = job["window"]["blocks"]
        total = sum(job["cause"].values())
        register = job.get("register")
        if total != window:
            problems.append(f"job {number}: causes add up to {total}, the window has {window} cycles")
        if register != window:
            problems.append(f"job {number}: FIELD_CYCLES reads {register}, the window has {window} cycles")
        if number in bench and bench[number] != total:
            problems.append(f"job {number}: the bench read FIELD_CYCLES {bench[number]}, the causes add up to {total}")
        if job["cause"].get("unexplained", 0):
            problems.append(f"job {number}: {job['cause']['unexplained']} cycles have no cause")
        rows = job["datapath_rows"]
        if rows["datapath_rows"] != 32 * blocks:
            problems.append(f"job {number}: {rows['datapath_rows']} datapath row cycles for {blocks} blocks")
        if rows["rows_written"] + rows["rows_empty"] != 16 * blocks:
            problems.append(f"job {number}: {rows['rows_written'] + rows['rows_empty']} rows packed for {blocks} blocks")
    return problems


def table(test, number, job, bench):
    window = job["window"]["window"]
    blocks = job["window"]["blocks"]
    columns = job["window"]["columns"]
    block_rows = job["window"]["rows"]
    lines = []
    lines.append(f"Field job {number} of +test={test}: {blocks} blocks ({columns} x {block_rows})")
    register = job.get("register")
    read = f", the bench read {bench[number]}" if number in bench else ""
    lines.append(f"FIELD_CYCLES {register}{read}, profile total {sum(job['cause'].values())}")
    lines.append("")

    lines.append(f"{'Cause':<46}{'Cycles':>10}{'Per block':>11}{'Share':>8}")
    lines.append("-" * 75)
    for key, name in CAUSES:
        cycles = job["cause"].get(key, 0)
        lines.append(f"{name:<46}{cycles:>10}{cycles / blocks:>11.2f}{100.0 * cycles / window:>7.1f}%")
    total = sum(job["cause"].values())
    lines.append("-" * 75)
    lines.append(f"{'Total':<46}{total:>10}{total / blocks:>11.2f}{100.0 * total / window:>7.1f}%")
    lines.append("")

    lines.append(f"{'Stall cycles by position':<46}" + "".join(f"{name:>15}" for _, name in PLACES))
    lines.append("-" * 91)
    for key in STALLS:
        counts = [job["stall"].get((key, place), 0) for place, _ in PLACES]
        if any(counts):
            name = dict(CAUSES)[key]
            lines.append(f"{name:<46}" + "".join(f"{count:>15}" for count in counts))
    lines.append("")

    unsent = ", ".join(f"{job['unsent'].get(key, 0)} {name}" for key, name in UNSENT)
    lines.append(f"Requests not yet taken: {unsent}.")
    lines.append("")

    lines.append(f"{'Block rows':<24}{'Blocks':>8}{'Cycles':>10}{'Per block':>11}{'Empty rows':>12}")
    lines.append("-" * 65)
    for key, name in CLASSES:
        entry = job["class"].get(key, {"cycles": 0, "blocks": 0, "empty": 0})
        per = entry["cycles"] / entry["blocks"] if entry["blocks"] else 0.0
        lines.append(f"{name:<24}{entry['blocks']:>8}{entry['cycles']:>10}{per:>11.2f}{entry['empty']:>12}")
    lines.append("")

    beats = job["beats"]
    rows = job["datapath_rows"]
    lines.append(f"{'Transfers':<24}{'Count':>10}{'Per block':>11}")
    lines.append("-" * 45)
    for key, name in [("read", "R beats"), ("source", "  source lines"), ("vector", "  vector reads"),
                      ("write", "W beats"), ("bursts", "AW bursts"), ("responses", "B responses")]:
        lines.append(f"{name:<24}{beats[key]:>10}{beats[key] / blocks:>11.2f}")
    lines.append(f"{'Rows written':<24}{rows['rows_written']:>10}{rows['rows_written'] / blocks:>11.2f}")
    lines.append(f"{'  of two beats':<24}{rows['rows_two_beats']:>10}{rows['rows_two_beats'] / blocks:>11.2f}")
    lines.append(f"{'Rows writing nothing':<24}{rows['rows_empty']:>10}{rows['rows_empty'] / blocks:>11.2f}")
    lines.append(f"{'  below the frame':<24}{rows['rows_below']:>10}{rows['rows_below'] / blocks:>11.2f}")
    lines.append("")

    for part, name in [("other_rows", "other block rows"), ("last_row", "the last block row")]:
        counts = {rows: count for (where, rows), count in job["written"].items() if where == part}
        if counts:
            text = ", ".join(f"{rows}: {counts[rows]}" for rows in sorted(counts))
            lines.append(f"Blocks by rows written, {name}: {text}.")
    lines.append("")

    start = job["start"]
    end = job["end"]
    lines.append(f"Job start (cycle of the window): strobe pin {start['strobe']} cycles before field_start, "
                 f"first source request taken at {start['taken']}, first chunk full at {start['chunk']}, "
                 f"first vector taken at {start['vector']}, first address ready at {start['ready']}, "
                 f"first datapath cycle at {start['fire']}.")
    lines.append(f"Job end: last datapath cycle at {end['last_fire']}, last W beat at {end['last_write']}, "
                 f"FIELD_DONE at {window}.")
    return lines


def main():
    home = Path(os.path.abspath(__file__)).parent.parent
    os.chdir(home)

    parser = argparse.ArgumentParser(description="Cycle profile of the field jobs of one bench run")
    parser.add_argument("--test", help="bench run, as its +test= name")
    parser.add_argument("--plusarg", action="append", default=[], help="further plusarg of the run")
    parser.add_argument("--tree", default=".", help="checkout whose design, bench and cases are run")
    parser.add_argument("--out", default="build/field_profile", help="folder for the build, logs and table")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs")
    arguments = parser.parse_args()

    tree = Path(arguments.tree).resolve()
    design = json.loads((tree / "design.json").read_text())
    if arguments.test is None:
        arguments.test = default_test(design)

    if arguments.test not in bench_tests(design):
        fail(f"+test={arguments.test} is not a run of the bench", bench_tests(design))
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    binary = build(design, tree, home, out, arguments.jobs)
    lines, log = run(binary, design, tree, arguments.test, arguments.plusarg, out)
    jobs, bench, errors = parse(lines)
    problems = check(jobs, bench, errors, lines)

    report = []
    command = " ".join(["scripts/field_profile.py", f"--test {arguments.test}"] +
                       [f"--plusarg {value}" for value in arguments.plusarg] +
                       ([f"--tree {arguments.tree}"] if arguments.tree != "." else []))
    report.append(f"Made by: {command}")
    report.append("")
    for number, job in sorted(jobs.items()):
        if "window" in job and "beats" in job:
            report.extend(table(arguments.test, number, job, bench))
            report.append("")
    path = out / f"{arguments.test}.txt"
    path.write_text("\n".join(report) + "\n")
    print("\n".join(report))

    if problems:
        fail(f"field profile of +test={arguments.test} (log in {log})", problems)
    print(f"PASS  field profile of +test={arguments.test}: every total of {len(jobs)} field job(s) equals "
          f"FIELD_CYCLES (table in {path})")


if __name__ == "__main__":
    main()
