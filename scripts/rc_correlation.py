# ============================================================================
# rc_correlation.py -- routed estimate against extracted SPEF, layer RC fit
# ============================================================================

# Run by scripts/rc_correlation.tcl:
#   rc_correlation.py fit   --nets --lengths --layer-rc --estimated --extracted --report --out
#   rc_correlation.py check --nets --lengths --estimated --extracted --report

import argparse
import re
import statistics
import sys
from collections import deque

import numpy

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
LENGTH_BUCKETS = (5.0, 20.0, 50.0, 100.0, 200.0)   # um of global route
FANOUT_BUCKETS = (1, 4, 16, 64)                    # sinks
WORST_NETS = 20
SLEW_LIMIT_PS = 320.0                              # max_transition of the library
CAP_UNITS = {"PF": 1e3, "FF": 1.0}                 # to fF
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}              # to ohm
VIA_RESISTANCE_TOLERANCE = 1e-9                    # ohm


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs from the OpenROAD session
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def read_nets(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2 or (len(fields) - 2) % 3:
                raise InputError(f"{path}: unparsed line: {line.strip()[:80]}")
            pins = {}
            for index in range(2, len(fields), 3):
                pins[plain(fields[index])] = (fields[index + 1], float(fields[index + 2]))
            nets[plain(fields[0])] = {"kind": fields[1], "pins": pins}
    if not nets:
        raise InputError(f"{path}: no nets")
    return nets


def read_lengths(path):
    routes = {"grt:": {}, "drt:": {}}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:2] != ["tool", "net"]:
            raise InputError(f"{path}: unexpected header {header[:4]}")
        columns = {name[:-3]: index for index, name in enumerate(header) if name.endswith("_wl")}
        for line in handle:
            fields = line.split()
            if len(fields) != len(header) or fields[0] not in routes:
                raise InputError(f"{path}: unparsed line: {line.strip()[:80]}")
            routes[fields[0]][plain(fields[1])] = {
                layer: float(fields[columns[layer]]) for layer in columns}
    return routes["grt:"], routes["drt:"]


def read_layer_rc(path):
    layers = {}
    vias = set()
    pattern = re.compile(r"^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)"
                         r"(?:\s+-capacitance\s+(\S+))?")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            kind, layer, resistance, capacitance = match.groups()
            if kind == "layer" and layer in LAYERS:
                layers[layer] = (float(resistance), float(capacitance))
            elif kind == "via":
                vias.add(float(resistance) * 1e3)
    missing = [layer for layer in LAYERS if layer not in layers]
    if missing:
        raise InputError(f"{path}: no set_layer_rc for {' '.join(missing)}")
    return layers, vias


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

