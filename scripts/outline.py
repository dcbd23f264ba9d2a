# ----------------------------------------------------------------------------
# outline.py
# Utilization, channels, SLVT share and summed IR drop
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import load  # noqa: E402

LEVELS = ("rsq_bank", "rsq_cal", "rsq_top")
PARTITIONS = ("rsq_bank", "rsq_cal")

# ============================================================================
# Targets
# ============================================================================

UTILIZATION = {"rsq_bank": 0.50, "rsq_cal": 0.52}
UTILIZATION_TOLERANCE = 0.01
CHANNEL_MAX_UM = 12.0
SLVT_MAX = 0.32
IR_DROP_MAX_PCT = 3.0

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL")


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<12} {detail}")
        if not passed:
            self.failed += 1

    def figure(self, name, detail):
        print(f"      {name:<12} {detail}")


def pairs(values, what):
    found = {}
    for value in values:
        level, _, path = value.partition("=")
        if level not in LEVELS or not path:
            raise SystemExit(f"outline: {what} {value} is not LEVEL=PATH for one of {', '.join(LEVELS)}")
        found[level] = path
    return found


def is_logic(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getType() not in PHYSICAL_TYPES and not re.match(
        r"(TAPCELL|FILLER|DECAP)", master.getName())


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


# ============================================================================
# Figures
# ============================================================================


def utilization(report, level, block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    if core.dx() == 0 or core.dy() == 0:
        report.result("utilization", False, f"{level}: the floorplan has no core area")
        return
    used = sum(area_um2(inst.getMaster(), dbu) for inst in block.getInsts()
               if inst.getMaster().isBlock() or is_logic(inst))
    share = used / (core.dx() * core.dy() / dbu / dbu)
    target = UTILIZATION[level]
    report.result("utilization", abs(share - target) <= UTILIZATION_TOLERANCE,
                  f"{level}: {100 * share:.1f}% at floorplan, target {100 * target:.0f}% "
                  f"+/- {100 * UTILIZATION_TOLERANCE:.0f}")


def outline(report, level, block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    report.figure("outline", f"{level}: die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um "
                  f"({die.dx() * die.dy() / dbu / dbu:,.0f} um2), core {core.dx() / dbu:.3f} x "
                  f"{core.dy() / dbu:.3f} um")


def channels(report, block):
    # Channels between blocks that face each other, with no block between
    dbu = block.getDbUnitsPerMicron()
    blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = {inst.getName(): inst.getBBox() for inst in blocks}
    found = []
    for first in blocks:
        for second in blocks:
            a = boxes[first.getName()]
            b = boxes[second.getName()]
            if first.getName() == second.getName():
                continue
            for horizontal in (True, False):
                if horizontal:
                    facing = a.yMin() < b.yMax() and b.yMin() < a.yMax() and a.xMax() <= b.xMin()
                    window = (a.xMax(), max(a.yMin(), b.yMin()), b.xMin(), min(a.yMax(), b.yMax()))
                else:
                    facing = a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMax() <= b.yMin()
                    window = (max(a.xMin(), b.xMin()), a.yMax(), min(a.xMax(), b.xMax()), b.yMin())
                if not facing:
                    continue
                between = [name for name, box in boxes.items() if name not in (first.getName(), second.getName())
                           and box.xMin() < window[2] and window[0] < box.xMax()
                           and box.yMin() < window[3] and window[1] < box.yMax()]
                if between:
                    continue
                width = (window[2] - window[0]) if horizontal else (window[3] - window[1])
                found.append((width / dbu, first.getName(), second.getName()))
    if len(blocks) < 2:
        report.result("channel", False, f"rsq_top: {len(blocks)} blocks, no channel to measure")
        return
    for width, west, east in sorted(found, key=lambda item: (item[1], item[2])):
        report.result("channel", width <= CHANNEL_MAX_UM,
                      f"rsq_top: {west} to {east} {width:.2f} um, at most {CHANNEL_MAX_UM}")
    if not found:
        report.result("channel", False, "rsq_top: no two blocks face each other")


def slvt(report, level, block, counts):
    cells = [inst for inst in block.getInsts() if is_logic(inst)]
    fast = sum(1 for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))
    counts[level] = (fast, len(cells))
    share = fast / len(cells) if cells else 1.0
    report.result("slvt", bool(cells) and share <= SLVT_MAX,
                  f"{level}: {fast} of {len(cells)} cells ({100 * share:.1f}%), at most {100 * SLVT_MAX:.0f}%")


def slvt_total(report, top_block, counts):
    copies = {}
    for inst in top_block.getInsts():
        name = inst.getMaster().getName()
        if name in PARTITIONS:
            copies[name] = copies.get(name, 0) + 1
    fast, cells = counts["rsq_top"]
    for level in PARTITIONS:
        fast += copies.get(level, 0) * counts[level][0]
        cells += copies.get(level, 0) * counts[level][1]
    share = fast / cells if cells else 1.0
    detail = ", ".join(f"{copies.get(level, 0)} x {level}" for level in PARTITIONS)
    report.result("slvt", share <= SLVT_MAX and all(copies.get(level) for level in PARTITIONS),
                  f"slice: {fast} of {cells} cells ({100 * share:.1f}%) with {detail}, at most {100 * SLVT_MAX:.0f}%")


def ir_drops(path):
    # Each rail's drop in percent, from the sign-off report's ir items
    with open(path) as file:
        data = json.load(file)
    check = data.get("checks", {}).get("ir")
    if check is None:
        raise RuntimeError(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"(-?\d+(?:\.\d+)?(?:e-?\d+)?) %", item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise RuntimeError(f"{path}: {item['name']} has no measured drop ({item.get('text', '')})")
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        raise RuntimeError(f"{path}: the ir check measured no rail ({check.get('status')})")
    return drops


def ir_sum(report, reports):
    drops = {}
    for level in LEVELS:
        try:
            drops[level] = ir_drops(reports[level])
        except (OSError, ValueError, RuntimeError) as error:
            report.result("ir", False, f"{level}: {error}")
    if len(drops) != len(LEVELS):
        return
    for rail in sorted(drops["rsq_top"]):
        for level in PARTITIONS:
            if rail not in drops[level]:
                report.result("ir", False, f"{rail}: {level} has no drop on this rail")
                continue
            total = drops[level][rail] + drops["rsq_top"][rail]
            report.result("ir", total <= IR_DROP_MAX_PCT,
                          f"{rail}: {level} {drops[level][rail]:.3f}% + rsq_top {drops['rsq_top'][rail]:.3f}% "
                          f"= {total:.3f}%, at most {IR_DROP_MAX_PCT}%")


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Outline figures of every level against the targets.")
    parser.add_argument("--floorplan", action="append", default=[], metavar="LEVEL=DB",
                        help="a partition's database (or DEF) at floorplan")
    parser.add_argument("--final", action="append", default=[], metavar="LEVEL=DB",
                        help="a level's final database (or DEF)")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=JSON",
                        help="a level's report.json from the sign-off command")
    args = parser.parse_args()

    floorplans = pairs(args.floorplan, "floorplan")
    finals = pairs(args.final, "final")
    reports = pairs(args.report, "report")
    report = Report()
    print("Outline figures of rsq_top, rsq_bank and rsq_cal")

    # A missing input fails, and every figure that can be measured is still
    # printed.
    missing = [f"floorplan of {level}" for level in PARTITIONS if level not in floorplans]
    missing += [f"final database of {level}" for level in LEVELS if level not in finals]
    missing += [f"sign-off report of {level}" for level in LEVELS if level not in reports]
    for kind in (floorplans, finals, reports):
        for level, path in list(kind.items()):
            if not os.path.isfile(path):
                missing.append(path)
                del kind[level]
    for item in missing:
        report.result("inputs", False, f"missing {item}")

    for level in PARTITIONS:
        if level in floorplans:
            _, block = load(floorplans[level])
            utilization(report, level, block)

    counts = {}
    for level in LEVELS:
        if level not in finals:
            continue
        _, block = load(finals[level])
        outline(report, level, block)
        slvt(report, level, block, counts)
        if level == "rsq_top":
            channels(report, block)
            if all(partition in counts for partition in PARTITIONS):
                slvt_total(report, block, counts)

    if len(reports) == len(LEVELS):
        ir_sum(report, reports)

    if report.failed:
        print(f"Outline check FAILED: {report.failed} items")
        sys.exit(1)
    print("Outline check passed")


main()
