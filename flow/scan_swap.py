# Scan flop swap

import os
import re
import sys

import odb
from openroad import Design, Tech

# Plain flop to scan twin; the Q-output flops get an inverter because every twin has only QN
TWINS = [
    (re.compile(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$"), "SDFHx{0}_ASAP7_75t_{1}", False),
    (re.compile(r"DFFHQx4_ASAP7_75t_(\w+)$"), "SDFHx4_ASAP7_75t_{0}", True),
    (re.compile(r"DFFLQNx(\d)_ASAP7_75t_(\w+)$"), "SDFLx{0}_ASAP7_75t_{1}", False),
    (re.compile(r"DFFLQx4_ASAP7_75t_(\w+)$"), "SDFLx4_ASAP7_75t_{0}", True),
]
UNSWAPPABLE = re.compile(r"DFFASR|DFF.*_ASAP7")


def twin_of(master_name):
    for pattern, template, inverted in TWINS:
        match = pattern.match(master_name)
        if match:
            return template.format(*match.groups()), inverted
    return None, False


def swap(block, db, inst, twin_name, inverted, scan_en):
    name = inst.getName()
    twin = db.findMaster(twin_name)
    if twin is None:
        raise SystemExit("scan_swap: no master %s for %s" % (twin_name, name))
    clock = inst.findITerm("CLK").getNet()
    data = inst.findITerm("D").getNet()
    output = inst.findITerm("Q" if inverted else "QN").getNet()
    location = inst.getLocation()
    orient = inst.getOrient()
    status = inst.getPlacementStatus()

    # Free the name, then build the twin under it
    odb.dbInst_destroy(inst)
    new = odb.dbInst_create(block, twin, name)
    new.setOrient(orient)
    new.setLocation(*location)
    if status != "NONE":
        new.setPlacementStatus(status)
    new.findITerm("CLK").connect(clock)
    new.findITerm("D").connect(data)
    new.findITerm("SE").connect(scan_en)

    # Restore Q through an inverter where the plain flop drove Q
    if inverted:
        inverted_net = odb.dbNet_create(block, name + "_qn")
        new.findITerm("QN").connect(inverted_net)
        inverter_master = db.findMaster(re.sub(r"^SDF[HL]x4", "INVx3", twin_name))
        inverter = odb.dbInst_create(block, inverter_master, name + "_qinv")
        inverter.findITerm("A").connect(inverted_net)
        inverter.findITerm("Y").connect(output)
        inverter.setLocation(*location)
        if status != "NONE":
            inverter.setPlacementStatus(status)
    elif output is not None:
        new.findITerm("QN").connect(output)
    return new


def main():
    flow_dir = os.environ.get("FLOW_DIR", "build/flow")
    source = os.path.join(flow_dir, sys.argv[1] if len(sys.argv) > 1 else "2_floorplan.odb")
    target = os.path.join(flow_dir, sys.argv[2] if len(sys.argv) > 2 else "3_0_swap.odb")
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    db = block.getDb()

    scan_en = block.findBTerm("scan_en")
    if scan_en is None or scan_en.getNet() is None:
        raise SystemExit("scan_swap: no scan_en port")
    scan_en = scan_en.getNet()

    # Swap every plain flop, keeping its name
    counts = {}
    refused = []
    for inst in list(block.getInsts()):
        master_name = inst.getMaster().getName()
        twin_name, inverted = twin_of(master_name)
        if twin_name is None:
            if UNSWAPPABLE.match(master_name):
                refused.append("%s (%s)" % (inst.getName(), master_name))
            continue
        swap(block, db, inst, twin_name, inverted, scan_en)
        key = "%s -> %s%s" % (master_name, twin_name, " + inverter" if inverted else "")
        counts[key] = counts.get(key, 0) + 1
    if refused:
        raise SystemExit("scan_swap: flops without a scan twin: %s" % ", ".join(refused[:10]))
    for key in sorted(counts):
        print("scan_swap: %6d %s" % (counts[key], key))
    print("scan_swap: %d flops swapped" % sum(counts.values()))

    design.writeDb(target)
    print("scan_swap: wrote %s" % target)


if __name__ == "__main__":
    main()
