# ============================================================================
# check_views.py -- agreement of the asw hand-off views
# ============================================================================

# Usage: python3 scripts/check_views.py [--build build/asw] [--self-test]

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import tempfile

DESIGN = "asw"
CORNERS = ("SS", "FF")
MODES = ("func", "shift")


class ViewError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    with open(path, errors="replace") as handle:
        return handle.read()

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

# Ports are kept as {name: (direction, bit indices)}, with None for a scalar


def add_bit(ports, name, direction, where):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if not match:
        if name in ports:
            raise ViewError(f"{where}: port {name} is given twice")
        ports[name] = (direction, None)
        return
    bus, index = match.group(1), int(match.group(2))
    known_direction, indices = ports.setdefault(bus, (direction, set()))
    if indices is None or known_direction != direction or index in indices:
        raise ViewError(f"{where}: bit {name} clashes with an earlier port")
    indices.add(index)


def read_lef(path):
    text = read_text(path)
    macro = re.search(rf"^\s*MACRO\s+{DESIGN}\s*$(.*?)^\s*END\s+{DESIGN}\s*$", text, re.S | re.M)
    if not macro:
        raise ViewError(f"{path}: no MACRO {DESIGN}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"{path}: no SIZE in MACRO {DESIGN}")
    ports, supplies = {}, {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = use.group(1).lower()
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", pin, re.M)
        if not direction:
            raise ViewError(f"{path}: PIN {name} has no DIRECTION")
        add_bit(ports, name, direction.group(1).lower(), path)
    if not ports:
        raise ViewError(f"{path}: MACRO {DESIGN} has no signal pins")
    return (float(size.group(1)), float(size.group(2))), ports, supplies


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def parse_liberty(path):
    """Groups as (kind, arguments, attributes, children)."""
    text = read_text(path)
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}: unreadable text at offset {position}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token.strip('"') if token.startswith('"') else token)

    def group(index, kind, arguments):
        attributes, children = {}, []
        while True:
            if index >= len(tokens):
                raise ViewError(f"{path}: group {kind} ({','.join(arguments)}) is not closed")
            if tokens[index] == "}":
                return (kind, arguments, attributes, children), index + 1
            name = tokens[index]
            if tokens[index + 1] == ":":
                end = tokens.index(";", index + 2)
                attributes[name] = " ".join(tokens[index + 2:end])
                index = end + 1
            elif tokens[index + 1] == "(":
                end = tokens.index(")", index + 2)
                values = [token for token in tokens[index + 2:end] if token != ","]
                if tokens[end + 1] == "{":
                    child, index = group(end + 2, name, values)
                    children.append(child)
                elif tokens[end + 1] == ";":
                    index = end + 2
                else:
                    raise ViewError(f"{path}: unexpected {tokens[end + 1]!r} after {name}")
            else:
                raise ViewError(f"{path}: unexpected {tokens[index + 1]!r} after {name}")

    try:
        if tokens[0] != "library" or tokens[1] != "(" or tokens[3:5] != [")", "{"]:
            raise ViewError(f"{path}: no library group")
        library, end = group(5, "library", [tokens[2]])
    except (IndexError, ValueError):
        raise ViewError(f"{path}: ends inside a statement")
    if end != len(tokens):
        raise ViewError(f"{path}: text after the library group")
    return library


def read_liberty(path):
    library = parse_liberty(path)
    types = {}
    for kind, arguments, attributes, _ in library[3]:
        if kind == "type":
            bits = [int(attributes[key]) for key in ("bit_from", "bit_to")]
            types[arguments[0]] = set(range(min(bits), max(bits) + 1))
            if len(types[arguments[0]]) != int(attributes["bit_width"]):
                raise ViewError(f"{path}: type {arguments[0]} has a bit_width that its range does not give")
    cells = [child for child in library[3] if child[0] == "cell"]
    if [cell[1] for cell in cells] != [[DESIGN]]:
        raise ViewError(f"{path}: holds cells {[cell[1] for cell in cells]}, not {DESIGN} alone")
    ports, supplies = {}, {}
    for kind, arguments, attributes, children in cells[0][3]:
        if kind == "pg_pin":
            supplies[arguments[0]] = {"primary_power": "power", "primary_ground": "ground"}.get(
                attributes.get("pg_type"), attributes.get("pg_type"))
        elif kind == "pin":
            ports[arguments[0]] = (attributes.get("direction"), None)
        elif kind == "bus":
            bus_type = attributes.get("bus_type")
            if bus_type not in types:
                raise ViewError(f"{path}: bus {arguments[0]} has an unknown bus_type {bus_type}")
            ports[arguments[0]] = (attributes.get("direction"), types[bus_type])
    for name, (direction, _) in ports.items():
        if direction not in ("input", "output", "inout"):
            raise ViewError(f"{path}: pin {name} has direction {direction}")
    return ports, supplies


