# ============================================================================
# unit_cells.py -- cell count of placed asw by RTL unit
# ============================================================================

# Run inside openroad: openroad -python scripts/unit_cells.py DATABASE [--out FILE]

import argparse
import os
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

UNITS = [
    "u_regs",
    "u_job_ctrl",
    "u_motion.u_fetch",
    "u_axi_read",
    "u_motion.u_search_ctrl",
    "u_motion.u_bank_xbar",
    "u_motion.u_sad_array",
    "u_motion.u_min_tree",
    "u_vector_store",
    "u_extrapolator",
    "u_projector",
    "u_axi_write",
    "u_motion, other",
    "top",
]

CLOCK_TREE = "clock tree"
HOLD = "hold buffers"
REPAIR = "repair buffers"
PORT_BUFFERS = "port buffers"
TAPS = "taps, end caps, ties"
MACROS = "SRAM macros"
UNATTRIBUTED = "unattributed"
FLOW_ROWS = [CLOCK_TREE, HOLD, REPAIR, PORT_BUFFERS, TAPS, MACROS, UNATTRIBUTED]

UNATTRIBUTED_LIMIT = 0.01     # of counted cells

PORT_UNITS = [
    ("s_axil_", "u_regs"),
    ("m_axi_rd_", "u_axi_read"),
    ("m_axi_wr_", "u_axi_write"),
]

# Flow-made cells by name
CLOCK_PREFIXES = ("clkbuf_", "clock_delay_", "sram_clock_buffer_", "delaybuf_")
HOLD_PREFIXES = ("hold",)
PORT_PREFIXES = ("input", "output", "scan_out_buffer_")
REPAIR_PREFIXES = ("place", "rebuffer", "split", "load_slew", "wire", "clone", "max_length", "fanout")
SCAN_LATCH_PREFIX = "scan_lockup_"

ABC_NAME = re.compile(r"_\d+_")
REGISTER_MASTER = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)")
GATE_MASTER = re.compile(r"ICG")
FILL_MASTER = re.compile(r"(FILLER|DECAP)")
TIE_MASTER = re.compile(r"TIE(HI|LO)")


# ----------------------------------------------------------------------------
# Naming
# ----------------------------------------------------------------------------

def rtl_unit(name):
    """Unit of an instance that keeps its RTL name, or None."""
    levels = name.split(".")
    if len(levels) == 1:
        return "top" if "$" in name else None
    if levels[0] == "u_motion":
        inner = f"u_motion.{levels[1]}"
        return inner if inner in UNITS and len(levels) > 2 else "u_motion, other"
    return levels[0] if levels[0] in UNITS else None


def port_unit(name):
    for prefix, unit in PORT_UNITS:
        if name.startswith(prefix):
            return unit
    return "top"


def microns2(master, dbu):
    return master.getWidth() * master.getHeight() / float(dbu * dbu)


# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

def clock_nets(block, named):
    """Nets that reach a clock pin through flow-made buffers and inverters."""
    found = set()
    pending = []
    for net in block.getNets():
        is_clock = net.getSigType() == "CLOCK"
        if not is_clock:
            for iterm in net.getITerms():
                if iterm.isInputSignal() and iterm.getMTerm().getSigType() == "CLOCK":
                    is_clock = True
                    break
        if is_clock:
            found.add(net.getId())
            pending.append(net)

    while pending:
        net = pending.pop()
        for driver in net.getITerms():
            if not driver.isOutputSignal():
                continue
            inst = driver.getInst()
            if inst.getId() in named or inst.getMaster().isBlock():
                continue
            inputs = [iterm for iterm in inst.getITerms()
                      if iterm.isInputSignal() and iterm.getNet() is not None]
            if len(inputs) != 1:
                continue
            source = inputs[0].getNet()
            if source.getId() not in found:
                found.add(source.getId())
                pending.append(source)
    return found


