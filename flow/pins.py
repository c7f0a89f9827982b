# Pin placement by port group

import bisect
import re

import odb

# Per-lane retire and verdict fields, in their order within a lane group from the end that faces the
# common retire pins. The instruction, lane valid and address fields feed the port's steering and the
# tag macros' set index in the cycle they arrive, 470 ps after the clock; the other fields go to
# registers. Run rel5 had lane 0's instruction at the group's north end, 233 um up the west edge, and
# its decode there drove 177 um of wire to the steering logic by the tag macros (about 135 ps of the
# 49.5 ps setup miss at global route, rt_insn[3] to u_front.u_port.skid_any)
LANE_FIELDS = ["rt_insn", "rt_lane_valid", "rt_addr", "rt_redirect", "vd_commit", "rt_sdata",
               "rt_result", "rt_src2", "rt_src1", "rt_pc"]


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


def bus_widths(block):
    widths = {}
    for bterm in block.getBTerms():
        base, bit = split_name(bterm.getName())
        widths[base] = max(widths.get(base, 0), bit + 1)
    return widths


def group_of(name, settings):
    """Return the pin group of a port from the settings' name patterns."""
    for group, patterns in settings["pin_groups"].items():
        for pattern in patterns:
            if re.fullmatch(pattern, name):
                return group
    return None


def classify(block, settings):
    widths = bus_widths(block)
    lanes = widths.get("rt_lane_valid", 0)
    if lanes == 0:
        raise RuntimeError("no rt_lane_valid port, so the lane count is unknown")
    groups = {}
    unmatched = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        base, bit = split_name(name)
        group = group_of(base, settings)
        if group is None:
            unmatched.append(name)
            continue
        if group == "retire_lane":
            lane = bit // (widths[base] // lanes)
            group = "lane%d" % lane
        field = LANE_FIELDS.index(base) if base in LANE_FIELDS else 0
        groups.setdefault(group, []).append((field, base, bit, bterm))
    if unmatched:
        raise RuntimeError("ports in no pin group: %s" % " ".join(sorted(unmatched)[:20]))
    for group in groups:
        groups[group].sort(key=lambda item: (item[0], item[1], item[2]))
    return lanes, {group: [item[3] for item in items] for group, items in groups.items()}


def track_positions(block, layer, vertical_edge):
    grid = block.findTrackGrid(layer)
    positions = grid.getGridY() if vertical_edge else grid.getGridX()
    return sorted(positions)


def nearest_free(positions, target, used):
    index = bisect.bisect_left(positions, target)
    for step in range(len(positions)):
        for candidate in (index + step, index - step - 1):
            if 0 <= candidate < len(positions) and positions[candidate] not in used:
                return positions[candidate]
    raise RuntimeError("no free track near %d" % target)


def add_pin(block, bterm, layer, edge, position, settings):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    half = layer.getWidth() // 2
    depth = int(round(settings["pin_depth"] * dbu))
    for bpin in list(bterm.getBPins()):
        odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    if edge == "west":
        odb.dbBox_create(bpin, layer, die.xMin(), position - half, die.xMin() + depth, position + half)
    elif edge == "east":
        odb.dbBox_create(bpin, layer, die.xMax() - depth, position - half, die.xMax(), position + half)
    elif edge == "south":
        odb.dbBox_create(bpin, layer, position - half, die.yMin(), position + half, die.yMin() + depth)
    else:
        odb.dbBox_create(bpin, layer, position - half, die.yMax() - depth, position + half, die.yMax())
    bpin.setPlacementStatus("FIRM")


def spread(block, bterms, edge, layers, low, high, settings, used):
    """Spread pins evenly between low and high along an edge, alternating layers."""
    tech = block.getDb().getTech()
    vertical_edge = edge in ("west", "east")
    tracks = {name: track_positions(block, tech.findLayer(name), vertical_edge) for name in layers}
    count = len(bterms)
    # West and east edges run north to south in the group order
    for k, bterm in enumerate(bterms):
        fraction = (k + 0.5) / count
        target = high - fraction * (high - low) if vertical_edge else low + fraction * (high - low)
        name = layers[k % len(layers)]
        position = nearest_free(tracks[name], int(target), used.setdefault(name, set()))
        used[name].add(position)
        add_pin(block, bterm, tech.findLayer(name), edge, position, settings)


def place_pins(block, settings, columns):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    lanes, groups = classify(block, settings)
    used = {}

    # West edge: lanes from the north, the shared retire and verdict pins between the middle lanes.
    # A lane north of the common pins runs its fields in reverse, so that every lane's instruction
    # field lies at the end of its group nearest the middle of the edge
    north_lanes = ["lane%d" % lane for lane in range(lanes // 2)]
    order = north_lanes + ["retire_common"] + ["lane%d" % lane for lane in range(lanes // 2, lanes)]
    west = []
    for group in order:
        members = groups.get(group, [])
        west += list(reversed(members)) if group in north_lanes else members
    spread(block, west, "west", settings["pin_layers_horizontal"], core.yMin(), core.yMax(), settings, used)

    # North edge: L2 pins centred over the channel
    north = groups.get("l2", [])
    pitch = int(round(settings["pin_pitch"] * dbu))
    span = len(north) * pitch
    centre = sum(columns["channel_x"]) // 2
    high = min(core.xMax(), centre + span // 2)
    low = max(core.xMin(), high - span)
    spread(block, north, "north", settings["pin_layers_vertical"], low, high, settings, used)

    # South edge: configuration, test and reset pins, then the clocks at the east corner
    clocks = groups.get("clock", [])
    clock_zone = int(round(settings["clock_zone"] * dbu))
    south = groups.get("config", []) + groups.get("test", []) + groups.get("reset", [])
    spread(block, south, "south", settings["pin_layers_vertical"], core.xMin(), core.xMax() - clock_zone,
           settings, used)
    # The core clock takes the easternmost slot
    clocks.sort(key=lambda bterm: bterm.getName() == "clk_core")
    spread(block, clocks, "south", [settings["clock_pin_layer"]], core.xMax() - clock_zone, core.xMax(),
           settings, used)

    for group in order + ["l2", "config", "test", "reset", "clock"]:
        members = groups.get(group, [])
        if members:
            print("pins: %-13s %4d pins" % (group, len(members)))
    return groups
