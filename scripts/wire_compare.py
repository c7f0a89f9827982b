# Wire estimate against routed wires

import argparse
import gzip
import math
import os
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
UNITS = {"PF": 1e3, "FF": 1.0, "OHM": 1e-3, "KOHM": 1.0}


def progress(message):
    print("wire_compare: " + message, file=sys.stderr, flush=True)


def read_lengths(path):
    nets = {}
    with open(path) as handle:
        header = handle.readline().split()
        columns = {name: index for index, name in enumerate(header)}
        for line in handle:
            fields = line.split()
            if len(fields) != len(header):
                continue
            nets[fields[1]] = {
                "total": float(fields[columns["total_wl"]]),
                "pins": int(fields[columns["#pins"]]),
                "vias": int(fields[columns["#vias"]]),
                "layers": [float(fields[columns[layer + "_wl"]]) for layer in LAYERS],
            }
    progress("%d nets in %s" % (len(nets), path))
    return nets


# Give the nets that the routed side renamed (NAME_netN, where an instance is also called NAME) back
# their names, so that they meet their global routes
def restore_names(nets):
    for name in [name for name in nets if re.search(r"_net\d+$", name)]:
        original = re.sub(r"_net\d+$", "", name)
        if original not in nets:
            nets[original] = nets.pop(name)
    return nets


def unescape(name):
    return name.replace("\\", "")


# Read each net's total, ground and coupling capacitance (fF), resistor sum (kohm) and drivers
def read_spef(path):
    opener = gzip.open if path.endswith(".gz") else open
    nets = {}
    name_map = {}
    cap_unit = 1.0
    res_unit = 1.0
    section = None
    net = None
    with opener(path, "rt") as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                cap_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif line.startswith("*R_UNIT"):
                fields = line.split()
                res_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = unescape(name_map.get(fields[1], fields[1]))
                net = nets[name] = {"total": float(fields[2]) * cap_unit, "ground": 0.0, "coupling": 0.0,
                                    "res": 0.0, "resistors": 0, "drivers": []}
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    name_map[fields[0]] = fields[1]
                elif fields:
                    section = None
            elif section == "conn" and line.startswith("*I"):
                fields = line.split()
                if fields[2] == "O":
                    instance, _, pin = fields[1].rpartition(":")
                    net["drivers"].append(unescape(name_map.get(instance, instance)) + "/" + pin)
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    net["ground"] += float(fields[2]) * cap_unit
                elif len(fields) == 4:
                    net["coupling"] += float(fields[3]) * cap_unit
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    net["res"] += float(fields[3]) * res_unit
                    net["resistors"] += 1
    progress("%d nets in %s" % (len(nets), path))
    return nets


# Solve the normal equations; a column of zeros gets zero
def least_squares(rows, targets):
    size = len(rows[0])
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    for row, target in zip(rows, targets):
        for i in range(size):
            if row[i] == 0.0:
                continue
            vector[i] += row[i] * target
            for j in range(size):
                matrix[i][j] += row[i] * row[j]
    used = [i for i in range(size) if matrix[i][i] > 0.0]
    reduced = [[matrix[i][j] for j in used] + [vector[i]] for i in used]
    count = len(used)
    for column in range(count):
        pivot = max(range(column, count), key=lambda r: abs(reduced[r][column]))
        reduced[column], reduced[pivot] = reduced[pivot], reduced[column]
        for r in range(count):
            if r != column:
                factor = reduced[r][column] / reduced[column][column]
                for c in range(column, count + 1):
                    reduced[r][c] -= factor * reduced[column][c]
    solution = [0.0] * size
    for position, i in enumerate(used):
        solution[i] = reduced[position][count] / reduced[position][position]
    return solution


