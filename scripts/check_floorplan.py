import argparse
import re
import sys

import odb

UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.02
CHANNEL_UM = 110.0
SCAN_CHAINS = 10
SCAN_FLOP_AREA_UM2 = 63.5
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")

results = []


def report(key, passed, detail):
    results.append((key, passed, detail))


def make_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?+]?=\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


# the next scan input or scan_out port on a net, through the buffers, delay
# cells, lockup latches and scan_out gates on the chain; a scan input is
# taken before a buffer, because repair adds delay cells to the functional
# loads of the same flop. Timing repair may swap the scan_out gate's inputs
# (run 010, chain 9), so either input of that gate is followed
def scan_successor(net, visited):
    if net.getId() in visited:
        return None
    visited.add(net.getId())
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SCD":
            return iterm
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out["):
            return bterm
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if iterm.getMTerm().getName() in ("D", "A", "B") and re.match(r"sg13g2_(dll|buf|dlygate|and2)", master):
            output = iterm.getInst().findITerm("Q") or iterm.getInst().findITerm("X")
            if output is not None and output.getNet() is not None:
                found = scan_successor(output.getNet(), visited)
                if found is not None:
                    return found
    return None


def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer().getName())
        elif opcode == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer().getName())
        elif opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer().getName())
        opcode = decoder.next()
    return layers


