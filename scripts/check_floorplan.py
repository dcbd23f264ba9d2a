# ----------------------------------------------------------------------------
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import tomllib

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import MEMORY_MASTERS, load  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ============================================================================
# Targets
# ============================================================================

UTILIZATION = {"rsq_bank": 0.50, "rsq_cal": 0.52}
UTILIZATION_TOLERANCE = 0.01
MIN_HALO_UM = 1.0
FACING_STRIP_UM = 2.0
SPINE_PIN_REACH_UM = 76.0
CHANNEL_MAX_UM = 12.0
SPINE_MIN_UM = 80.0
CHAIN_PARAMETER = {"rsq_bank": "BANK_CHAINS", "rsq_cal": "CAL_CHAINS", "rsq_top": "TOP_CHAINS"}

PARTITION_ORIENT = {"u_bank0": "R0", "u_bank1": "R0", "u_cal": "R0", "u_bank2": "MY", "u_bank3": "MY"}
PARTITION_ORDER = ["u_bank0", "u_bank1", "u_cal", "u_bank2", "u_bank3"]

# Edges allowed for each interface, by the first pattern that matches
PIN_SIDES = {
    "rsq_bank": [
        (r"plane_", {"bottom"}),
        (r"(rx_|wr_|rd_|fs_|ev_|clk$|rst_n$|scan_|bank_id)", {"top"}),
    ],
    "rsq_cal": [
        (r"", {"top"}),
    ],
    "rsq_top": [
        (r"plane[0-3]_", {"bottom"}),
        (r"pkt_", {"top"}),
        (r"ibus_in_", {"left"}),
        (r"ibus_out_", {"right"}),
        (r"(axi_|clk_axi$|rst_axi_n$|scan_)", {"left"}),
        (r"(clk$|rst_n$|time_now)", {"top", "left"}),
    ],
}

# ============================================================================
# Targets from the sources
# ============================================================================


def chain_count(level):
    text = open(os.path.join(ROOT, "rtl", "rsq_pkg.sv")).read()
    match = re.search(rf"{CHAIN_PARAMETER[level]}\s*=\s*(\d+)", text)
    return int(match.group(1))


def routing_limits(level):
    with open(os.path.join(ROOT, "signoff", f"{level}.limits.toml"), "rb") as file:
        return tomllib.load(file)["routing"]


# ============================================================================
# Checks
# ============================================================================


