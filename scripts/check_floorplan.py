# Floorplan and scan check

import argparse
import importlib.util
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "flow"))

ASPECT_TOLERANCE = 0.01
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

results = []


def record(name, passed, detail):
    results.append((name, passed, detail))
    status = {True: "PASS", False: "FAIL", None: "CANNOT RUN"}[passed]
    print("check_floorplan: %-10s %-22s %s" % (status, name, detail))


def merge(base, override):
    for key, value in override.items():
        if isinstance(value, dict) and isinstance(base.get(key), dict):
            merge(base[key], value)
        else:
            base[key] = value
    return base


def load_settings(path):
    spec = importlib.util.spec_from_file_location("floorplan_plan", os.path.join(ROOT, "flow", "floorplan.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    settings = module.SETTINGS
    if path:
        # Apply a JSON file of changes to the flow's plan
        with open(path) as handle:
            settings = merge(settings, json.load(handle))
        print("check_floorplan: plan changed by %s" % path)
    return settings


def read_block(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def is_fill_or_tap(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") or \
        master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def rect(inst):
    import odb
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_outline(floorplan, placed, settings):
    core = floorplan.getCoreArea()
    area = core.dx() * core.dy()
    used = 0
    for inst in floorplan.getInsts():
        master = inst.getMaster()
        if not is_fill_or_tap(master):
            used += master.getWidth() * master.getHeight()
    utilisation = used / area

    # Hold the core to the frozen outline; the utilisation it gives this netlist is reported
    width = microns(floorplan, core.dx())
    height = microns(floorplan, core.dy())
    frozen = abs(width - settings["core_width"]) < 0.054 and abs(height - settings["core_height"]) < 0.27
    record("outline", frozen,
           "core %.3f x %.3f um, frozen %.2f x %.2f um; %.2f%% utilisation at the floorplan, cells and "
           "macros over the core, taps aside (%.0f%% for the netlist frozen with it)"
           % (width, height, settings["core_width"], settings["core_height"], 100 * utilisation,
              100 * settings["utilisation"]))

    core = placed.getCoreArea()
    aspect = core.dy() / core.dx()
    record("aspect", core.dy() > core.dx() and abs(aspect - settings["aspect"]) <= ASPECT_TOLERANCE,
           "core %.2f x %.2f um, height over width %.3f (target %.2f +/- %.2f, long edge north-south)"
           % (microns(placed, core.dx()), microns(placed, core.dy()), aspect, settings["aspect"], ASPECT_TOLERANCE))


def pin_edge(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    edges = []
    if box.xMin() <= die.xMin():
        edges.append("west")
    if box.xMax() >= die.xMax():
        edges.append("east")
    if box.yMin() <= die.yMin():
        edges.append("south")
    if box.yMax() >= die.yMax():
        edges.append("north")
    return edges[0] if len(edges) == 1 else None


def check_pins(block, settings):
    import pins
    lanes, groups = pins.classify(block, settings)
    wrong = []
    unplaced = []
    high_layers = []
    top = LAYER_ORDER.index(settings["top_signal_layer"])
    for group, bterms in groups.items():
        side = settings["pin_sides"]["lane" if group.startswith("lane") else group]
        for bterm in bterms:
            if not list(bterm.getBPins()):
                unplaced.append(bterm.getName())
                continue
            edge = pin_edge(block, bterm)
            if edge != side:
                wrong.append("%s on %s, %s expected" % (bterm.getName(), edge, side))
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if LAYER_ORDER.index(box.getTechLayer().getName()) > top:
                        high_layers.append("%s on %s" % (bterm.getName(), box.getTechLayer().getName()))
    count = sum(len(bterms) for bterms in groups.values())
    record("pin sides", not wrong and not unplaced,
           "%d pins in %d groups; %d on a wrong edge%s; %d unplaced"
           % (count, len(groups), len(wrong), (" (" + "; ".join(wrong[:3]) + ")") if wrong else "", len(unplaced)))
    record("pin layers", not high_layers,
           "every pin at or below %s%s" % (settings["top_signal_layer"],
                                          "" if not high_layers else ": " + "; ".join(high_layers[:3])))

    # Lanes run from the north, the clocks sit at the south-east corner
    heights = []
    for lane in range(lanes):
        members = groups.get("lane%d" % lane, [])
        heights.append(sum(bterm.getBBox().yCenter() for bterm in members) / max(1, len(members)))
    record("lane order", all(heights[k] > heights[k + 1] for k in range(lanes - 1)),
           "mean pin height by lane: %s um" % ", ".join("%.1f" % microns(block, y) for y in heights))
    core = block.getCoreArea()
    zone = settings["clock_zone"] * block.getDbUnitsPerMicron()
    clocks = groups.get("clock", [])
    corner = [bterm.getName() for bterm in clocks if bterm.getBBox().xCenter() >= core.xMax() - zone]
    record("clock corner", len(clocks) == 2 and len(corner) == 2,
           "%s within %.2f um of the south-east corner" % (", ".join(corner) or "no clock pin", settings["clock_zone"]))


def check_macros(block, settings):
    import macros
    core = block.getCoreArea()
    grid = block.getDb().getTech().getManufacturingGrid()
    data = macros.find_macros(block, macros.DATA_MASTER)
    tags = macros.find_macros(block, macros.TAG_MASTER)
    if len(data) != 16 or len(tags) != 8:
        record("macro columns", None, "%d data and %d tag macros found, 16 and 8 expected" % (len(data), len(tags)))
        return {}
    width = data[0].getMaster().getWidth()
    tag_width = tags[0].getMaster().getWidth()
    channel = int(round(settings["channel_width"] * block.getDbUnitsPerMicron()))
    track_origin, _, track_step = block.findTrackGrid(block.getDb().getTech().findLayer("M4")).getGridPatternY(0)
    expected_x = {"outer": core.xMax() - width}
    expected_x["inner"] = expected_x["outer"] - channel - width
    expected_x["tag"] = expected_x["inner"] - tag_width
    columns = {"inner": [], "outer": [], "tag": []}
    problems = []
    for inst in data + tags:
        x = inst.getBBox().xMin()
        column = None
        for name, value in expected_x.items():
            if x == value and (name == "tag") == (inst in tags):
                column = name
        if column is None:
            problems.append("%s at x %.3f outside its column" % (inst.getName(), microns(block, x)))
            continue
        columns[column].append(inst)
        orient = inst.getOrient()
        if orient != settings["orientation"][column]:
            problems.append("%s is %s, %s planned" % (inst.getName(), orient, settings["orientation"][column]))
        location = inst.getLocation()
        if location[0] % grid or location[1] % grid:
            problems.append("%s off the manufacturing grid" % inst.getName())
        pin = inst.findITerm("addr_in[0]").getBBox()
        if (pin.yCenter() - track_origin) % track_step:
            problems.append("%s pins off the M4 tracks (addr_in[0] at y %.3f)" % (
                inst.getName(), microns(block, pin.yCenter())))
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append("%s is %s, not fixed" % (inst.getName(), inst.getPlacementStatus()))
    step = int(round(settings["macro_step"] * block.getDbUnitsPerMicron()))
    for name, members in columns.items():
        members.sort(key=lambda inst: inst.getBBox().yMin())
        gap = step
        for lower, upper in zip(members, members[1:]):
            if upper.getBBox().yMin() - lower.getBBox().yMax() != gap:
                problems.append("%s and %s are %.3f um apart, %.2f planned" % (
                    lower.getName(), upper.getName(),
                    microns(block, upper.getBBox().yMin() - lower.getBBox().yMax()), microns(block, gap)))
    if len(columns["inner"]) != 8 or len(columns["outer"]) != 8:
        problems.append("columns hold %d inner and %d outer data macros" % (len(columns["inner"]), len(columns["outer"])))

    # Pins must face the channel
    channel_low = expected_x["inner"] + width
    channel_high = expected_x["outer"]
    for inst in columns["inner"] + columns["outer"]:
        pin = inst.findITerm("addr_in[0]").getBBox().xCenter()
        if not channel_low - width // 2 <= pin <= channel_high + width // 2 or \
                abs(pin - (channel_low if inst in columns["inner"] else channel_high)) > width // 4:
            problems.append("%s pins at x %.3f do not face the channel" % (inst.getName(), microns(block, pin)))
    for inst in columns["tag"]:
        if inst.findITerm("addr_in[0]").getBBox().xCenter() > rect(inst).xCenter():
            problems.append("%s pins do not face west" % inst.getName())
    record("macro columns", not problems,
           "%d inner %s, %d outer %s, %d tag %s, stacked macros one step apart, pins toward the channel and west%s"
           % (len(columns["inner"]), settings["orientation"]["inner"], len(columns["outer"]),
              settings["orientation"]["outer"], len(columns["tag"]), settings["orientation"]["tag"],
              "" if not problems else ": " + "; ".join(problems[:4])))
    return columns


def check_keepouts(block, settings, columns):
    if not columns:
        record("keep-outs", None, "macro columns were not found")
        return
    halo = int(round(settings["halo"] * block.getDbUnitsPerMicron()))
    core = block.getCoreArea()
    macros_all = [inst for members in columns.values() for inst in members]
    boxes = [rect(inst) for inst in macros_all]

    def covered(x, y):
        return any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax() for box in boxes) or \
            not (core.xMin() <= x <= core.xMax() and core.yMin() <= y <= core.yMax())

    hard = [blockage.getBBox() for blockage in block.getBlockages()
            if not blockage.isSoft() and blockage.getMaxDensity() in (0, 100)]

    def blocked(x_low, y_low, x_high, y_high):
        return any(box.xMin() <= x_low and box.yMin() <= y_low and box.xMax() >= x_high and box.yMax() >= y_high
                   for box in hard)

    problems = []
    zones = []
    for inst, box in zip(macros_all, boxes):
        # A face toward logic has neither a macro nor the core edge right beyond it
        faces = {
            "west": (covered(box.xMin() - 1, box.yCenter()), (box.xMin() - halo, box.yMin(), box.xMin(), box.yMax())),
            "east": (covered(box.xMax() + 1, box.yCenter()), (box.xMax(), box.yMin(), box.xMax() + halo, box.yMax())),
            "south": (covered(box.xCenter(), box.yMin() - 1), (box.xMin(), box.yMin() - halo, box.xMax(), box.yMin())),
            "north": (covered(box.xCenter(), box.yMax() + 1), (box.xMin(), box.yMax(), box.xMax(), box.yMax() + halo)),
        }
        for face, (closed, zone) in faces.items():
            if closed:
                continue
            zones.append((face, box, zone))
            if not blocked(*zone):
                problems.append("%s %s face toward logic has no %.2f um keep-out"
                                % (inst.getName(), face, settings["halo"]))
    # No cell and no row may enter a keep-out beside a face toward logic
    intruders = []
    for face, box, zone in zones:
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                continue
            other = inst.getBBox()
            if other.xMin() < zone[2] and other.xMax() > zone[0] and other.yMin() < zone[3] and other.yMax() > zone[1]:
                intruders.append(inst.getName())
        if len(intruders) > 20:
            break
    rows_short = []
    minimum = settings["row_min_width"] * block.getDbUnitsPerMicron()
    for row in block.getRows():
        if row.getBBox().dx() < minimum:
            rows_short.append(row.getName())
    record("keep-outs", not problems and not intruders and not rows_short,
           "%d faces toward logic with a %.2f um hard keep-out; %d cells inside a keep-out%s; %d rows under %.0f um"
           % (len(zones), settings["halo"], len(intruders),
              (" (" + ", ".join(intruders[:3]) + ")") if intruders else "", len(rows_short),
              settings["row_min_width"]) + ("" if not problems else ": " + "; ".join(problems[:3])))


def source_through_buffers(net, depth=16):
    """Return the ITerm or BTerm that drives a net, looking back past buffers and inverters."""
    import scan_stitch
    for _ in range(depth):
        driver = scan_stitch.driver_of(net) if net is not None else None
        if driver is None or driver.__class__.__name__ == "dbBTerm":
            return driver
        master = driver.getInst().getMaster().getName()
        if not master.startswith(("BUF", "INV", "HB")):
            return driver
        net = driver.getInst().findITerm("A").getNet()
    return None


def check_scan(block, settings):
    import scan_stitch
    flops = [inst for inst in block.getInsts() if scan_stitch.SCAN_FLOP.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFF|DHL|DLL", inst.getMaster().getName())]
    if not flops:
        record("scan chains", None, "no scan flop in the database")
        return
    scan_en = block.findBTerm("scan_en")
    enable_net = scan_en.getNet() if scan_en is not None else None
    bad_enable = []
    successor = {}
    heads = {}
    for flop in flops:
        se = source_through_buffers(flop.findITerm("SE").getNet())
        if enable_net is None or se is None or se.__class__.__name__ != "dbBTerm" or se.getName() != "scan_en":
            bad_enable.append(flop.getName())
        source = source_through_buffers(flop.findITerm("SI").getNet())
        if source is None:
            continue
        if source.__class__.__name__ == "dbBTerm":
            heads[source.getName()] = flop
        elif source.getMTerm().getName() == "QN" and scan_stitch.SCAN_FLOP.match(source.getInst().getMaster().getName()):
            successor[source.getInst().getName()] = flop

    cache = {}
    chains = []
    seen = set()
    problems = []
    count = settings["scan_chains"]
    for index in range(count):
        head = heads.get("scan_in[%d]" % index)
        if head is None:
            problems.append("scan_in[%d] reaches no flop" % index)
            continue
        order = [head]
        while order[-1].getName() in successor and len(order) <= len(flops):
            order.append(successor[order[-1].getName()])
        out = block.findBTerm("scan_out[%d]" % index)
        tail = source_through_buffers(out.getNet()) if out is not None else None
        if tail is None or tail.__class__.__name__ == "dbBTerm" or tail.getInst() != order[-1]:
            problems.append("scan_out[%d] is not driven by the tail of its chain" % index)
        roots = set()
        for flop in order:
            if flop.getName() in seen:
                problems.append("%s is on two chains" % flop.getName())
            seen.add(flop.getName())
            roots.add(scan_stitch.clock_root(flop.findITerm("CLK").getNet(), cache))
        if len(roots) != 1:
            problems.append("chain %d mixes clocks %s" % (index, sorted(str(root) for root in roots)))
        chains.append((index, len(order), sorted(roots)[0][0] if roots else None))
    missing = len(flops) - len(seen)
    record("scan chains", not problems and missing == 0 and not bad_enable and not plain and len(chains) == count,
           "%d chains (%s flops), %d of %d scan flops on no chain, %d without scan_en on SE, %d plain flops%s"
           % (len(chains), ", ".join("%d:%s" % (length, root) for _, length, root in chains), missing, len(flops),
              len(bad_enable), len(plain), "" if not problems else ": " + "; ".join(problems[:3])))


def check_layers(block, settings):
    top = LAYER_ORDER.index(settings["top_signal_layer"])
    with open(os.path.join(ROOT, "flow", "common.tcl")) as handle:
        match = re.search(r"^set max_route_layer (\S+)", handle.read(), re.M)
    if match is None:
        record("route layers", None, "no max_route_layer in flow/common.tcl")
        return
    high = []
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        wired += 1
        for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
            layer = shape.getTechLayer()
            if layer is not None and layer.getName() in LAYER_ORDER and LAYER_ORDER.index(layer.getName()) > top:
                high.append(net.getName())
                break
    flow_ok = LAYER_ORDER.index(match.group(1)) <= top
    record("route layers", flow_ok and not high,
           "flow routes signals up to %s; %d routed signal nets, %d above %s%s"
           % (match.group(1), wired, len(high), settings["top_signal_layer"],
              "" if wired else " (no signal wires yet, so only the setting and the pins are checked)"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-dir", default=os.environ.get("FLOW_DIR", os.path.join(ROOT, "build", "flow")))
    parser.add_argument("--settings", help="JSON changes to the plan in flow/floorplan.py")
    parser.add_argument("--floorplan", default="2_floorplan.odb")
    parser.add_argument("--placed", default="3_4_place.odb")
    args = parser.parse_args()

    settings = load_settings(args.settings)
    paths = [os.path.join(args.flow_dir, name) for name in (args.floorplan, args.placed)]
    for path in paths:
        if not os.path.exists(path):
            record("inputs", None, "missing %s" % path)
            sys.exit(2)
    print("check_floorplan: reading %s and %s" % tuple(paths))
    floorplan = read_block(paths[0])
    placed = read_block(paths[1])

    checks = [
        ("outline", lambda: check_outline(floorplan, placed, settings)),
        ("pins", lambda: check_pins(placed, settings)),
        ("macros", lambda: check_keepouts(placed, settings, check_macros(placed, settings))),
        ("scan", lambda: check_scan(placed, settings)),
        ("layers", lambda: check_layers(placed, settings)),
    ]
    for name, check in checks:
        try:
            check()
        except Exception as error:
            record(name, None, "crashed: %s: %s" % (error.__class__.__name__, error))

    failed = [name for name, passed, _ in results if passed is False]
    unrun = [name for name, passed, _ in results if passed is None]
    print("check_floorplan: %d checks, %d failed, %d could not run" % (len(results), len(failed), len(unrun)))
    sys.exit(2 if unrun else 1 if failed else 0)


if __name__ == "__main__":
    main()
