# ============================================================================
# compare_wires.py -- nets whose wires differ between two databases
# ============================================================================

import argparse
import sys

import odb


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return ()
    shapes = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia()
                layer = via.getName() if via else "via"
            else:
                layer = box.getTechLayer().getName()
            shapes.append((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return tuple(sorted(shapes))


def open_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--touched", nargs="*", default=None,
                        help="files listing the nets that the change may reroute, one a line")
    arguments = parser.parse_args()

    before = open_block(arguments.before)
    after = open_block(arguments.after)
    touched = set()
    for path in arguments.touched or []:
        with open(path) as listing:
            touched |= {line.strip() for line in listing if line.strip()}

    same = changed = added = 0
    changed_clocks = []
    changed_untouched = []
    for net in after.getNets():
        if net.isSpecial():
            continue
        name = net.getName()
        old = before.findNet(name)
        if old is None:
            added += 1
            continue
        if wire_shapes(old) == wire_shapes(net):
            same += 1
            continue
        changed += 1
        if net.getSigType() == "CLOCK":
            changed_clocks.append(name)
        if arguments.touched is not None and name not in touched:
            changed_untouched.append(name)

    clock_nets = sum(1 for net in after.getNets() if net.getSigType() == "CLOCK")
    print(f"Signal nets: {same} with the same wires, {changed} with changed wires, {added} new")
    print(f"Clock nets: {clock_nets}, {len(changed_clocks)} with changed wires")
    for name in sorted(changed_clocks)[:20]:
        print(f"  clock net changed: {name}")
    failed = False
    if clock_nets == 0:
        failed = True
        print("WIRES CHECK FAIL: no net of the later database is marked as a clock net")
    if arguments.touched is not None:
        print(f"Nets changed outside the touched list: {len(changed_untouched)}")
        for name in sorted(changed_untouched)[:20]:
            print(f"  changed, not touched: {name}")
        untouched_clocks = [name for name in changed_clocks if name not in touched]
        if untouched_clocks:
            failed = True
            print(f"WIRES CHECK FAIL: {len(untouched_clocks)} untouched clock nets have changed wires")
    if not failed:
        print("WIRES CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    status = main()
    if status:
        raise SystemExit(status)