def read_verilog(path):
    text = read_text(path)
    module = re.search(rf"^module\s+{DESIGN}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ViewError(f"{path}: no module {DESIGN}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if name in ports:
                raise ViewError(f"{path}: port {name} is declared twice")
            indices = None
            if msb:
                indices = set(range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1))
            ports[name] = (direction, indices)
    if not ports:
        raise ViewError(f"{path}: module {DESIGN} declares no ports")
    return ports


def read_def_die(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    units = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(fields[3])
            elif fields[:1] == ["DIEAREA"]:
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(points) < 4:
                    raise ViewError(f"{path}: DIEAREA before UNITS or without two points")
                xs, ys = points[0::2], points[1::2]
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units, units
            elif fields[:1] == ["COMPONENTS"]:
                break
    raise ViewError(f"{path}: no DIEAREA ahead of the components")


def read_sdc_ports(path):
    text = "\n".join(line for line in read_text(path).splitlines() if not line.lstrip().startswith("#"))
    for word in ("source", "at_mean_arrival", "-reference_pin"):
        if re.search(rf"(^|\s){re.escape(word)}(\s|$)", text, re.M):
            raise ViewError(f"{path}: uses {word}, so it does not stand alone")
    names = []
    for listed in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", text):
        names.extend(listed.strip("{}").split())
    if not names:
        raise ViewError(f"{path}: names no ports")
    return names

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

results = []


def record(item, passed, detail):
    results.append((item, passed, detail))


def describe(port):
    direction, indices = port
    if indices is None:
        return direction
    return f"{direction} [{max(indices)}:{min(indices)}]" if indices == set(range(min(indices), max(indices) + 1)) \
        else f"{direction} bits {sorted(indices)}"


def compare_ports(reference_name, reference, name, ports):
    differences = []
    for port in sorted(set(reference) | set(ports)):
        if port not in ports:
            differences.append(f"{port} missing")
        elif port not in reference:
            differences.append(f"{port} extra")
        elif ports[port] != reference[port]:
            differences.append(f"{port} {describe(ports[port])} against {describe(reference[port])}")
    record(f"ports {name}", not differences,
           f"{len(ports)} ports as in {reference_name}" if not differences
           else f"{len(differences)} differ from {reference_name}: " + "; ".join(differences[:6]))


def check_sdc_ports(path, ports):
    bits = set()
    for name, (_, indices) in ports.items():
        bits.update([name] if indices is None else [f"{name}[{index}]" for index in indices])
    unknown = []
    names = read_sdc_ports(path)
    for name in names:
        match = re.fullmatch(r"(.+)\[\*\]", name)
        if match:
            found = match.group(1) in ports and ports[match.group(1)][1] is not None
        else:
            found = any(fnmatch.fnmatchcase(bit, name) for bit in bits) or name in ports
        if not found:
            unknown.append(name)
    record(f"sdc {os.path.basename(path)}", not unknown,
           f"stands alone, {len(names)} port names all found" if not unknown
           else f"names no such port: {', '.join(unknown[:6])}")


def check_liberty_read(path):
    script = f'read_liberty {{{path}}}\nputs "CELLS [llength [get_lib_cells */{DESIGN}]]"\n'
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", handle.name],
                                capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ViewError(f"OpenSTA could not be run on {path}: {error}")
    finally:
        os.unlink(handle.name)
    output = result.stdout + result.stderr
    errors = [line for line in output.splitlines() if line.startswith("Error")]
    warnings = [line for line in output.splitlines() if line.startswith("Warning")]
    passed = result.returncode == 0 and not errors and "CELLS 1" in output
    record(f"opensta {os.path.basename(path)}", passed,
           f"read without error ({len(warnings)} warnings)" if passed
           else f"exit {result.returncode}: " + " | ".join((errors or output.splitlines())[-3:]))


def run_checks(views, netlist, def_path):
    netlist_ports = read_verilog(netlist)
    lef_size, lef_ports, lef_supplies = read_lef(os.path.join(views, f"{DESIGN}.lef"))
    compare_ports(os.path.basename(netlist), netlist_ports, f"{DESIGN}.lef", lef_ports)
    for corner in CORNERS:
        path = os.path.join(views, f"{DESIGN}_{corner}.lib")
        check_liberty_read(path)
        ports, supplies = read_liberty(path)
        compare_ports(os.path.basename(netlist), netlist_ports, os.path.basename(path), ports)
        record(f"supplies {os.path.basename(path)}", supplies == lef_supplies,
               f"pg_pin {supplies} against the LEF's {lef_supplies}")

    width, height, units = read_def_die(def_path)
    same = all(round(lef * units) == round(die * units) for lef, die in zip(lef_size, (width, height)))
    record("lef size", same, f"SIZE {lef_size[0]} BY {lef_size[1]} against die {width} x {height} um "
                             f"of {os.path.basename(def_path)}")

    for mode in MODES:
        for corner in CORNERS:
            check_sdc_ports(os.path.join(views, f"{DESIGN}_{mode}_{corner}.sdc"), netlist_ports)


def check(views, netlist, def_path):
    try:
        run_checks(views, netlist, def_path)
    except ViewError as error:
        record("read", False, str(error))
    print(f"Views check of {views}")
    for item, passed, detail in results:
        print(f"  {'pass' if passed else 'FAIL':4}  {item:24}  {detail}")
    failed = [item for item, passed, _ in results if not passed]
    print("VIEWS CHECK " + ("FAIL: " + ", ".join(failed) if failed else "PASS"))
    return 1 if failed else 0

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Each case damages one file of a copy of the views and names a word that
# the failing report must contain
DAMAGES = [
    ("pin dropped from the LEF", f"{DESIGN}.lef",
     lambda text: re.sub(r"^  PIN irq$.*?^  END irq\n", "", text, count=1, flags=re.S | re.M), "irq missing"),
    ("LEF size changed", f"{DESIGN}.lef",
     lambda text: re.sub(r"SIZE ([\d.]+) BY", lambda m: f"SIZE {float(m.group(1)) + 0.054:.3f} BY", text, count=1),
     "lef size"),
    ("bus narrowed in the SS Liberty", f"{DESIGN}_SS.lib",
     lambda text: re.sub(r'(type \("m_axi_rd_arlen"\) \{.*?bit_width : )8;(.*?bit_from : )7;',
                         r"\g<1>7;\g<2>6;", text, count=1, flags=re.S), "m_axi_rd_arlen"),
    ("FF Liberty cut short", f"{DESIGN}_FF.lib", lambda text: text[:len(text) // 2], "opensta"),
    ("SDC names a port that does not exist", f"{DESIGN}_func_SS.sdc",
     lambda text: text.replace("field_strobe", "field_strobe_n", 1), "field_strobe_n"),
]


def self_test(views, netlist, def_path):
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        for number, (label, file_name, damage, expected) in enumerate(DAMAGES):
            copy = os.path.join(work, f"case{number}")
            os.mkdir(copy)
            for name in [f"{DESIGN}.lef"] + [f"{DESIGN}_{corner}.lib" for corner in CORNERS] + \
                        [f"{DESIGN}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]:
                shutil.copy(os.path.join(views, name), copy)
            path = os.path.join(copy, file_name)
            original = read_text(path)
            damaged = damage(original)
            if damaged == original:
                print(f"  FAIL  {label}: the damage changed nothing")
                failures += 1
                continue
            with open(path, "w") as handle:
                handle.write(damaged)
            result = subprocess.run([sys.executable, __file__, "--views", copy, "--netlist", netlist,
                                     "--def", def_path], capture_output=True, text=True)
            caught = result.returncode != 0 and expected in result.stdout
            failures += not caught
            line = next((line.strip() for line in result.stdout.splitlines() if line.startswith("  FAIL")),
                        result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr[-200:])
            print(f"  {'pass' if caught else 'FAIL'}  {label}: exit {result.returncode}, {line[:150]}")
    print("VIEWS SELF-TEST " + ("PASS" if not failures else f"FAIL: {failures} damaged copies were not caught"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Agreement of the asw hand-off views")
    parser.add_argument("--build", default="build/asw")
    parser.add_argument("--views", help="default: BUILD/views")
    parser.add_argument("--netlist", help="default: VIEWS/asw_final.v")
    parser.add_argument("--def", dest="def_path", help="default: BUILD/final/asw_final.def")
    parser.add_argument("--self-test", action="store_true",
                        help="show that damaged copies of the views fail")
    options = parser.parse_args()
    views = options.views or os.path.join(options.build, "views")
    netlist = options.netlist or os.path.join(views, f"{DESIGN}_final.v")
    def_path = options.def_path or os.path.join(options.build, "final", f"{DESIGN}_final.def")
    if options.self_test:
        return self_test(views, netlist, def_path)
    return check(views, netlist, def_path)


if __name__ == "__main__":
    sys.exit(main())