def spef_nets(path):
    """Yields each D_NET as name, total cap (fF), node caps, resistors and pins."""
    names = {}
    cap_scale = res_scale = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * CAP_UNITS[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * RES_UNITS[unit.upper()]
                continue
            if line == "*NAME_MAP":
                section = "names"
                continue
            if line.startswith("*D_NET"):
                if cap_scale is None or res_scale is None:
                    raise InputError(f"{path}: D_NET ahead of the units")
                fields = line.split()
                net = {"name": resolve(fields[1], names), "cap": float(fields[2]) * cap_scale,
                       "node_caps": {}, "resistors": [], "pins": {}}
                section = None
                continue
            if line in ("*CONN", "*CAP", "*RES"):
                section = line
                continue
            if line == "*END":
                if net is None:
                    raise InputError(f"{path}: *END outside a net")
                yield net
                net = None
                section = None
                continue
            if section == "names":
                if line.startswith("*") and not line.startswith("*PORTS"):
                    key, value = line.split(None, 1)
                    names[key] = value
                    continue
                section = None
            if net is None:
                continue
            fields = line.split()
            if section == "*CONN":
                if fields[0] not in ("*I", "*P") or len(fields) < 3:
                    raise InputError(f"{path}: unparsed line: {line[:80]}")
                net["pins"][node_key(fields[1], names)] = fields[2]
            elif section == "*CAP":
                if len(fields) not in (3, 4):
                    raise InputError(f"{path}: unparsed line: {line[:80]}")
                node = node_key(fields[1], names)
                net["node_caps"][node] = net["node_caps"].get(node, 0.0) + float(fields[-1]) * cap_scale
            elif section == "*RES":
                if len(fields) != 4:
                    raise InputError(f"{path}: unparsed line: {line[:80]}")
                net["resistors"].append((node_key(fields[1], names), node_key(fields[2], names),
                                         float(fields[3]) * res_scale))
            else:
                raise InputError(f"{path}: unparsed line: {line[:80]}")
    if net is not None:
        raise InputError(f"{path}: net {net['name']} has no *END")


def resolve(token, names):
    if token.startswith("*"):
        if token not in names:
            raise InputError(f"name {token} is not in the name map")
        return plain(names[token])
    return plain(token)


def node_key(token, names):
    if ":" in token:
        prefix, suffix = token.rsplit(":", 1)
        return resolve(prefix, names) + ":" + suffix
    return resolve(token, names)


def measure(net, design_net, via_values):
    """Total cap, total and via resistance, worst sink path resistance and Elmore delay."""
    loads = {}
    root = None
    for pin, (direction, cap) in design_net["pins"].items():
        key = pin.rsplit("/", 1)
        key = ":".join(key) if len(key) == 2 else pin
        if direction == "O":
            root = key
        else:
            loads[key] = cap

    total_r = sum(value for _, _, value in net["resistors"])
    via_r = sum(value for _, _, value in net["resistors"]
                if any(abs(value - via) < VIA_RESISTANCE_TOLERANCE for via in via_values))
    result = {"cap": net["cap"], "res": total_r, "via_res": via_r,
              "path_res": None, "delay": None, "unreached": 0, "loop": False}
    if root is None or not loads:
        return result

    neighbours = {}
    for first, second, value in net["resistors"]:
        neighbours.setdefault(first, []).append((second, value))
        neighbours.setdefault(second, []).append((first, value))
    parent = {root: (None, 0.0)}
    order = [root]
    queue = deque([root])
    while queue:
        node = queue.popleft()
        for other, value in neighbours.get(node, ()):
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
                queue.append(other)
            elif parent[node][0] != other:
                result["loop"] = True

    downstream = {node: net["node_caps"].get(node, 0.0) + loads.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {root: 0.0}
    path = {root: 0.0}
    for node in order[1:]:
        above, value = parent[node]
        delay[node] = delay[above] + value * downstream[node] * 1e-3
        path[node] = path[above] + value

    reached = [sink for sink in loads if sink in delay]
    result["unreached"] = len(loads) - len(reached)
    if reached:
        result["path_res"] = max(path[sink] for sink in reached)
        result["delay"] = max(delay[sink] for sink in reached)
    return result


def measure_file(path, nets, via_values):
    measured = {}
    for net in spef_nets(path):
        if net["name"] in nets:
            measured[net["name"]] = measure(net, nets[net["name"]], via_values)
    if not measured:
        raise InputError(f"{path}: no net matches the design")
    return measured


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def dominant_layer(lengths):
    layer = max(LAYERS, key=lambda name: lengths.get(name, 0.0))
    return layer if lengths.get(layer, 0.0) > 0 else "none"


def length_bucket(length):
    lower = 0.0
    for upper in LENGTH_BUCKETS:
        if length < upper:
            return f"{lower:g}-{upper:g} um"
        lower = upper
    return f">{lower:g} um"


def fanout_bucket(sinks):
    if sinks == 0:
        return "0"
    lower = 1
    for upper in FANOUT_BUCKETS:
        if sinks <= upper:
            return f"{lower}-{upper}" if upper > lower else f"{upper}"
        lower = upper + 1
    return f">{lower - 1}"


def bucket_order(label):
    return float(label.lstrip(">").split("-")[0].split()[0])


def ratio(numerator, denominator):
    return numerator / denominator if denominator > 0 else float("nan")


def median_ratio(pairs):
    values = [ext / est for ext, est in pairs if est and est > 0 and ext is not None]
    return statistics.median(values) if values else float("nan")


def table(rows, title, label_name, keys):
    lines = [title, ""]
    header = (f"{label_name:<12} {'Nets':>6} {'Est C (pF)':>11} {'Ext C (pF)':>11} {'C sum':>6} "
              f"{'C med':>6} {'R sum':>6} {'Rpath':>6} {'Delay':>6} {'D med':>6}")
    lines += [header, "-" * len(header)]
    for key in keys:
        group = rows.get(key)
        if not group:
            continue
        est_cap = sum(row["est"]["cap"] for row in group)
        ext_cap = sum(row["ext"]["cap"] for row in group)
        timed = [row for row in group if row["est"]["delay"] is not None and row["ext"]["delay"] is not None]
        lines.append(
            f"{key:<12} {len(group):>6} {est_cap / 1e3:>11.3f} {ext_cap / 1e3:>11.3f} "
            f"{ratio(ext_cap, est_cap):>6.3f} "
            f"{median_ratio([(row['ext']['cap'], row['est']['cap']) for row in group]):>6.3f} "
            f"{ratio(sum(row['ext']['res'] for row in group), sum(row['est']['res'] for row in group)):>6.3f} "
            f"{ratio(sum(row['ext']['path_res'] for row in timed), sum(row['est']['path_res'] for row in timed)):>6.3f} "
            f"{ratio(sum(row['ext']['delay'] for row in timed), sum(row['est']['delay'] for row in timed)):>6.3f} "
            f"{median_ratio([(row['ext']['delay'], row['est']['delay']) for row in timed]):>6.3f}")
    lines.append("")
    return lines


def compare(args, via_values):
    nets = read_nets(args.nets)
    global_route, detailed_route = read_lengths(args.lengths)
    estimated = measure_file(args.estimated, nets, via_values)
    extracted = measure_file(args.extracted, nets, set())

    rows = []
    skipped = {"no estimate": 0, "no extraction": 0, "estimate misses sinks": 0, "no global route": 0}
    for name, design_net in nets.items():
        if name not in estimated:
            skipped["no estimate"] += 1
            continue
        if name not in extracted:
            skipped["no extraction"] += 1
            continue
        if name not in global_route:
            skipped["no global route"] += 1
            continue
        if estimated[name]["unreached"]:
            skipped["estimate misses sinks"] += 1
            continue
        lengths = global_route[name]
        rows.append({"name": name, "kind": design_net["kind"], "est": estimated[name],
                     "ext": extracted[name], "grt": lengths,
                     "drt": detailed_route.get(name, {}),
                     "layer": dominant_layer(lengths),
                     "sinks": sum(1 for direction, _ in design_net["pins"].values() if direction == "I"),
                     "length": sum(lengths.get(layer, 0.0) for layer in LAYERS)})
    if not rows:
        raise InputError("no net has both an estimate and an extraction")
    if skipped["no extraction"]:
        raise InputError(f"{args.extracted}: {skipped['no extraction']} nets of the design are missing")

    loops = sum(1 for row in rows if row["ext"]["loop"])
    unreached = sum(1 for row in rows if row["ext"]["unreached"])
    lines = [f"Nets compared: {len(rows)} of {len(nets)}"]
    lines += [f"Nets left out, {reason}: {count}" for reason, count in skipped.items()]
    lines += [f"Extracted nets with a resistor loop (tree taken): {loops}",
              f"Extracted nets with a sink off the RC tree: {unreached}", "",
              "Ratios are extracted over estimated. Sum: over the group's totals. Med: median of",
              "the nets. C is the total net capacitance, R the sum of resistors, Rpath the",
              "resistance from driver to the farthest sink, Delay the worst Elmore delay of a",
              "sink with the pin loads.", ""]

    for kind in ("signal", "clock"):
        chosen = [row for row in rows if row["kind"] == kind]
        by_layer, by_length, by_fanout = {}, {}, {}
        for row in chosen:
            by_layer.setdefault(row["layer"], []).append(row)
            by_length.setdefault(length_bucket(row["length"]), []).append(row)
            by_fanout.setdefault(fanout_bucket(row["sinks"]), []).append(row)
        lines += table(by_layer, f"{kind.capitalize()} nets by the layer carrying most global route",
                       "Layer", LAYERS + ("none",))
        lines += table(by_length, f"{kind.capitalize()} nets by global route length",
                       "Length", sorted(by_length, key=bucket_order))
        lines += table(by_fanout, f"{kind.capitalize()} nets by sink count",
                       "Sinks", sorted(by_fanout, key=bucket_order))

    timed = [row for row in rows if row["est"]["delay"] is not None and row["ext"]["delay"] is not None]
    timed.sort(key=lambda row: row["ext"]["delay"] - row["est"]["delay"], reverse=True)
    lines += [f"Nets whose worst Elmore delay is most underestimated", ""]
    header = (f"{'Net':<40} {'Kind':<6} {'Sinks':>5} {'GR um':>6} {'DR um':>6} {'Est C':>6} {'Ext C':>6} "
              f"{'Est Rp':>7} {'Ext Rp':>7} {'Est D':>6} {'Ext D':>6}")
    lines += [header, "-" * len(header)]
    for row in timed[:WORST_NETS]:
        lines.append(
            f"{row['name'][:40]:<40} {row['kind']:<6} {row['sinks']:>5} {row['length']:>6.1f} "
            f"{sum(row['drt'].get(layer, 0.0) for layer in LAYERS):>6.1f} "
            f"{row['est']['cap']:>6.2f} {row['ext']['cap']:>6.2f} {row['est']['path_res']:>7.0f} "
            f"{row['ext']['path_res']:>7.0f} {row['est']['delay']:>6.1f} {row['ext']['delay']:>6.1f}")
    lines += ["", "C in fF, Rp (driver to farthest sink) in ohm, D (worst Elmore delay) in ps", ""]

    lines += ["Routed length by layer (um), global against detailed", ""]
    lines.append(f"{'Layer':<6} {'Global':>10} {'Detailed':>10} {'Ratio':>6}")
    for layer in LAYERS:
        global_length = sum(row["grt"].get(layer, 0.0) for row in rows)
        detailed_length = sum(row["drt"].get(layer, 0.0) for row in rows)
        lines.append(f"{layer:<6} {global_length:>10.0f} {detailed_length:>10.0f} "
                     f"{ratio(detailed_length, global_length):>6.3f}")
    lines.append("")
    return rows, lines


# ----------------------------------------------------------------------------
# Layer fit
# ----------------------------------------------------------------------------

def layer_shares(row, per_um, wire_total):
    """Splits an estimated wire quantity over the layers in proportion to length times unit value."""
    weights = [row["grt"].get(layer, 0.0) * per_um[layer] for layer in LAYERS]
    total = sum(weights)
    if total <= 0:
        return None
    return [wire_total * weight / total for weight in weights]


def fit_scales(rows, per_um, quantity):
    matrix, target = [], []
    for row in rows:
        if quantity == "cap":
            shares = layer_shares(row, per_um, row["est"]["cap"])
            measured = row["ext"]["cap"]
        else:
            wire = row["est"]["res"] - row["est"]["via_res"]
            shares = layer_shares(row, per_um, wire)
            measured = row["ext"]["res"] - row["est"]["via_res"]
        if shares is None:
            continue
        matrix.append(shares)
        target.append(measured)
    matrix = numpy.array(matrix)
    target = numpy.array(target)
    scales = numpy.linalg.lstsq(matrix, target, rcond=None)[0]
    if not numpy.all(numpy.isfinite(scales)) or numpy.any(scales <= 0):
        raise InputError(f"{quantity} fit gave scales {scales}, which cannot be a layer RC")
    return dict(zip(LAYERS, scales)), len(target)


def fit(args):
    layer_rc, via_values = read_layer_rc(args.layer_rc)
    rows, lines = compare(args, via_values)
    resistance = {layer: layer_rc[layer][0] for layer in LAYERS}
    capacitance = {layer: layer_rc[layer][1] for layer in LAYERS}

    fits = {}
    for kind in ("signal", "clock"):
        chosen = [row for row in rows if row["kind"] == kind]
        cap_scales, cap_nets = fit_scales(chosen, capacitance, "cap")
        res_scales, res_nets = fit_scales(chosen, resistance, "res")
        fits[kind] = (cap_scales, res_scales)
        lines += [f"Least-squares layer scales, {kind} nets ({cap_nets} with global route)", ""]
        lines.append(f"{'Layer':<6} {'C scale':>8} {'R scale':>8} {'R (kohm/um)':>12} {'C (fF/um)':>10}")
        for layer in LAYERS:
            lines.append(f"{layer:<6} {cap_scales[layer]:>8.3f} {res_scales[layer]:>8.3f} "
                         f"{resistance[layer] * res_scales[layer]:>12.5E} "
                         f"{capacitance[layer] * cap_scales[layer]:>10.5E}")
        lines.append("")

    # One layer RC serves both kinds, so the signal fit is taken and the
    # clock fit is reported beside it
    cap_scales, res_scales = fits["signal"]
    rc_lines = []
    for layer in LAYERS:
        rc_lines.append(f"set_layer_rc -layer {layer} -resistance {resistance[layer] * res_scales[layer]:.5E} "
                        f"-capacitance {capacitance[layer] * cap_scales[layer]:.5E}")

    # Placement estimates, per um of global route
    for kind in ("signal", "clock"):
        chosen = [row for row in rows if row["kind"] == kind and row["length"] > 0]
        length = sum(row["length"] for row in chosen)
        cap = sum(row["ext"]["cap"] for row in chosen) / length
        res = sum(row["ext"]["res"] - row["est"]["via_res"] for row in chosen) / length / 1e3
        rc_lines.append(f"set_wire_rc -{kind} -resistance {res:.5E} -capacitance {cap:.5E}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(rc_lines) + "\n")
    lines += ["Fitted layer RC", ""] + rc_lines + [""]
    finish(args.report, lines)


def check(args):
    _, lines = compare(args, set())
    finish(args.report, lines)


def read_slews(path):
    slews = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise InputError(f"{path}:{number}: expected a net and a slew")
            slews[fields[0]] = float(fields[1])
    if not slews:
        raise InputError(f"{path}: no nets")
    return slews


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def slew(args):
    nets = read_nets(args.nets)
    global_route, _ = read_lengths(args.lengths)
    estimated = read_slews(args.estimated)
    extracted = read_slews(args.extracted)
    missing = [name for name in estimated if name not in extracted]
    if missing:
        raise InputError(f"{args.extracted}: {len(missing)} nets have no extracted slew, first {missing[0]}")

    rows = []
    for name, est in estimated.items():
        ext = extracted[name]
        if est <= 0 or ext <= 0 or name not in nets:
            continue
        lengths = global_route.get(name, {})
        rows.append({"name": name, "est": est, "ext": ext,
                     "length": sum(lengths.get(layer, 0.0) for layer in LAYERS),
                     "sinks": sum(1 for direction, _ in nets[name]["pins"].values() if direction == "I")})
    if not rows:
        raise InputError("no net has a slew in both files")

    lines = [f"Signal nets compared: {len(rows)}", "",
             "Worst slew at a load of each net, SS, in ps. Ratios are extracted over estimated",
             "(global route with the fitted layer RC).", ""]
    for title, key, order in (("by global route length", lambda row: length_bucket(row["length"]), bucket_order),
                              ("by sink count", lambda row: fanout_bucket(row["sinks"]), bucket_order)):
        groups = {}
        for row in rows:
            groups.setdefault(key(row), []).append(row)
        header = f"{'Group':<12} {'Nets':>6} {'Med':>6} {'P90':>6} {'P99':>6} {'Max':>6} {'Ext>320':>8}"
        lines += [f"Slew ratio {title}", "", header, "-" * len(header)]
        for label in sorted(groups, key=order):
            ratios = [row["ext"] / row["est"] for row in groups[label]]
            over = sum(1 for row in groups[label] if row["ext"] > SLEW_LIMIT_PS)
            lines.append(f"{label:<12} {len(ratios):>6} {statistics.median(ratios):>6.3f} "
                         f"{quantile(ratios, 0.9):>6.3f} {quantile(ratios, 0.99):>6.3f} {max(ratios):>6.3f} {over:>8}")
        lines.append("")

    over = [row for row in rows if row["ext"] > SLEW_LIMIT_PS]
    lines.append(f"Nets over {SLEW_LIMIT_PS:.0f} ps extracted: {len(over)}")
    if over:
        needed = sorted(100.0 * (SLEW_LIMIT_PS / row["est"] - 1.0) for row in over)
        caught = {margin: sum(1 for value in needed if value <= margin) for margin in (0, 10, 20, 30, 40)}
        lines.append("Of these, caught by an estimate-based repair with a slew margin of: " +
                     ", ".join(f"{margin}%: {count}" for margin, count in caught.items()))
        lines.append(f"Margin that catches every one: {max(needed):.0f}%")
    lines += ["", "Nets whose slew is most underestimated", ""]
    header = f"{'Net':<48} {'Sinks':>5} {'GR um':>7} {'Est':>6} {'Ext':>6}"
    lines += [header, "-" * len(header)]
    for row in sorted(rows, key=lambda row: row["ext"] - row["est"], reverse=True)[:WORST_NETS]:
        lines.append(f"{row['name'][:48]:<48} {row['sinks']:>5} {row['length']:>7.1f} "
                     f"{row['est']:>6.1f} {row['ext']:>6.1f}")
    lines.append("")
    finish(args.report, lines)


def finish(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("fit", "check", "slew"))
    parser.add_argument("--nets", required=True)
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--estimated", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--layer-rc")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        if args.mode == "fit":
            if not args.layer_rc or not args.out:
                parser.error("fit needs --layer-rc and --out")
            fit(args)
        elif args.mode == "slew":
            slew(args)
        else:
            check(args)
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"rc_correlation: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