def drives_clock(inst, clocks):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None \
                and iterm.getNet().getId() in clocks:
            return True
    return False


# ----------------------------------------------------------------------------
# Counting
# ----------------------------------------------------------------------------

def count_units(block):
    dbu = block.getDbUnitsPerMicron()
    rows = {row: {"cells": 0, "registers": 0, "gates": 0, "area": 0.0}
            for row in UNITS + FLOW_ROWS}
    row_of = {}
    excluded = 0
    welltaps = 0
    unnamed = []

    # Named cells, macros and physical cells
    named = set()
    insts = list(block.getInsts())
    for inst in insts:
        master = inst.getMaster()
        name = inst.getName()
        if master.getType() == "CORE_SPACER" or FILL_MASTER.match(master.getName()):
            excluded += 1
            continue
        if master.isBlock():
            row_of[inst.getId()] = MACROS
            named.add(inst.getId())
            continue
        if master.getType() == "CORE_WELLTAP" or TIE_MASTER.match(master.getName()):
            row_of[inst.getId()] = TAPS
            welltaps += master.getType() == "CORE_WELLTAP"
            continue
        unit = rtl_unit(name)
        if unit is not None:
            row_of[inst.getId()] = unit
            named.add(inst.getId())
        elif name.startswith(SCAN_LATCH_PREFIX):
            row_of[inst.getId()] = "top"
            named.add(inst.getId())

    # Flow-made cells
    clocks = clock_nets(block, named)
    for inst in insts:
        if inst.getId() in row_of or inst.getId() in named:
            continue
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or FILL_MASTER.match(master.getName()):
            continue
        name = inst.getName()
        if name.startswith(CLOCK_PREFIXES) or drives_clock(inst, clocks):
            row_of[inst.getId()] = CLOCK_TREE
        elif name.startswith(HOLD_PREFIXES):
            row_of[inst.getId()] = HOLD
        elif name.startswith(PORT_PREFIXES):
            row_of[inst.getId()] = PORT_BUFFERS
        elif name.startswith(REPAIR_PREFIXES):
            row_of[inst.getId()] = REPAIR
        elif ABC_NAME.fullmatch(name):
            unnamed.append(inst)
        else:
            row_of[inst.getId()] = UNATTRIBUTED

    walk = attribute_unnamed(block, insts, named, row_of, unnamed)
    walk["welltaps"] = welltaps

    for inst in insts:
        row = row_of.get(inst.getId())
        if row is None:
            continue
        master = inst.getMaster()
        entry = rows[row]
        entry["cells"] += 1
        entry["area"] += microns2(master, dbu)
        if REGISTER_MASTER.match(master.getName()):
            entry["registers"] += 1
        elif GATE_MASTER.match(master.getName()):
            entry["gates"] += 1
    return rows, len(insts), excluded, walk


# ----------------------------------------------------------------------------
# Unnamed logic
# ----------------------------------------------------------------------------

# Each endpoint (named register, clock gate, macro or port) is one bit of a
# Python integer, grouped by unit, so the endpoints that a cell reaches are
# the OR of its neighbours' sets and their count per unit is a popcount.
# Registers without an RTL name (duplicates made by synthesis) stop the walk
# as pending endpoints and take the unit of their own loads.

def reach_sets(starts, neighbours, direct):
    """Endpoint set of each cell reachable from the starts; cycles are cut."""
    reach = {}
    cycles = 0
    for start in starts:
        if start in reach:
            continue
        stack = [(start, 0)]
        open_cells = {start}
        while stack:
            inst_id, index = stack.pop()
            following = neighbours[inst_id]
            while index < len(following) and (following[index] in reach
                                              or following[index] in open_cells):
                if following[index] in open_cells:
                    cycles += 1
                index += 1
            if index < len(following):
                stack.append((inst_id, index + 1))
                open_cells.add(following[index])
                stack.append((following[index], 0))
                continue
            bits = direct[inst_id]
            for other in following:
                bits |= reach.get(other, 0)
            reach[inst_id] = bits
            open_cells.discard(inst_id)
    return reach, cycles


