# ============================================================================
# check_floorplan.py -- floorplan and scan targets of the placed asw
# ============================================================================

# Run inside openroad: openroad -python scripts/check_floorplan.py [DATABASE]

import argparse
import os
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION = 56.0            # percent, cells, taps and macros over the core
UTILIZATION_TOLERANCE = 4.0   # percentage points, for port and repair buffers
ASPECT = 1.5                  # core width over height, and die width over height
ASPECT_TOLERANCE = 0.02       # core
DIE_ASPECT_TOLERANCE = 1e-4   # die, exactly 3:2 at the database grid
DIE_AREA_UM2 = 25756.4        # frozen at RTL freeze
HALO = 2.0                    # um, keep-out around every macro
BANK_CHANNEL = 10.0           # um between the pin edges of a facing pair
CHANNEL_TOLERANCE = 1.0
CLOCK_SPAN = 10.0             # um either side of the north centre
SCAN_CHAINS = 8
CHAIN_BALANCE = 0.05          # longest over shortest, less one
SIGNAL_TOP_LAYER = "M7"
POWER_LAYERS = ("M8", "M9")

WINDOW_BANK = "fakeregfile_128x64"
VECTOR_BANK = "fakeram_256x64"

PIN_SIDES = [
    ("m_axi_rd_*", "north", "west half"),
    ("m_axi_wr_*", "north", "east half"),
    ("clk", "north", "centre"),
    ("rst_n", "north", "centre"),
    ("s_axil_*", "west", None),
    ("field_strobe", "west", None),
    ("lite_clk", "west", None),
    ("lite_rst_n", "west", None),
    ("irq", "west", None),
    ("scan_*", "south", None),
]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

results = []


def record(item, passed, detail):
    results.append((item, passed, detail))


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def pattern_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------

def check_utilization(block):
    core = block.getCoreArea()
    core_area = microns(core.dx(), block) * microns(core.dy(), block)
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += microns(master.getWidth(), block) * microns(master.getHeight(), block)
    utilization = 100.0 * used / core_area
    record("utilization",
           abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% against {UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f}%")

    die = block.getDieArea()
    die_aspect = die.dx() / die.dy()
    die_area = microns(die.dx(), block) * microns(die.dy(), block)
    record("die",
           abs(die_aspect - ASPECT) <= DIE_ASPECT_TOLERANCE and die_area <= DIE_AREA_UM2,
           f"die {microns(die.dx(), block):.2f} x {microns(die.dy(), block):.2f} um, "
           f"aspect {die_aspect:.4f} against {ASPECT}, {die_area:.1f} um2 against at most {DIE_AREA_UM2}")

    aspect = core.dx() / core.dy()
    record("outline",
           abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
           f"core {microns(core.dx(), block):.2f} x {microns(core.dy(), block):.2f} um, "
           f"aspect {aspect:.3f}")


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

def macros_of(block, master_name):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]


def check_keepouts(block):
    halo = round(HALO * block.getDbUnitsPerMicron())
    problems = []
    zones = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        stored = inst.getHalo()
        if stored is None or min(stored.xMin(), stored.yMin(), stored.xMax(), stored.yMax()) < halo:
            problems.append(f"{inst.getName()} has no {HALO:.0f} um halo")
        zones.append((inst.getName(), box.xMin() - halo, box.yMin() - halo,
                      box.xMax() + halo, box.yMax() + halo))

    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders += 1
                if intruders <= 5:
                    problems.append(f"{inst.getName()} lies in the keep-out of {name}")
                break
    if intruders > 5:
        problems.append(f"{intruders} cells in keep-outs in all")
    record("keep-outs", not problems,
           "; ".join(problems) or f"{len(zones)} macros, {HALO:.0f} um clear")


