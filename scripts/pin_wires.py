# ============================================================================
# pin_wires.py -- placement and wiring around one pin of a database
# ============================================================================

import argparse
import sys

import odb


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return []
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
                name = via.getName() if via else "via"
                shapes.append((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            else:
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(),
                               box.xMax(), box.yMax()))
    return shapes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# A via named VIAab joins Ma and Mb
def touches(pin_layer, shape_layer):
    if shape_layer == pin_layer:
        return True
    if shape_layer.upper().startswith("VIA") and len(shape_layer) >= 5 and pin_layer.startswith("M"):
        return pin_layer[1:] in (shape_layer[3], shape_layer[4])
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("pins", nargs="+")
    parser.add_argument("--before", help="database to compare the cell's place with")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    before = None
    if arguments.before:
        reference = odb.dbDatabase.create()
        odb.read_db(reference, arguments.before)
        before = reference.getChip().getBlock()

    for pin in arguments.pins:
        cell_name, term_name = pin.rsplit("/", 1)
        inst = block.findInst(cell_name)
        if inst is None:
            cell_name = cell_name.replace("\\", "")
            inst = block.findInst(cell_name)
        if inst is None:
            print(f"{pin}: no such cell")
            continue
        iterm = inst.findITerm(term_name)
        x, y = inst.getLocation()
        print(f"{pin}: cell {inst.getMaster().getName()} at ({x / dbu:.3f}, {y / dbu:.3f}) "
              f"{inst.getOrient()} {inst.getPlacementStatus()}")
        if before is not None:
            old = before.findInst(cell_name)
            if old is None:
                print("  not in the earlier database")
            else:
                ox, oy = old.getLocation()
                print(f"  earlier at ({ox / dbu:.3f}, {oy / dbu:.3f}) {old.getOrient()}, "
                      f"{old.getMaster().getName()}")

        pin_boxes = []
        for layer, rect in iterm.getGeometries():
            pin_boxes.append((layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
            print(f"  pin shape {layer.getName()} ({rect.xMin() / dbu:.3f}, {rect.yMin() / dbu:.3f}) "
                  f"({rect.xMax() / dbu:.3f}, {rect.yMax() / dbu:.3f})")
        for point in iterm.getPrefAccessPoints():
            px, py = point.getPoint()
            print(f"  preferred access point at offset ({px / dbu:.3f}, {py / dbu:.3f}) on "
                  f"{point.getLayer().getName()}")

        net = iterm.getNet()
        print(f"  net {net.getName() if net else 'none'}, "
              f"{'wired' if net is not None and net.getWire() is not None else 'no wires'}")
        for other in block.getNets():
            wire = other.getWire()
            if wire is None or other.isSpecial():
                continue
            for shape in wire_shapes(other):
                if any(touches(box[0], shape[0]) and overlaps(box[1:], shape[1:]) for box in pin_boxes):
                    owner = "its net" if net is not None and other.getName() == net.getName() else "other net"
                    print(f"  {owner} {other.getName()}: {shape[0]} ({shape[1] / dbu:.3f}, "
                          f"{shape[2] / dbu:.3f}) ({shape[3] / dbu:.3f}, {shape[4] / dbu:.3f})")



if __name__ == "__main__":
    main()
