# ============================================================================
# check_final.py -- skew, outline and Vt targets of the final asw
# ============================================================================

# Usage: python3 scripts/check_final.py [--build build/asw]

import argparse
import os
import subprocess
import sys
import tempfile

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

CORE_SKEW_PS = 80.0           # clk sinks, greater of the early and late spreads
SLVT_SHARE = 0.25             # of cells, fill, taps and decap aside
OUTLINE_UM = (195.48, 130.32) # die width and height frozen at RTL freeze
OUTLINE_TOLERANCE_UM = 0.001
DIE_ASPECT = 1.5              # die width over height, exactly
DIE_ASPECT_TOLERANCE = 1e-4
CORNERS = ("SS", "FF")

PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")

# ----------------------------------------------------------------------------
# Measurement in OpenROAD
# ----------------------------------------------------------------------------

# Prints one line for each clk register and SRAM clock pin (early and late
# arrival of the rising clk edge with the SDC's derates, ps), the count of unannotated
# drivers, then the die, the core and every instance's master and area.
# The SDC asks the timer for the mean clock arrival while it is read, so the
# parasitics are read again once it is in.
MEASURE = r"""
set timing_corners {%(corner)s}
source flow/setup.tcl
read_db %(database)s
read_spef -corner %(corner)s %(spef)s
set ::clock_tree_built 1
read_constraints func
read_spef -corner %(corner)s %(spef)s
report_parasitic_annotation -report_unannotated
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        puts "CLOCK_DRIVER [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
set sinks [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
# Write clocks of the register files are no register clock pins to the timer
foreach master $macro_masters {
  foreach inst [get_cells -hierarchical -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
}
dict for {name pin} $sinks {
  puts "SINK $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "DIE [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]"
puts "CORE [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  puts "INST [$master getName] [$master isBlock] $area"
}
puts "MEASURED"
"""


def measure(corner, database, spef):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(MEASURE % {"corner": corner, "database": database, "spef": spef})
    environment = dict(os.environ, NUM_CORES=os.environ.get("NUM_CORES", "4"))
    result = subprocess.run(["openroad", "-no_init", "-exit", script.name],
                            capture_output=True, text=True, env=environment)
    os.unlink(script.name)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "MEASURED" not in lines:
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise RuntimeError(f"OpenROAD measurement at {corner} did not finish")
    return lines


def parse(lines):
    sinks = {}
    instances = []
    clock_drivers = set()
    unannotated = {}
    section = None
    die = core = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if line.startswith("Found ") and "unannotated drivers" in line:
            section = "partial" if "partially" in line else "full"
            unannotated[section] = set()
        elif section and line.startswith(" ") and len(fields) == 1:
            unannotated[section].add(fields[0])
            continue
        else:
            section = None
        if fields[0] == "SINK":
            sinks[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "CLOCK_DRIVER":
            clock_drivers.add(fields[1])
        elif fields[0] == "DIE":
            die = (float(fields[1]), float(fields[2]))
        elif fields[0] == "CORE":
            core = (float(fields[1]), float(fields[2]))
        elif fields[0] == "INST":
            instances.append((fields[1], fields[2] == "1", float(fields[3])))
    if not sinks or die is None or core is None or not instances:
        raise RuntimeError("the measurement lacks sinks, die, core or instances")
    if set(unannotated) != {"full", "partial"} or not clock_drivers:
        raise RuntimeError("the measurement lacks the parasitic annotation report or the clock nets")
    missing = sorted(clock_drivers & (unannotated["full"] | unannotated["partial"]))
    if missing:
        raise RuntimeError(f"{len(missing)} clock net drivers lack parasitics, first {missing[0]}")
    return sinks, die, core, instances


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

results = []


def record(item, passed, detail):
    results.append((item, passed, detail))


def check_skew(corner, sinks):
    spreads = {}
    for column, timing in enumerate(("early", "late")):
        arrivals = {pin: times[column] for pin, times in sinks.items()}
        earliest = min(arrivals, key=arrivals.get)
        latest = max(arrivals, key=arrivals.get)
        spreads[timing] = (arrivals[latest] - arrivals[earliest], earliest, latest, arrivals)
    timing = max(spreads, key=lambda key: spreads[key][0])
    skew, earliest, latest, arrivals = spreads[timing]
    srams = sum(1 for pin in sinks if "u_macro" in pin)
    record(f"skew_{corner}", skew <= CORE_SKEW_PS,
           f"{skew:.1f} ps ({timing}; early {spreads['early'][0]:.1f}, late {spreads['late'][0]:.1f}) "
           f"over {len(sinks)} clk sinks ({srams} SRAMs), "
           f"earliest {earliest} {arrivals[earliest]:.1f} ps, latest {latest} {arrivals[latest]:.1f} ps, "
           f"limit {CORE_SKEW_PS:.0f} ps")


def check_outline(die):
    aspect = die[0] / die[1]
    passed = all(abs(measured - frozen) <= OUTLINE_TOLERANCE_UM
                 for measured, frozen in zip(die, OUTLINE_UM))
    passed = passed and abs(aspect - DIE_ASPECT) <= DIE_ASPECT_TOLERANCE
    record("outline", passed,
           f"die {die[0]:.2f} x {die[1]:.2f} um (aspect {aspect:.4f}) against "
           f"{OUTLINE_UM[0]:.2f} x {OUTLINE_UM[1]:.2f} um at {DIE_ASPECT}")


def check_cells(core, instances, items):
    core_area = core[0] * core[1]
    used = sum(area for name, block, area in instances if not name.startswith(("FILLER", "DECAP")))
    cells = [name for name, block, area in instances
             if not block and not name.startswith(PHYSICAL_PREFIXES)]
    slvt = [name for name in cells if name.endswith("_ASAP7_75t_SL")]
    share = len(slvt) / len(cells)
    if "utilization" in items:
        record("utilization", used <= core_area,
               f"{100 * used / core_area:.1f}% of the core (cells, taps and macros)")
    if "slvt_share" in items:
        record("slvt_share", share <= SLVT_SHARE,
               f"{len(slvt)} of {len(cells)} cells ({100 * share:.1f}%), limit {100 * SLVT_SHARE:.0f}%")


def main():
    parser = argparse.ArgumentParser(description="Skew, outline and Vt check of the final asw")
    parser.add_argument("--build", default="build/asw")
    parser.add_argument("--items", default="skew,outline,utilization,slvt_share",
                        help="comma-separated items to check")
    options = parser.parse_args()
    items = options.items.split(",")
    unknown = set(items) - {"skew", "outline", "utilization", "slvt_share"}
    if unknown:
        print(f"FINAL CHECK FAIL: unknown items {sorted(unknown)}")
        return 1
    database = f"{options.build}/final/asw_final.odb"
    spef = f"{options.build}/final/asw_final.spef"
    for path in (database, spef):
        if not os.path.isfile(path):
            print(f"FINAL CHECK FAIL: {path} is missing")
            return 1

    try:
        for corner in CORNERS if "skew" in items else CORNERS[:1]:
            sinks, die, core, instances = parse(measure(corner, database, spef))
            if "skew" in items:
                check_skew(corner, sinks)
    except RuntimeError as error:
        print(f"FINAL CHECK FAIL: {error}")
        return 1
    if "outline" in items:
        check_outline(die)
    check_cells(core, instances, items)

    print(f"Final check of {database}")
    for item, passed, detail in results:
        print(f"  {'pass' if passed else 'FAIL':4}  {item:12}  {detail}")
    failed = [item for item, passed, _ in results if not passed]
    print("FINAL CHECK " + ("FAIL: " + ", ".join(failed) if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
