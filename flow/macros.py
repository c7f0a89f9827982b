# Macro columns

import re

import odb

DATA_MASTER = "fakeram7_128x64"
TAG_MASTER = "fakeram7_64x28"


def um(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def snap_down(value, grid):
    return (value // grid) * grid


def find_macros(block, master):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master),
                  key=lambda inst: inst.getName())


def index_pairs(insts, keys, sizes):
    """Return {inst: (major, minor)} from the names, or None if the names don't settle it."""
    found = {}
    for inst in insts:
        name = inst.getName()
        major = re.search(r"(?:%s)\D{0,3}?(\d+)" % keys[0], name)
        minor = re.search(r"(?:%s)\D{0,3}?(\d+)" % keys[1], name)
        if major and minor:
            found[inst] = (int(major.group(1)), int(minor.group(1)))
            continue
        # Take the last two numbers of the name
        numbers = [int(text) for text in re.findall(r"\d+", name)]
        if len(numbers) >= 2:
            found[inst] = (numbers[-2], numbers[-1])
    expected = {(major, minor) for major in range(sizes[0]) for minor in range(sizes[1])}
    if len(found) == len(insts) and set(found.values()) == expected:
        return found
    return None


def identify(block, master, keys, sizes, label):
    insts = find_macros(block, master)
    if len(insts) != sizes[0] * sizes[1]:
        raise RuntimeError("%d instances of %s, expected %d" % (len(insts), master, sizes[0] * sizes[1]))
    found = index_pairs(insts, keys, sizes)
    if found is None:
        # Fall back to name order when the indices can't be parsed
        print("macros: %s indices not found in the names, using name order" % label)
        found = {inst: (k // sizes[1], k % sizes[1]) for k, inst in enumerate(insts)}
    for inst, (major, minor) in sorted(found.items(), key=lambda item: item[1]):
        print("macros: %s (%d, %d) = %s" % (label, major, minor, inst.getName()))
    return {value: inst for inst, value in found.items()}


def set_keepout(inst, block, left, bottom, right, top):
    """Keep cells off the faces toward logic with hard blockages, one strip a face.

    An instance halo in OpenDB can't hold a wider left than right face, so strips are used.
    """
    box = inst.getBBox()
    strips = {
        "west": (box.xMin() - um(block, left), box.yMin(), box.xMin(), box.yMax()),
        "south": (box.xMin(), box.yMin() - um(block, bottom), box.xMax(), box.yMin()),
        "east": (box.xMax(), box.yMin(), box.xMax() + um(block, right), box.yMax()),
        "north": (box.xMin(), box.yMax(), box.xMax(), box.yMax() + um(block, top)),
    }
    for face, (x_low, y_low, x_high, y_high) in strips.items():
        if x_high > x_low and y_high > y_low:
            odb.dbBlockage_create(block, x_low, y_low, x_high, y_high)


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")


def place_columns(block, settings):
    core = block.getCoreArea()
    grid = um(block, settings["macro_y_grid"])
    halo = settings["halo"]
    channel = um(block, settings["channel_width"])

    data = identify(block, DATA_MASTER, ("bank|doubleword|dword|dw", "pair"), (8, 2), "data (doubleword, pair)")
    tags = identify(block, TAG_MASTER, ("copy|pipe", "way"), (2, 4), "tag (copy, way)")

    data_master = data[(0, 0)].getMaster()
    data_width = data_master.getWidth()
    data_height = data_master.getHeight()
    tag_width = tags[(0, 0)].getMaster().getWidth()
    tag_height = tags[(0, 0)].getMaster().getHeight()

    # Outer column flush with the core's east edge, inner column mirrored across the channel
    outer_x = core.xMax() - data_width
    inner_x = outer_x - channel - data_width
    tag_x = inner_x - tag_width
    # Stacked macros stand one step apart: the access to a macro's lowest M4 pin, just above its
    # edge, breaks spacing to the obstruction of a macro abutting below
    step = um(block, settings["macro_step"])
    pitch = data_height + step
    column_height = 8 * data_height + 7 * step
    bottom = core.yMin() + snap_down((core.dy() - column_height) // 2, grid)
    # Keep the tag stacks' meeting point on the grid too: with the steps, half a column is 93.96 um,
    # which put every tag pin half an M4 track off, and detailed routing of run rel3 ended with
    # 7,004 violations at the tag pins
    middle = bottom + snap_down(column_height // 2, grid)

    # Doubleword 0 at the north, pair 0 in the inner column, pair 1 in the outer one
    placed = []
    for (doubleword, pair), inst in data.items():
        y = bottom + (7 - doubleword) * pitch
        column = "inner" if pair == 0 else "outer"
        place(inst, inner_x if pair == 0 else outer_x, y, settings["orientation"][column])
        north = halo if doubleword == 0 else 0.0
        south = halo if doubleword == 7 else 0.0
        if column == "inner":
            set_keepout(inst, block, halo, south, halo, north)
        else:
            set_keepout(inst, block, halo, south, 0.0, north)
        placed.append((inst, column))

    # Keep cells out of the steps between stacked macros
    for doubleword in range(1, 8):
        y_low = bottom + (7 - doubleword) * pitch + data_height
        for x in (inner_x, outer_x):
            odb.dbBlockage_create(block, x, y_low, x + data_width, y_low + step)

    # Tag stacks: copy 0 above the middle, copy 1 below, way 0 at the top of each. Tags stand one
    # step apart too, and the stacks one step from each other: run rel4 ended detailed routing with
    # 7 spacing violations, each between a tag's lowest pin and the obstruction of the tag below
    tag_pitch = tag_height + step
    for (copy, way), inst in tags.items():
        stack_top = middle + step + 4 * tag_height + 3 * step if copy == 0 else middle
        y = stack_top - (way + 1) * tag_height - way * step
        place(inst, tag_x, y, settings["orientation"]["tag"])
        north = halo if way == 0 else 0.0
        south = halo if way == 3 else 0.0
        set_keepout(inst, block, halo, south, 0.0, north)
        placed.append((inst, "tag"))

    # Keep cells out of the steps between tags
    for copy in (0, 1):
        stack_bottom = middle + step if copy == 0 else middle - 4 * tag_height - 3 * step
        for gap in range(3):
            y_low = stack_bottom + gap * tag_pitch + tag_height
            odb.dbBlockage_create(block, tag_x, y_low, tag_x + tag_width, y_low + step)
    odb.dbBlockage_create(block, tag_x, middle, tag_x + tag_width, middle + step)

    for inst, column in placed:
        box = inst.getBBox()
        print("macros: %-5s %-6s %-2s at (%.3f, %.3f) %s" % (
            column, inst.getMaster().getName()[-6:], inst.getOrient(),
            box.xMin() / block.getDbUnitsPerMicron(), box.yMin() / block.getDbUnitsPerMicron(),
            inst.getName()))

    return {
        "outer_x": outer_x, "inner_x": inner_x, "tag_x": tag_x,
        "bottom": bottom, "top": bottom + column_height,
        "channel_x": (inner_x + data_width, outer_x),
    }


def block_channel_mouths(block, settings, columns):
    """Keep global placement off both ends of the channel, where its wires leave."""
    depth = um(block, settings["mouth_depth"])
    x_low, x_high = columns["channel_x"]
    for y_low, y_high in ((columns["top"], columns["top"] + depth),
                          (columns["bottom"] - depth, columns["bottom"])):
        # Soft, so that only global placement keeps out; a partial blockage here left
        # the legaliser without rows under the endcaps (DPL-0004)
        blockage = odb.dbBlockage_create(block, x_low, y_low, x_high, y_high)
        blockage.setSoft()
        print("macros: soft blockage over the channel mouth at y %.3f to %.3f" % (
            y_low / block.getDbUnitsPerMicron(), y_high / block.getDbUnitsPerMicron()))