def check_macros(block):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    site = round(0.054 * dbu)

    banks = sorted(macros_of(block, WINDOW_BANK), key=lambda inst: inst.getBBox().xMin())
    problems = []
    if len(banks) != 8:
        problems.append(f"{len(banks)} window banks, not 8")
    for inst in banks:
        if inst.getBBox().yMin() != core.yMin():
            problems.append(f"{inst.getName()} is not on the south edge of the core")
    for west, east in zip(banks[0::2], banks[1::2]):
        if west.getOrient() != "MY" or east.getOrient() != "R0":
            problems.append(f"{west.getName()} and {east.getName()} are "
                            f"{west.getOrient()} and {east.getOrient()}, not MY and R0")
            continue
        channel = microns(east.getBBox().xMin() - west.getBBox().xMax(), block)
        if abs(channel - BANK_CHANNEL) > CHANNEL_TOLERANCE:
            problems.append(f"channel of {channel:.2f} um between {west.getName()} and {east.getName()}")
    if banks:
        row = microns(banks[-1].getBBox().xMax() - banks[0].getBBox().xMin(), block)
        detail = f"8 banks in four facing pairs along the south edge, row {row:.1f} um"
    else:
        detail = ""
    record("window banks", not problems, "; ".join(problems) or detail)

    vectors = sorted(macros_of(block, VECTOR_BANK), key=lambda inst: inst.getBBox().yMin())
    problems = []
    if len(vectors) != 2:
        problems.append(f"{len(vectors)} vector banks, not 2")
    for inst in vectors:
        if inst.getOrient() != "R0":
            problems.append(f"{inst.getName()} is {inst.getOrient()}, not R0 with pins facing west")
        if core.xMax() - inst.getBBox().xMax() >= site:
            problems.append(f"{inst.getName()} is not on the east edge of the core")
    if len(vectors) == 2:
        lower, upper = vectors
        if lower.getBBox().xMin() != upper.getBBox().xMin() or lower.getBBox().yMax() > upper.getBBox().yMin():
            problems.append("vector banks are not stacked one above the other")
    record("vector banks", not problems, "; ".join(problems) or "2 banks stacked at the east edge, R0")

    outside = [inst.getName() for inst in banks + vectors
               if inst.getBBox().xMin() < core.xMin() or inst.getBBox().yMin() < core.yMin()
               or inst.getBBox().xMax() > core.xMax() or inst.getBBox().yMax() > core.yMax()]
    record("macros in core", not outside, ", ".join(outside) or "10 macros inside the core")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def pin_side(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


def check_pins(block):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    span = CLOCK_SPAN * block.getDbUnitsPerMicron()
    problems = []
    counted = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        rule = next((rule for rule in PIN_SIDES if pattern_match(rule[0], name)), None)
        if rule is None:
            problems.append(f"{name} has no side")
            continue
        if bterm.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            problems.append(f"{name} is not placed")
            continue
        _, side, part = rule
        found = pin_side(block, bterm)
        centre = (bterm.getBBox().xMin() + bterm.getBBox().xMax()) / 2
        if found != side:
            problems.append(f"{name} is on the {found} edge, not {side}")
        elif part == "west half" and centre > middle:
            problems.append(f"{name} is in the east half")
        elif part == "east half" and centre < middle:
            problems.append(f"{name} is in the west half")
        elif part == "centre" and abs(centre - middle) > span:
            problems.append(f"{name} is {microns(abs(centre - middle), block):.1f} um off the centre")
        counted += 1
    record("pin sides", not problems,
           "; ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else "")
           if problems else f"{counted} ports on their interface's side")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_lockup(inst):
    return inst.getMaster().getName().startswith("DLL")


def is_repeater(inst):
    return re.match(r"(BUF|HB|INV)", inst.getMaster().getName()) is not None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def clock_port(inst):
    """Clock port that reaches the instance's clock pin, through gates and buffers."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        source = driver.getInst()
        pin = "CLK" if source.getMaster().getName().startswith("ICG") else "A"
        iterm = source.findITerm(pin)
        net = iterm.getNet() if iterm is not None else None
    return None


def next_links(net):
    """Scan inputs, lockup latches and scan outputs fed by a net, through repeaters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if is_scan_flop(inst) and pin == "SI":
                found.append(("flop", inst))
            elif is_lockup(inst) and pin == "D":
                found.append(("lockup", inst))
            elif is_repeater(inst):
                pending.append(output_net(inst))
    return found


def check_scan(block):
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("DFF")]
    record("scan flops", not plain and bool(flops),
           f"{len(plain)} flops without scan, e.g. {plain[0]}" if plain
           else f"every flop is a scan flop ({len(flops)})")

    stitched = [inst for inst in flops if inst.findITerm("SI").getNet() is not None]
    if not stitched:
        record("scan chains", False, "chains are not stitched")
        return

    lengths = []
    visited = set()
    problems = []
    for index in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            problems.append(f"scan_in[{index}] is not connected")
            continue
        net = port.getNet()
        length = 0
        domain = None
        ended = False
        while True:
            links = next_links(net)
            if len(links) != 1:
                problems.append(f"chain {index} forks or breaks after {length} flops")
                break
            kind, item = links[0]
            if kind == "port":
                if item.getName() != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {item.getName()}")
                ended = True
                break
            if item.getId() in visited:
                problems.append(f"chain {index} reaches {item.getName()} a second time")
                break
            visited.add(item.getId())
            if kind == "lockup":
                domain = None
                net = item.findITerm("Q").getNet()
                continue
            flop_domain = clock_port(item)
            if domain is not None and flop_domain != domain:
                problems.append(f"chain {index} passes from {domain} to {flop_domain} "
                                f"at {item.getName()} without a lockup latch")
            domain = flop_domain
            length += 1
            net = item.findITerm("QN").getNet()
        if ended:
            lengths.append(length)

    missing = len(flops) - sum(lengths)
    if missing:
        problems.append(f"{missing} scan flops are in no chain")
    if len(lengths) == SCAN_CHAINS and min(lengths) > 0:
        balance = max(lengths) / min(lengths) - 1
        if balance > CHAIN_BALANCE:
            problems.append(f"chains differ by {100 * balance:.1f}%")
    record("scan chains", not problems and len(lengths) == SCAN_CHAINS,
           "; ".join(problems[:6]) if problems
           else f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

def tcl_setting(text, name):
    match = re.search(rf"^set\s+{name}\s+\{{([^}}]*)\}}", text, re.M)
    return match.group(1).split() if match else None


def check_layers(block, config):
    text = open(config).read()
    signal = tcl_setting(text, "signal_layers")
    clock = tcl_setting(text, "clock_layers")
    power = tcl_setting(text, "power_layers")
    problems = []
    for label, layers in (("signal", signal), ("clock", clock)):
        if layers is None:
            problems.append(f"no {label}_layers setting")
        elif layers[-1] != SIGNAL_TOP_LAYER or not all(re.fullmatch(r"M[1-7]", layer) for layer in layers):
            problems.append(f"{label} layers {'-'.join(layers)} leave M1 to {SIGNAL_TOP_LAYER}")
    if power is None or tuple(power) != POWER_LAYERS:
        problems.append(f"power layers {power}, not {'-'.join(POWER_LAYERS)}")

    tech = block.getDb().getTech()
    top = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    if block.getMaxRoutingLayer() > top:
        problems.append(f"the database routes signals up to level {block.getMaxRoutingLayer()}")
    record("routing layers", not problems,
           "; ".join(problems) or f"signals {'-'.join(signal)}, clocks {'-'.join(clock)}, "
                                  f"power {'-'.join(power)}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of the placed asw")
    parser.add_argument("database", nargs="?", default="build/asw/place/asw_place.odb")
    parser.add_argument("--config", default="flow/config.tcl")
    options = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, options.database) is None:
        print(f"FLOORPLAN CHECK FAIL: cannot read {options.database}")
        return 1
    block = db.getChip().getBlock()

    check_utilization(block)
    check_keepouts(block)
    check_macros(block)
    check_pins(block)
    check_scan(block)
    check_layers(block, options.config)

    print(f"Floorplan check of {options.database}")
    for item, passed, detail in results:
        print(f"  {'pass' if passed else 'FAIL':4}  {item:15}  {detail}")
    failed = [item for item, passed, _ in results if not passed]
    print("FLOORPLAN CHECK " + ("FAIL: " + ", ".join(failed) if failed else "PASS"))
    return 1 if failed else 0


# openroad's Python turns any SystemExit, even a zero one, into a traceback
# and status 1, so the status is set directly
status = main()
sys.stdout.flush()
os._exit(status)