def attribute_unnamed(block, insts, named, row_of, unnamed):
    groups = UNITS + [MACROS]
    endpoints = {group: [] for group in groups}
    for inst in insts:
        if inst.getId() in named:
            endpoints[row_of[inst.getId()]].append(("inst", inst.getId()))
    for bterm in block.getBTerms():
        endpoints[port_unit(bterm.getName())].append(("port", bterm.getName()))

    bit_of = {}
    ranges = []
    position = 0
    for group in groups:
        ranges.append((group, position, (1 << len(endpoints[group])) - 1))
        for key in endpoints[group]:
            bit_of[key] = position
            position += 1

    pending_registers = [inst for inst in unnamed
                         if REGISTER_MASTER.match(inst.getMaster().getName())]
    pending_bit = {}
    for inst in pending_registers:
        pending_bit[inst.getId()] = position
        position += 1

    # Loads and drivers of every walked cell
    by_id = {inst.getId(): inst for inst in insts}
    walked = {inst.getId() for inst in insts
              if inst.getId() not in named and row_of.get(inst.getId()) not in (TAPS, MACROS)}
    direct_loads, loads = {}, {}
    direct_drivers, drivers = {}, {}
    for inst_id in walked:
        load_bits, load_cells = 0, []
        driver_bits, driver_cells = 0, []
        for iterm in by_id[inst_id].getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            output = iterm.isOutputSignal()
            for other in net.getITerms():
                if not (other.isInputSignal() if output else other.isOutputSignal()):
                    continue
                other_id = other.getInst().getId()
                if other_id == inst_id:
                    continue
                scan_input = output and other.getMTerm().getName() == "SI"
                if other_id in named:
                    if not scan_input:
                        bit = 1 << bit_of[("inst", other_id)]
                        if output:
                            load_bits |= bit
                        else:
                            driver_bits |= bit
                elif other_id in pending_bit:
                    if not scan_input:
                        bit = 1 << pending_bit[other_id]
                        if output:
                            load_bits |= bit
                        else:
                            driver_bits |= bit
                elif other_id in walked:
                    (load_cells if output else driver_cells).append(other_id)
            for bterm in net.getBTerms():
                bit = 1 << bit_of[("port", bterm.getName())]
                if output and bterm.getIoType() != "INPUT":
                    load_bits |= bit
                elif not output and bterm.getIoType() != "OUTPUT":
                    driver_bits |= bit
        direct_loads[inst_id], loads[inst_id] = load_bits, load_cells
        direct_drivers[inst_id], drivers[inst_id] = driver_bits, driver_cells

    def unit_counts(bits, resolved):
        counts = {}
        for group, low, mask in ranges:
            hits = ((bits >> low) & mask).bit_count()
            if hits and group != MACROS:
                counts[group] = hits
        for register_id, unit in resolved.items():
            if bits >> pending_bit[register_id] & 1:
                counts[unit] = counts.get(unit, 0) + 1
        return counts

    def best(counts):
        return max(UNITS, key=lambda unit: (counts.get(unit, 0), -UNITS.index(unit)))

    starts = [inst.getId() for inst in unnamed]
    forward, cycles = reach_sets(starts, loads, direct_loads)

    # Pending registers first, then the logic
    resolved = {}
    changed = True
    while changed:
        changed = False
        for inst in pending_registers:
            if inst.getId() not in resolved:
                counts = unit_counts(forward[inst.getId()], resolved)
                if counts:
                    resolved[inst.getId()] = best(counts)
                    changed = True

    # A macro belongs to no unit of its own, because the fetch unit writes
    # the window banks and the search controller reads them. A cell that
    # feeds only macro pins goes to the unit of the registers that drive it.
    macro_low, macro_mask = ranges[-1][1:]
    macro_only = []
    shared = 0
    for inst_id in starts:
        counts = unit_counts(forward[inst_id], resolved)
        if counts:
            row_of[inst_id] = best(counts)
            shared += len(counts) > 1
        elif forward[inst_id] >> macro_low & macro_mask:
            macro_only.append(inst_id)
        else:
            row_of[inst_id] = UNATTRIBUTED
    backward, backward_cycles = reach_sets(macro_only, drivers, direct_drivers)
    for inst_id in macro_only:
        counts = unit_counts(backward[inst_id], resolved)
        row_of[inst_id] = best(counts) if counts else UNATTRIBUTED
    return {"macro_only": len(macro_only), "shared": shared, "cycles": cycles + backward_cycles}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def format_table(database, rows, instances, excluded, walk):
    lines = [f"Cells of {database} by RTL unit", ""]
    header = f"{'Unit':26}  {'Cells':>7}  {'Registers':>9}  {'Clock gates':>11}  {'Area (um2)':>10}"
    rule = "-" * len(header)

    def line(label, entry):
        return (f"{label:26}  {entry['cells']:7d}  {entry['registers']:9d}  "
                f"{entry['gates']:11d}  {entry['area']:10.1f}")

    def total(names):
        entry = {"cells": 0, "registers": 0, "gates": 0, "area": 0.0}
        for name in names:
            for field in entry:
                entry[field] += rows[name][field]
        return entry

    lines += [header, rule]
    lines += [line(unit, rows[unit]) for unit in UNITS]
    lines += [rule, line("RTL units", total(UNITS)), rule]
    lines += [line(row, rows[row]) for row in FLOW_ROWS]
    counted = total(UNITS + FLOW_ROWS)
    lines += [rule, line("Total", counted), ""]

    cells = counted["cells"] - walk["welltaps"] - rows[MACROS]["cells"]
    lines += [
        f"Instances in the database      {instances:7d}",
        f"Fill and decap, not counted    {excluded:7d}",
        f"Counted                        {counted['cells']:7d}",
        f"Without taps and macros        {cells:7d}",
        f"Logic feeding several units    {walk['shared']:7d}",
        f"Logic feeding macros only      {walk['macro_only']:7d}",
        f"Cycles met in the walks        {walk['cycles']:7d}",
    ]
    return lines, counted["cells"]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Cell count of asw by RTL unit")
    parser.add_argument("database")
    parser.add_argument("--out", help="report file")
    options = parser.parse_args()

    if not os.path.isfile(options.database):
        print(f"UNIT CELLS FAIL: no database {options.database}")
        return 1
    db = odb.dbDatabase.create()
    if odb.read_db(db, options.database) is None or db.getChip() is None:
        print(f"UNIT CELLS FAIL: cannot read {options.database}")
        return 1
    block = db.getChip().getBlock()
    if block is None or len(block.getInsts()) == 0:
        print(f"UNIT CELLS FAIL: no instances in {options.database}")
        return 1

    rows, instances, excluded, walk = count_units(block)
    lines, counted = format_table(options.database, rows, instances, excluded, walk)

    problems = []
    if counted != instances - excluded:
        problems.append(f"{counted} cells counted against {instances - excluded} in the database")
    unattributed = rows[UNATTRIBUTED]["cells"]
    if unattributed > UNATTRIBUTED_LIMIT * counted:
        problems.append(f"{unattributed} unattributed cells, over {UNATTRIBUTED_LIMIT:.0%}")
    lines.append("UNIT CELLS " + ("FAIL: " + "; ".join(problems) if problems else "PASS"))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.out:
        with open(options.out, "w") as report:
            report.write(text)
    return 1 if problems else 0


# openroad's Python turns any SystemExit, even a zero one, into a traceback
# and status 1, so the status is set directly
try:
    status = main()
except Exception as error:
    print(f"UNIT CELLS FAIL: {type(error).__name__}: {error}")
    status = 1
sys.stdout.flush()
os._exit(status)