class Report:
    def __init__(self):
        self.failed = 0
        self.items = {}

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<20} {detail}")
        if not passed:
            self.failed += 1

    # Checks made once per macro are printed as one line while they pass.
    def item(self, name, passed, detail):
        self.items.setdefault(name, []).append((passed, detail))

    def flush(self):
        for name, results in self.items.items():
            failures = [detail for passed, detail in results if not passed]
            if not failures:
                self.result(name, True, f"{len(results)} macros")
            for detail in failures:
                self.result(name, False, detail)
        self.items = {}


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_logic(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getType() not in ("CORE_WELLTAP", "ENDCAP")


def check_utilization(report, level, block, dbu):
    core = block.getCoreArea()
    area = 0
    for inst in block.getInsts():
        if is_macro(inst) or is_logic(inst):
            area += inst.getMaster().getWidth() * inst.getMaster().getHeight()
    utilization = area / (core.dx() * core.dy())
    target = UTILIZATION[level]
    report.result("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"{100 * utilization:.1f}% at floorplan, target {100 * target:.0f}% "
                  f"+/- {100 * UTILIZATION_TOLERANCE:.0f}")
    setting = odb.dbDoubleProperty_find(block, "target_utilization")
    report.result("utilization setting", setting is not None and abs(setting.getValue() - target) < 1e-6,
                  f"flow asks {setting.getValue() if setting else 'nothing'}")


def check_macros(report, level, block, dbu):
    core = rect(block.getCoreArea())
    rows = block.getRows()
    site_width = rows[0].getSite().getWidth() if rows else 54
    row_height = rows[0].getSite().getHeight() if rows else 270
    m4_tracks = block.findTrackGrid(block.getDb().getTech().findLayer("M4"))
    m4_origin = m4_tracks.getGridY()[0] if m4_tracks else 12
    m4_pitch = m4_tracks.getGridY()[1] - m4_origin if m4_tracks else 48

    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    cells = [rect(inst.getBBox()) for inst in block.getInsts() if is_logic(inst) and inst.isPlaced()]

    setting = odb.dbDoubleProperty_find(block, "macro_halo")
    report.result("halo setting", setting is not None and setting.getValue() >= MIN_HALO_UM,
                  f"flow asks {f'{setting.getValue()} um' if setting else 'nothing'}, at least {MIN_HALO_UM} um")

    for inst in macros:
        name = inst.getName()
        box = rect(inst.getBBox())
        orient = inst.getOrient()
        master = inst.getMaster().getName()

        if master in MEMORY_MASTERS:
            report.item("orientation", orient in ("R0", "MY"), f"{name} is {orient}, R0 or MY")

            # The pins sit on the left edge of the master, so on the right
            # edge of the placed macro when it is mirrored.
            strip = round(FACING_STRIP_UM * dbu)
            if orient == "MY":
                facing = (box[2], box[1], box[2] + strip, box[3])
            else:
                facing = (box[0] - strip, box[1], box[0], box[3])
            blocked = [other.getName() for other in macros
                       if other.getId() != inst.getId() and overlaps(rect(other.getBBox()), facing)]
            inside = contains(core, facing)
            report.item("pins face logic", inside and not blocked,
                          f"{name} pin edge " + ("faces the core" if inside else "faces the core edge")
                          + (f", blocked by {blocked[0]}" if blocked else ""))

            on_grid = (box[0] - core[0]) % site_width == 0 and (box[1] - core[1]) % row_height == 0
            pin_y = None
            for iterm in inst.getITerms():
                if iterm.getSigType() == "SIGNAL":
                    pin_y = iterm.getBBox().yCenter()
                    break
            on_track = pin_y is not None and (pin_y - m4_origin) % m4_pitch == 0
            report.item("placement grid", on_grid and on_track,
                          f"{name} at ({box[0] / dbu:.3f}, {box[1] / dbu:.3f})"
                          + ("" if on_grid else ", off the site grid")
                          + ("" if on_track else ", pins off the M4 tracks"))

        halo = inst.getHalo()
        sides = [halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()] if halo else [0, 0, 0, 0]
        keepout = (box[0] - sides[0], box[1] - sides[1], box[2] + sides[2], box[3] + sides[3])
        intruders = sum(1 for cell in cells if overlaps(cell, keepout))
        report.item("halo", min(sides) >= MIN_HALO_UM * dbu - 1 and intruders == 0,
                      f"{name} halo {min(sides) / dbu:.2f} um, {intruders} cells inside")

    report.flush()

    if level == "rsq_top":
        check_partition_row(report, block, dbu)


def check_partition_row(report, block, dbu):
    placed = []
    for name in PARTITION_ORDER:
        inst = block.findInst(name)
        if inst is None:
            report.result("partition", False, f"{name} is missing")
            return
        report.result("orientation", inst.getOrient() == PARTITION_ORIENT[name],
                      f"{name} is {inst.getOrient()}, {PARTITION_ORIENT[name]} planned")
        placed.append(inst)

    order = sorted(placed, key=lambda inst: inst.getBBox().xMin())
    report.result("partition order", [inst.getName() for inst in order] == PARTITION_ORDER,
                  " ".join(inst.getName() for inst in order))
    bottoms = {inst.getBBox().yMin() for inst in placed}
    report.result("partition row", len(bottoms) == 1, "one row along the south edge")

    for west, east in zip(order, order[1:]):
        channel = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
        report.result("channel", 0 <= channel <= CHANNEL_MAX_UM,
                      f"{west.getName()} to {east.getName()} {channel:.2f} um, at most {CHANNEL_MAX_UM}")

    spine = (block.getCoreArea().yMax() - max(inst.getBBox().yMax() for inst in placed)) / dbu
    report.result("spine height", spine >= SPINE_MIN_UM, f"{spine:.2f} um, at least {SPINE_MIN_UM}")

    for inst in placed:
        check_partition_pins(report, block, inst)


def track_set(block, layer, vertical):
    grid = block.findTrackGrid(layer)
    if grid is None:
        return set()
    return set(grid.getGridX() if vertical else grid.getGridY())


# Every signal pin of a placed partition has its centre line on the top's
# track of its layer, in the layer's routing direction. The detailed router
# found no access point on M5 pins 6 nm off track, which a minimum-width
# wire on the track could not reach past the partition's obstruction.
def check_partition_pins(report, block, inst):
    tracks = {}
    transform = inst.getTransform()
    total = 0
    off = []
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        mterm = iterm.getMTerm()
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                vertical = layer.getDirection() == "VERTICAL"
                key = (layer.getName(), vertical)
                if key not in tracks:
                    tracks[key] = track_set(block, layer, vertical)
                corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                for corner in corners:
                    transform.apply(corner)
                centre2 = sum(c.x() for c in corners) if vertical else sum(c.y() for c in corners)
                total += 1
                if centre2 % 2 or centre2 // 2 not in tracks[key]:
                    off.append(f"{mterm.getName()} on {layer.getName()}")
    report.result("partition pins", total > 0 and not off,
                  f"{inst.getName()} {inst.getOrient()}: {total - len(off)} of {total} pin shapes on the top's tracks"
                  + (f", first off track: {off[0]}" if off else ""))


def pin_edge(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    if box.yMin() <= die.yMin():
        return "bottom"
    if box.yMax() >= die.yMax():
        return "top"
    if box.xMin() <= die.xMin():
        return "left"
    if box.xMax() >= die.xMax():
        return "right"
    return "inside"


def check_pins(report, level, block, dbu):
    wrong = {}
    counted = {}
    die = block.getDieArea()
    spine_x = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if not bterm.getBPins():
            wrong.setdefault("unplaced", []).append(name)
            continue
        for pattern, sides in PIN_SIDES[level]:
            if re.match(pattern, name):
                edge = pin_edge(block, bterm)
                counted[pattern] = counted.get(pattern, 0) + 1
                if edge not in sides:
                    wrong.setdefault(pattern, []).append(f"{name} on {edge}")
                if level == "rsq_bank" and sides == {"top"}:
                    spine_x.append(bterm.getBBox().xMin())
                if level == "rsq_top" and pattern.startswith("plane"):
                    bank = block.findInst(f"u_bank{name[5]}")
                    box = bterm.getBBox()
                    if bank is None or not (bank.getBBox().xMin() <= box.xMin() <= bank.getBBox().xMax()):
                        wrong.setdefault(pattern, []).append(f"{name} not under u_bank{name[5]}")
                break
        else:
            wrong.setdefault("no interface", []).append(name)

    for pattern, sides in PIN_SIDES[level]:
        bad = wrong.get(pattern, [])
        report.result("pin side", counted.get(pattern, 0) > 0 and not bad,
                      f"/{pattern}/ {counted.get(pattern, 0)} pins, planned {' or '.join(sorted(sides))}"
                      + (f", {len(bad)} wrong: {bad[0]}" if bad else ""))
    for key in ("unplaced", "no interface"):
        if key in wrong:
            report.result("pin side", False, f"{len(wrong[key])} pins {key}: {wrong[key][0]}")

    if level == "rsq_bank" and spine_x:
        reach = (die.xMax() - min(spine_x)) / dbu
        report.result("spine pins packed", reach <= SPINE_PIN_REACH_UM,
                      f"within {reach:.1f} um of the east end, at most {SPINE_PIN_REACH_UM}")


def check_layers(report, level, block, dbu):
    limits = routing_limits(level)
    tech = block.getDb().getTech()
    top = tech.findLayer(limits["top_layer"]).getRoutingLevel()
    supply = tech.findLayer(limits["top_supply_layer"])

    highest = block.getMaxRoutingLayer()
    report.result("routing layers", 0 < highest <= top,
                  f"signal layers up to level {highest}, {limits['top_layer']} is level {top}")
    clock_top = block.getMaxLayerForClock()
    report.result("clock layers", 0 < clock_top <= top, f"clock layers up to level {clock_top}")

    high_pins = []
    supply_layers = set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(layer.getName())
                elif layer.getRoutingLevel() > top:
                    high_pins.append(bterm.getName())
    report.result("pin layers", not high_pins,
                  f"{len(high_pins)} signal pins above {limits['top_layer']}")
    report.result("supply pins", supply_layers == {supply.getName()},
                  f"on {' '.join(sorted(supply_layers)) or 'no layer'}, {supply.getName()} planned")

    high_wires = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > supply.getRoutingLevel():
                    high_wires += 1
    report.result("grid layers", high_wires == 0,
                  f"{high_wires} supply shapes above {supply.getName()}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------


def scan_loads(net, seen):
    # Scan inputs and ports reached from a net, through buffers and inverters
    found = []
    if net is None or net.getId() in seen:
        return found
    seen.add(net.getId())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if master.isSequential() and pin == "SI":
            found.append(("flop", inst))
        elif master.isBlock() and pin.startswith("scan_in"):
            found.append(("block", inst))
        elif re.match(r"(BUF|INV|HB)", master.getName()):
            outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
            if len(outputs) == 1:
                found += scan_loads(outputs[0].getNet(), seen)
    return found


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return "none"
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return "none"
        driver = drivers[0].getInst()
        inputs = [term for term in driver.getITerms()
                  if term.isInputSignal() and term.getMTerm().getName() in ("CLK", "A")]
        if not inputs:
            return "none"
        net = inputs[0].getNet()
    return "none"


def check_chains(report, level, block):
    expected = chain_count(level)
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().isSequential() and inst.findITerm("SI") is not None]

    chains = []
    on_chain = set()
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in"):
            continue
        members = []
        loads = scan_loads(bterm.getNet(), set())
        while len(loads) == 1 and loads[0][0] == "flop":
            inst = loads[0][1]
            if inst.getId() in on_chain:
                break
            on_chain.add(inst.getId())
            members.append(inst)
            loads = scan_loads(inst.findITerm("QN").getNet(), set())
        ends = len(loads) == 1 and loads[0][0] == "port"
        if members:
            chains.append((bterm.getName(), members, ends))

    complete = [chain for chain in chains if chain[2]]
    report.result("chain count", len(complete) == expected and len(chains) == expected,
                  f"{len(complete)} complete of {len(chains)} chains, {expected} planned")
    report.result("chain coverage", flops and len(on_chain) == len(flops),
                  f"{len(on_chain)} of {len(flops)} scan flops on a chain")

    domains = {}
    for port, members, _ in chains:
        domains.setdefault(clock_root(members[0]), []).append(len(members))
    for root, lengths in sorted(domains.items()):
        report.result("chain balance", max(lengths) - min(lengths) <= 1,
                      f"{root}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
    if not chains:
        report.result("chain balance", False, "no chains")


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(CHAIN_PARAMETER))
    parser.add_argument("design", help="placed database (.odb) or DEF")
    parser.add_argument("--floorplan", help="database at floorplan, for the utilization")
    args = parser.parse_args()

    db, block = load(args.design)
    dbu = block.getDbUnitsPerMicron()
    report = Report()
    print(f"Floorplan check of {args.level}: {args.design}")

    if args.level in UTILIZATION:
        if args.floorplan:
            _, floorplan_block = load(args.floorplan)
        else:
            floorplan_block = block
        check_utilization(report, args.level, floorplan_block, dbu)
    check_macros(report, args.level, block, dbu)
    check_pins(report, args.level, block, dbu)
    check_layers(report, args.level, block, dbu)
    check_chains(report, args.level, block)

    if report.failed:
        print(f"Floorplan check of {args.level} FAILED: {report.failed} items")
        sys.exit(1)
    print(f"Floorplan check of {args.level} passed")


main()