def main():
    parser = argparse.ArgumentParser(description="run as: openroad -exit -no_init -python scripts/check_floorplan.py --odb ... --floorplan ... --config flow/config.mk")
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--floorplan", required=True, help="database at the end of the floorplan, for utilization")
    parser.add_argument("--config", required=True)
    parser.add_argument("--pending", action="append", default=[], help="key of a check that is allowed to fail")
    args = parser.parse_args()

    settings = make_settings(args.config)
    channel_um = float(settings.get("RTR_CHANNEL_UM", CHANNEL_UM))
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        print(f"FAIL read: cannot read {args.odb}")
        return 1
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = box(block.getCoreArea())
    die = box(block.getDieArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    row = block.getRows()[0]
    row_height = row.getSite().getHeight()
    site_width = row.getSite().getWidth()

    insts = list(block.getInsts())
    macros = sorted((i for i in insts if i.getMaster().isBlock()), key=lambda i: i.getBBox().yMin())
    cells = [i for i in insts if not i.getMaster().isBlock() and not i.getMaster().isFiller()]

    # utilization at the floorplan, with plain registers counted at their scan size until scan is inserted
    floorplan_db = odb.dbDatabase.create()
    if odb.read_db(floorplan_db, args.floorplan) is None:
        print(f"FAIL read: cannot read {args.floorplan}")
        return 1
    floorplan_insts = list(floorplan_db.getChip().getBlock().getInsts())
    floorplan_cells = [i for i in floorplan_insts if not i.getMaster().isBlock() and not i.getMaster().isFiller()]
    cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in floorplan_cells)
    macro_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in floorplan_insts if i.getMaster().isBlock())
    plain_flops = [i for i in floorplan_cells if i.getMaster().isSequential() and not i.getMaster().getName().startswith("sg13g2_sdf")]
    scan_growth = sum(SCAN_FLOP_AREA_UM2 * dbu * dbu - i.getMaster().getWidth() * i.getMaster().getHeight() for i in plain_flops)
    utilization = (cell_area + macro_area + max(scan_growth, 0)) / core_area
    report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{100 * utilization:.1f}% with {len(plain_flops)} registers at scan size "
           f"(cells {cell_area / dbu / dbu:.0f} um2, macros {macro_area / dbu / dbu:.0f} um2, core {core_area / dbu / dbu:.0f} um2), "
           f"target {100 * UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f} points")

    # sram column: eight macros against the east edge from the south edge, facing pairs, back to back
    problems = []
    orientations = []
    if len(macros) != 8:
        problems.append(f"{len(macros)} macros, 8 expected")
    xs = {m.getBBox().xMin() for m in macros}
    if len(xs) > 1:
        problems.append("macros are not in one column")
    if any((x - core[0]) % site_width or (m.getBBox().yMin() - core[1]) % row_height for x, m in ((m.getBBox().xMin(), m) for m in macros)):
        problems.append("macros off the site and row grid")
    for m in macros:
        b = box(m.getBBox())
        if core[2] - b[2] >= site_width or b[2] > core[2]:
            problems.append(f"{m.getName()} is not against the east edge of the core")
    if macros and macros[0].getBBox().yMin() - core[1] >= row_height:
        problems.append("the column does not start at the south edge of the core")
    channels = []
    for index, m in enumerate(macros):
        wanted = "MX" if index % 2 == 0 else "R0"
        orientations.append(f"{m.getName()}={m.getOrient()}")
        if m.getOrient() != wanted:
            problems.append(f"{m.getName()} is {m.getOrient()}, {wanted} expected")
        if index + 1 < len(macros):
            gap = macros[index + 1].getBBox().yMin() - m.getBBox().yMax()
            if index % 2 == 0:
                channels.append((m.getBBox().xMin(), m.getBBox().yMax(), core[2], macros[index + 1].getBBox().yMin()))
                if not channel_um * dbu <= gap < channel_um * dbu + row_height:
                    problems.append(f"channel above {m.getName()} is {gap / dbu:.2f} um")
            elif gap >= row_height or gap < 0:
                problems.append(f"pairs are {gap / dbu:.2f} um apart above {m.getName()}")
    orientation_problems = [p for p in problems if " is MX" in p or " is R0" in p or " is R" in p or " is M" in p]
    report("orientation", not orientation_problems, "; ".join(orientation_problems) or "lower MX, upper R0 in every pair")
    column_problems = [p for p in problems if p not in orientation_problems]
    report("column", not column_problems, "; ".join(column_problems) or
           f"x {min(xs) / dbu if xs else 0:.2f} um, top {macros[-1].getBBox().yMax() / dbu if macros else 0:.2f} um, "
           f"channels {', '.join(f'{(c[3] - c[1]) / dbu:.2f}' for c in channels)} um")

    # keep-outs: a channel holds its own banks' cells, cells whose every load is one of those cells or one of the
    # pair's SRAMs (ties, clock leaves and fanout buffers of the bank registers), cells that only those drive
    # (buffers of the read data on its way out), and antenna diodes on their nets, as flow/lift_off_macros.tcl has
    # it; no cell overlaps a macro
    prefixes = []
    for index in range(0, len(macros) - 1, 2):
        names = [m.getName().replace("\\", "") for m in macros[index:index + 2]]
        prefixes.append(tuple("/".join(n.split("/")[:-2]) + "/" for n in names))

    def channel_at(inst):
        b = box(inst.getBBox())
        # centres, because global placement is not legalized yet
        x, y = (b[0] + b[2]) // 2, (b[1] + b[3]) // 2
        return next((k for k, c in enumerate(channels) if c[0] <= x < c[2] and c[1] <= y < c[3]), None)

    owner = {}
    for inst in cells:
        name = inst.getName().replace("\\", "")
        for k, bank_prefixes in enumerate(prefixes):
            if name.startswith(bank_prefixes):
                owner[inst.getName()] = k
    bank_cells = len(owner)
    pending_cells = [(inst, channel_at(inst)) for inst in cells if inst.getName() not in owner]
    pending_cells = [(inst, k) for inst, k in pending_cells if k is not None]
    pair_macros = {k: {m.getName() for m in macros[2 * k:2 * k + 2]} for k in range(len(channels))}
    serving = 0
    changed = True
    while changed:
        changed = False
        left = []
        for inst, k in pending_cells:
            loads = [load.getInst() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None
                     and iterm.getNet().getSigType() not in ("POWER", "GROUND")
                     for load in iterm.getNet().getITerms() if load.getInst().getName() != inst.getName()]
            ports = any(iterm.getNet().getBTerms() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None)
            drivers = [driver.getInst() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None
                       and iterm.getNet().getSigType() not in ("POWER", "GROUND")
                       for driver in iterm.getNet().getITerms()
                       if driver.isOutputSignal() and driver.getInst().getName() != inst.getName()]
            driven_by_port = any(iterm.getNet().getBTerms() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None)
            # an antenna diode serves the channel of the SRAM pin or own cell on its net
            if inst.getMaster().getType() == "CORE_ANTENNACELL":
                others = [other.getInst().getName() for iterm in inst.getITerms() if iterm.getNet() is not None
                          and iterm.getNet().getSigType() not in ("POWER", "GROUND")
                          for other in iterm.getNet().getITerms() if other.getInst().getName() != inst.getName()]
                if any(owner.get(name) == k or name in pair_macros[k] for name in others):
                    owner[inst.getName()] = k
                    serving += 1
                    changed = True
                else:
                    left.append((inst, k))
                continue
            serves_loads = loads and not ports and all(owner.get(load.getName()) == k or load.getName() in pair_macros[k] for load in loads)
            serves_drivers = drivers and not driven_by_port and all(owner.get(d.getName()) == k or d.getName() in pair_macros[k] for d in drivers)
            if serves_loads or serves_drivers:
                owner[inst.getName()] = k
                serving += 1
                changed = True
            else:
                left.append((inst, k))
        pending_cells = left
    intruders = []
    own_in_place = 0
    for inst in cells:
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            intruders.append(f"{inst.getName()} unplaced")
            continue
        b = box(inst.getBBox())
        x, y = (b[0] + b[2]) // 2, (b[1] + b[3]) // 2
        centre = (x, y, x + 1, y + 1)
        if any(overlaps(centre, box(m.getBBox())) for m in macros):
            intruders.append(f"{inst.getName()} on a macro")
            continue
        k = channel_at(inst)
        if k is None:
            continue
        if owner.get(inst.getName()) == k:
            own_in_place += 1
        else:
            intruders.append(inst.getName())
    report("keepout", not intruders, f"{len(intruders)} cells in pin channels they do not serve or on a macro"
           + (f": {', '.join(intruders[:5])}" if intruders else "")
           + f"; {own_in_place} channel cells are their banks' own ({bank_cells} bank cells in all,"
           f" {serving} other cells whose loads or drivers are all their channel's bank cells or SRAMs)")

    # pin sides
    column_top = max((m.getBBox().yMax() for m in macros), default=core[3])
    column_west = min((m.getBBox().xMin() for m in macros), default=core[2])
    sides = {
        "north": re.compile(r"fab[012]_"),
        "west": re.compile(r"fab[345]_"),
        "east": re.compile(r"(loc_|apb_|pclk$|presetn$|irq$)"),
        "south": re.compile(r"(core_clk|rst_n|test_mode|scan_en|scan_in|scan_out)"),
    }
    misplaced = []
    centers = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        shape = box(bterm.getBBox())
        x, y = (shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2
        side = "north" if shape[3] >= die[3] else "south" if shape[1] <= die[1] else "east" if shape[2] >= die[2] else "west" if shape[0] <= die[0] else "inside"
        wanted = [s for s, p in sides.items() if p.match(name)]
        if side not in wanted:
            misplaced.append(f"{name} on {side}")
        elif side == "east" and y < column_top:
            misplaced.append(f"{name} beside the sram column")
        elif side == "south" and x > column_west:
            misplaced.append(f"{name} below the sram column")
        port = re.match(r"fab(\d)_", name)
        if port:
            centers.setdefault(int(port.group(1)), []).append(x if side == "north" else y)
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if shape.getTechLayer().getName() not in SIGNAL_LAYERS:
                    misplaced.append(f"{name} on {shape.getTechLayer().getName()}")
    mean = {port: sum(v) / len(v) for port, v in centers.items()}
    if len(mean) == 6 and not (mean[0] < mean[1] < mean[2] and mean[3] > mean[4] > mean[5]):
        misplaced.append("fabric ports out of order")
    report("pins", not misplaced, f"{len(misplaced)} misplaced" + (f": {', '.join(misplaced[:5])}" if misplaced else ""))

    # routing layers: flow setting, and no signal wire above Metal5
    high = []
    if settings.get("MAX_ROUTING_LAYER") != "Metal5":
        high.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for layer in wire_layers(wire):
            if layer.startswith("TopMetal"):
                high.append(f"{net.getName()} on {layer}")
    report("layers", not high, "; ".join(high[:5]) or "signals on Metal2 to Metal5")

    # scan chains: from scan_in[k] through scan flops to scan_out[k]
    scan_flops = [i for i in cells if i.getMaster().getName().startswith("sg13g2_sdf")]
    lengths = []
    for k in range(SCAN_CHAINS):
        bterm = block.findBTerm(f"scan_in[{k}]")
        length = 0
        ends = False
        net = bterm.getNet() if bterm else None
        visited = set()
        while net is not None:
            found = scan_successor(net, visited)
            if found is None:
                break
            if isinstance(found, odb.dbBTerm):
                ends = found.getName() == f"scan_out[{k}]"
                break
            length += 1
            output = found.getInst().findITerm("Q")
            net = output.getNet() if output else None
        lengths.append(length if ends else 0)
    if not scan_flops or not any(lengths):
        report("scan", False, "not present")
    else:
        even = min(lengths) > 0 and max(lengths) <= min(lengths) * 1.02 + 1
        report("scan", even and len(lengths) == SCAN_CHAINS,
               f"{SCAN_CHAINS} chains, lengths {lengths}, {len(scan_flops)} scan flops")

    # scan enable: every SCE pin of a scan flop reaches the scan_en port through buffers only, so that scan_en held
    # at 0 deselects every SCD input (the reason for the SCD false path in constraints/func.sdc)
    bad_enable = []
    for inst in scan_flops:
        iterm = inst.findITerm("SCE")
        net = iterm.getNet() if iterm else None
        steps = 0
        while net is not None and steps < 64:
            if any(b.getName() == "scan_en" for b in net.getBTerms()):
                break
            driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
            if driver is None or not re.match(r"sg13g2_(buf|dlygate)", driver.getInst().getMaster().getName()):
                net = None
                break
            source = driver.getInst().findITerm("A")
            net = source.getNet() if source else None
            steps += 1
        if net is None or steps >= 64:
            bad_enable.append(inst.getName())
    report("scan_enable", bool(scan_flops) and not bad_enable,
           f"{len(bad_enable)} of {len(scan_flops)} SCE pins not on scan_en through buffers"
           + (f": {', '.join(bad_enable[:3])}" if bad_enable else ""))

    failed = 0
    for key, passed, detail in results:
        if passed:
            state = "PASS"
            if key in args.pending:
                state = "FAIL"
                detail += " (listed as pending but passes)"
                failed += 1
        elif key in args.pending:
            state = "PENDING"
        else:
            state = "FAIL"
            failed += 1
        print(f"{state} {key}: {detail}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