# Fit each net's capacitance or resistance to its length by layer, vias and pins
def fit(nets, lengths, key, label):
    rows = []
    targets = []
    for name, wires in lengths.items():
        parasitics = nets.get(name)
        if parasitics is None or wires["total"] <= 0.0 or wires["pins"] < 2:
            continue
        value = parasitics["total"] if key == "cap" else 1e3 * parasitics["res"]
        rows.append(wires["layers"] + [float(wires["vias"]), float(wires["pins"])])
        targets.append(value)
    solution = least_squares(rows, targets)
    predicted = sum(sum(c * x for c, x in zip(solution, row)) for row in rows)
    total = sum(targets)
    residual = math.sqrt(sum((t - sum(c * x for c, x in zip(solution, row))) ** 2
                             for row, t in zip(rows, targets)) / len(rows))
    progress("%s fit on %d nets: sum %.1f, predicted %.1f, rms residual %.3f" % (label, len(rows), total, predicted, residual))
    return solution, len(rows), residual


def read_layer_rc(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            fields = [field.strip() for field in line.split("|")]
            if len(fields) == 3 and re.match(r"^M\d$", fields[0]):
                values[fields[0]] = (1e3 * float(fields[1]), float(fields[2]))
            elif len(fields) == 2 and re.match(r"^V\d$", fields[0]):
                values[fields[0]] = 1e3 * float(fields[1])
    return values


def layer_table(estimate_lengths, routed_lengths, estimate_spef, routed_spef, layer_rc, physical_c, physical_r,
                calibrated_c, calibrated_r):
    common = [name for name in estimate_lengths if name in routed_lengths and name in routed_spef
              and estimate_lengths[name]["pins"] >= 2]
    print("Nets compared: %d (both routed, two pins or more)" % len(common))
    print()
    print("Layer table (lengths in mm over the compared nets; R in ohm/um, C in fF/um)")
    print("%-6s %10s %10s %7s | %8s %8s %8s | %8s %8s %8s" % (
        "Layer", "global", "routed", "ratio", "R est", "R rcx", "R fit", "C est", "C rcx", "C fit"))
    for index, layer in enumerate(LAYERS):
        global_mm = sum(estimate_lengths[name]["layers"][index] for name in common) / 1e3
        routed_mm = sum(routed_lengths[name]["layers"][index] for name in common) / 1e3
        resistance, capacitance = layer_rc.get(layer, (0.0, 0.0))
        print("%-6s %10.2f %10.2f %7s | %8.2f %8.2f %8.2f | %8.4f %8.4f %8.4f" % (
            layer, global_mm, routed_mm, "%.3f" % (routed_mm / global_mm) if global_mm > 0 else "-",
            resistance, physical_r[index], calibrated_r[index], capacitance, physical_c[index], calibrated_c[index]))
    global_mm = sum(estimate_lengths[name]["total"] for name in common) / 1e3
    routed_mm = sum(routed_lengths[name]["total"] for name in common) / 1e3
    print("%-6s %10.2f %10.2f %7.3f" % ("all", global_mm, routed_mm, routed_mm / global_mm))
    global_vias = sum(estimate_lengths[name]["vias"] for name in common)
    routed_vias = sum(routed_lengths[name]["vias"] for name in common)
    print("Vias: global %d, routed %d (%.2f per net against %.2f)" % (
        global_vias, routed_vias, global_vias / len(common), routed_vias / len(common)))
    print("Via R (ohm): estimate V1-V3 %.1f, V4-V5 %.1f, V6-V7 %.1f; fit on the routed wires %.2f, "
          "fit on the global routes %.2f" % (layer_rc.get("V1", 0), layer_rc.get("V4", 0), layer_rc.get("V6", 0),
                                             physical_r[7], calibrated_r[7]))
    print("Per pin: C fit %.4f fF on the routed wires, %.4f fF on the global routes; R fit %.2f and %.2f ohm" % (
        physical_c[8], calibrated_c[8], physical_r[8], calibrated_r[8]))
    print()

    # Compare each net's totals
    estimate_c = sum(estimate_spef[name]["total"] for name in common if name in estimate_spef)
    routed_c = sum(routed_spef[name]["total"] for name in common)
    coupling = sum(routed_spef[name]["coupling"] for name in common)
    estimate_r = sum(estimate_spef[name]["res"] for name in common if name in estimate_spef)
    routed_r = sum(routed_spef[name]["res"] for name in common)
    print("Aggregate: C estimate %.1f pF, routed %.1f pF (%.3f; coupling %.0f%% of routed); "
          "R sum estimate %.1f Mohm, routed %.1f Mohm (%.3f)" % (
              estimate_c / 1e3, routed_c / 1e3, routed_c / estimate_c, 100.0 * coupling / routed_c,
              estimate_r / 1e3, routed_r / 1e3, routed_r / estimate_r))
    listed = sum(routed_spef[name]["ground"] + routed_spef[name]["coupling"] for name in common)
    print("Routed C listed by node %.1f pF against the nets' totals %.1f pF" % (listed / 1e3, routed_c / 1e3))
    ratios = sorted(routed_spef[name]["total"] / estimate_spef[name]["total"]
                    for name in common if name in estimate_spef and estimate_spef[name]["total"] > 0.05)
    if ratios:
        print("Per net C routed over estimate: median %.3f, 10%% %.3f, 90%% %.3f" % (
            ratios[len(ratios) // 2], ratios[len(ratios) // 10], ratios[9 * len(ratios) // 10]))
    detours = sorted(routed_lengths[name]["total"] / estimate_lengths[name]["total"]
                     for name in common if estimate_lengths[name]["total"] > 5.0)
    if detours:
        print("Per net length routed over global (nets over 5 um): median %.3f, 10%% %.3f, 90%% %.3f" % (
            detours[len(detours) // 2], detours[len(detours) // 10], detours[9 * len(detours) // 10]))
    print()


NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


# Split a report of paths into points and summary lines
def parse_reports(path):
    paths = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("wire_compare path "):
                start, _, end = line[len("wire_compare path "):].strip().partition(" -> ")
                current = paths[(start, end)] = {"start": start, "end": end, "points": [], "lines": {},
                                                 "required_section": False, "found": True}
                continue
            if current is None:
                continue
            if line.startswith("wire_compare not found") or line.startswith("No paths found"):
                current["found"] = False
                continue
            fields = line.split()
            if not fields:
                continue
            numbers = []
            while fields and NUMBER.match(fields[0]):
                numbers.append(float(fields.pop(0)))
            text = " ".join(fields)
            if text.startswith("data arrival time"):
                current["lines"]["arrival"] = numbers[-1]
                current["required_section"] = True
            elif text.startswith("data required time") and "required" not in current["lines"]:
                current["lines"]["required"] = numbers[-1]
            elif text.startswith("slack"):
                current["lines"]["slack"] = numbers[-1]
            elif text.startswith("library setup time"):
                current["lines"]["setup"] = numbers[0]
            elif text.startswith("clock reconvergence pessimism"):
                current["lines"]["crpr"] = numbers[0]
            elif text.startswith("clock uncertainty"):
                current["lines"]["uncertainty"] = numbers[0]
            elif text.startswith("input external delay") or text.startswith("output external delay"):
                current["lines"][text.split()[0] + "_delay"] = numbers[0]
            elif fields and fields[0] in "^v" and len(fields) >= 2 and numbers:
                point = {"pin": fields[1], "time": numbers[-1], "delay": numbers[-2] if len(numbers) >= 2 else 0.0,
                         "slew": numbers[-3] if len(numbers) >= 3 else 0.0,
                         "cap": numbers[-4] if len(numbers) >= 4 else None,
                         "capture": current["required_section"]}
                current["points"].append(point)
    return paths


# Split a path into launch, cells, wires, capture and setup
def split_path(path):
    points = [point for point in path["points"] if not point["capture"]]
    capture = [point for point in path["points"] if point["capture"]]
    start = path["start"]
    start_index = 0
    for index, point in enumerate(points):
        if point["pin"] == start or (start.find("/") < 0 and point["pin"] == start):
            start_index = index
            break
    # Count a register's clock-to-output delay as a cell's, from the time at its clock pin
    first = start_index + 1
    if start.find("/") >= 0 and start_index > 0 and points[start_index]["cap"] is not None:
        first = start_index
        start_index -= 1
    launch = points[start_index]["time"]
    cells = 0.0
    wires = 0.0
    for point in points[first:]:
        if point["cap"] is not None:
            cells += point["delay"]
        else:
            wires += point["delay"]
    capture_time = capture[-1]["time"] if capture else 0.0
    return {"launch": launch, "cells": cells, "wires": wires, "capture": capture_time,
            "setup": path["lines"].get("setup", 0.0), "crpr": path["lines"].get("crpr", 0.0),
            "slack": path["lines"].get("slack"), "points": points[first - 1:]}


def path_table(routed_path, estimate_path, count):
    routed = parse_reports(routed_path)
    estimate = parse_reports(estimate_path)
    rows = []
    for key, path in routed.items():
        other = estimate.get(key)
        if other is None or not other["found"] or not path["found"] or "slack" not in path["lines"] \
                or "slack" not in other["lines"]:
            continue
        rows.append((split_path(path), split_path(other), key))
    rows.sort(key=lambda row: row[0]["slack"])
    print("Worst %d routed setup paths at SS, each timed again on the estimate (ps)" % min(count, len(rows)))
    print("%8s %8s %7s | %7s %7s %7s %7s %7s | %s" % (
        "routed", "estimate", "diff", "launch", "cells", "wires", "capture", "setup", "endpoint"))
    totals = [0.0] * 6
    shown = rows[:count]
    for routed_split, estimate_split, key in shown:
        difference = [routed_split["slack"] - estimate_split["slack"],
                      routed_split["launch"] - estimate_split["launch"],
                      routed_split["cells"] - estimate_split["cells"],
                      routed_split["wires"] - estimate_split["wires"],
                      routed_split["capture"] - estimate_split["capture"],
                      routed_split["setup"] - estimate_split["setup"]]
        totals = [a + b for a, b in zip(totals, difference)]
        print("%8.1f %8.1f %7.1f | %7.1f %7.1f %7.1f %7.1f %7.1f | %s" % (
            routed_split["slack"], estimate_split["slack"], *difference, key[1]))
    if shown:
        print("%8s %8s %7.1f | %7.1f %7.1f %7.1f %7.1f %7.1f | mean of %d" % (
            "", "", *[total / len(shown) for total in totals], len(shown)))
    print("(diff = routed minus estimate slack; launch, cells and wires add to the arrival, capture and "
          "setup to the required time)")
    print()

    # Show each stage of the worst path
    for routed_split, estimate_split, key in rows[:3]:
        print("Stages of %s -> %s (routed against estimate: load fF, slew ps, delay ps)" % key)
        estimate_points = {point["pin"]: point for point in estimate_split["points"]}
        for point in routed_split["points"][1:]:
            other = estimate_points.get(point["pin"])
            if other is None:
                print("  %-60s not on the estimate's path" % point["pin"])
                continue
            load = ""
            if point["cap"] is not None and other["cap"] is not None:
                load = "%6.2f %6.2f" % (point["cap"], other["cap"])
            print("  %-60s %13s | %6.1f %6.1f | %6.1f %6.1f" % (
                point["pin"][-60:], load, point["slew"], other["slew"], point["delay"], other["delay"]))
        print()
    return rows


# Compare the nets that the worst routed paths drive, layer by layer
# List the nets that a set of routed paths drive, each once
def nets_of_paths(rows, estimate_lengths, routed_lengths, estimate_spef, routed_spef):
    driven = {}
    for name, parasitics in routed_spef.items():
        for driver in parasitics["drivers"]:
            driven[driver] = name
    nets = []
    for routed_split, _, _ in rows:
        for point in routed_split["points"]:
            name = driven.get(point["pin"])
            if name and name not in nets and name in estimate_lengths and name in routed_lengths \
                    and name in estimate_spef and estimate_lengths[name]["total"] > 0.0:
                nets.append(name)
    return nets


# Propose layer values from the nets of the routed paths below a slack: each layer's value of the
# estimate times the ratio of the routed wires' fit to the estimate's own fit on the same global
# lengths, so that the fit's bias cancels
def propose(rows, slack, layer_rc, estimate_lengths, routed_lengths, estimate_spef, routed_spef):
    chosen = [row for row in rows if row[0]["slack"] <= slack]
    nets = nets_of_paths(chosen, estimate_lengths, routed_lengths, estimate_spef, routed_spef)
    if len(nets) < 20:
        print("Too few nets (%d) on routed paths below %.1f ps to propose values" % (len(nets), slack))
        return
    selected = {name: estimate_lengths[name] for name in nets}
    routed_c, _, _ = fit(routed_spef, selected, "cap", "routed C on the paths' global lengths")
    estimate_c, _, _ = fit(estimate_spef, selected, "cap", "estimate C on the paths' global lengths")
    routed_r, _, _ = fit(routed_spef, selected, "res", "routed R on the paths' global lengths")
    estimate_r, _, _ = fit(estimate_spef, selected, "res", "estimate R on the paths' global lengths")
    print("Proposed values from %d nets of the %d routed paths below %.1f ps (R ohm/um, C fF/um)" % (
        len(nets), len(chosen), slack))
    print("%-6s %9s | %8s %7s %8s | %8s %7s %8s" % ("Layer", "global um", "R now", "ratio", "R new",
                                                   "C now", "ratio", "C new"))
    for index, layer in enumerate(LAYERS):
        length = sum(selected[name]["layers"][index] for name in nets)
        if length <= 0.0 or estimate_c[index] <= 0.0 or estimate_r[index] <= 0.0:
            continue
        resistance, capacitance = layer_rc.get(layer, (0.0, 0.0))
        r_ratio = routed_r[index] / estimate_r[index]
        c_ratio = routed_c[index] / estimate_c[index]
        print("%-6s %9.1f | %8.2f %7.3f %8.2f | %8.4f %7.3f %8.4f" % (
            layer, length, resistance, r_ratio, resistance * r_ratio, capacitance, c_ratio, capacitance * c_ratio))
    if estimate_r[7] > 0.0:
        print("Vias: R ratio %.3f" % (routed_r[7] / estimate_r[7]))
    print()


def path_nets(rows, estimate_lengths, routed_lengths, estimate_spef, routed_spef):
    nets = nets_of_paths(rows, estimate_lengths, routed_lengths, estimate_spef, routed_spef)
    if not nets:
        return
    print("Nets driven along the worst %d routed paths: %d" % (len(rows), len(nets)))
    print("%-6s %9s %9s %7s" % ("Layer", "global", "routed", "ratio"))
    for index, layer in enumerate(LAYERS):
        global_um = sum(estimate_lengths[name]["layers"][index] for name in nets)
        routed_um = sum(routed_lengths[name]["layers"][index] for name in nets)
        print("%-6s %9.1f %9.1f %7s" % (layer, global_um, routed_um,
                                       "%.3f" % (routed_um / global_um) if global_um > 0 else "-"))
    global_um = sum(estimate_lengths[name]["total"] for name in nets)
    routed_um = sum(routed_lengths[name]["total"] for name in nets)
    estimate_c = sum(estimate_spef[name]["total"] for name in nets)
    routed_c = sum(routed_spef[name]["total"] for name in nets)
    coupling = sum(routed_spef[name]["coupling"] for name in nets)
    estimate_r = sum(estimate_spef[name]["res"] for name in nets)
    routed_r = sum(routed_spef[name]["res"] for name in nets)
    print("%-6s %9.1f %9.1f %7.3f" % ("all", global_um, routed_um, routed_um / global_um))
    print("Vias: global %d, routed %d" % (sum(estimate_lengths[name]["vias"] for name in nets),
                                          sum(routed_lengths[name]["vias"] for name in nets)))
    print("C: estimate %.1f fF (%.4f fF/um of global route), routed %.1f fF (%.4f fF/um of routed wire, "
          "coupling %.0f%%), ratio %.3f" % (estimate_c, estimate_c / global_um, routed_c, routed_c / routed_um,
                                           100.0 * coupling / routed_c, routed_c / estimate_c))
    print("R sum: estimate %.0f ohm, routed %.0f ohm, ratio %.3f" % (1e3 * estimate_r, 1e3 * routed_r,
                                                                   routed_r / estimate_r))
    print()
    print("Nets with the largest C added by routing (fF; lengths um)")
    print("%-40s %7s %7s %7s %7s %6s %6s" % ("net", "C est", "C rcx", "global", "routed", "vias g", "vias r"))
    for name in sorted(nets, key=lambda n: routed_spef[n]["total"] - estimate_spef[n]["total"], reverse=True)[:12]:
        print("%-40s %7.2f %7.2f %7.1f %7.1f %6d %6d" % (
            name[-40:], estimate_spef[name]["total"], routed_spef[name]["total"], estimate_lengths[name]["total"],
            routed_lengths[name]["total"], estimate_lengths[name]["vias"], routed_lengths[name]["vias"]))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wires", required=True, help="folder written by scripts/wire_compare.tcl")
    parser.add_argument("--routed-wires", help="folder of the routed side, if not the same")
    parser.add_argument("--routed-spef", required=True)
    parser.add_argument("--paths", type=int, default=30)
    parser.add_argument("--fit-slack", type=float, default=-30.0, help="fit on routed paths below this slack (ps)")
    arguments = parser.parse_args()
    routed_dir = arguments.routed_wires or arguments.wires

    # Read the lengths and parasitics of both sides
    estimate_lengths = read_lengths(os.path.join(arguments.wires, "lengths_estimate.csv"))
    routed_lengths = restore_names(read_lengths(os.path.join(routed_dir, "lengths_routed.csv")))
    estimate_spef = read_spef(os.path.join(arguments.wires, "estimate_slow.spef"))
    routed_spef = restore_names(read_spef(arguments.routed_spef))
    layer_rc = read_layer_rc(os.path.join(arguments.wires, "layer_rc_estimate.txt"))

    # Fit the routed parasitics to routed and to global lengths
    physical_c, _, _ = fit(routed_spef, routed_lengths, "cap", "routed C on routed lengths")
    physical_r, _, _ = fit(routed_spef, routed_lengths, "res", "routed R on routed lengths")
    calibrated_c, _, _ = fit(routed_spef, estimate_lengths, "cap", "routed C on global lengths")
    calibrated_r, _, _ = fit(routed_spef, estimate_lengths, "res", "routed R on global lengths")
    estimate_c, _, _ = fit(estimate_spef, estimate_lengths, "cap", "estimate C on global lengths")

    layer_table(estimate_lengths, routed_lengths, estimate_spef, routed_spef, layer_rc, physical_c, physical_r,
                calibrated_c, calibrated_r)
    print("Check: the estimate's own C refit on global lengths: " + ", ".join(
        "%s %.4f" % (layer, value) for layer, value in zip(LAYERS, estimate_c)) +
        ", per via %.4f, per pin %.4f fF" % (estimate_c[7], estimate_c[8]))
    print()

    # Compare the worst paths
    rows = path_table(os.path.join(routed_dir, "report_routed.txt"),
                      os.path.join(arguments.wires, "report_estimate_on_routed.txt"), arguments.paths)
    path_nets(rows[:arguments.paths], estimate_lengths, routed_lengths, estimate_spef, routed_spef)
    propose(rows, arguments.fit_slack, layer_rc, estimate_lengths, routed_lengths, estimate_spef, routed_spef)


if __name__ == "__main__":
    main()
