#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# outline_bad.py
# Writes layouts and sign-off reports that break the outline targets
# ----------------------------------------------------------------------------
# Each partition is one macro and a few SLVT inverters in a 100 um core, far
# below its utilization. The top holds five macros 20 um apart in a row,
# in place of the partitions, and only SLVT cells. Its VDD drop of 2.5%
# with the bank's 0.9% exceeds the 3% shared between the levels.

import json
import os
import sys

DBU = 1000
ROW_HEIGHT = 270
SITE_WIDTH = 54

DROPS = {
    "rsq_bank": {"VDD": 0.9, "VSS": 0.4},
    "rsq_cal": {"VDD": 0.6, "VSS": 0.3},
    "rsq_top": {"VDD": 2.5, "VSS": 1.0},
}


def layout(name, width_um, macros, cells):
    width = width_um * DBU
    height = 100 * DBU
    rows = []
    for index in range((height - 2 * 2160) // ROW_HEIGHT):
        orient = "N" if index % 2 == 0 else "FS"
        sites = (width - 2 * 2160) // SITE_WIDTH
        rows.append(f"ROW ROW_{index} asap7sc7p5t 2160 {2160 + ROW_HEIGHT * index} {orient} "
                    f"DO {sites} BY 1 STEP {SITE_WIDTH} 0 ;")
    components = [f"    - block{index} fakeram_256x64 + FIXED ( {x} 10800 ) N ;" for index, x in enumerate(macros)]
    components += [f"    - cell{index} INVx1_ASAP7_75t_SL + PLACED ( {2160 + SITE_WIDTH * 4 * index} 70200 ) N ;"
                   for index in range(cells)]
    return "\n".join([
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {name} ;",
        f"UNITS DISTANCE MICRONS {DBU} ;",
        f"DIEAREA ( 0 0 ) ( {width} {height} ) ;",
        *rows,
        f"COMPONENTS {len(components)} ;",
        *components,
        "END COMPONENTS",
        "END DESIGN",
        "",
    ])


def report(name):
    items = [{"name": f"drop/{rail}", "status": "pass" if drop <= 1 else "fail",
              "text": f"{drop:.5g} % (at most 2), {10 * drop:.3g} mV at cell0 (1, 1)"}
             for rail, drop in DROPS[name].items()]
    return {"name": name, "verdict": "FAIL", "checks": {"ir": {"status": "fail", "items": items}}}


out = sys.argv[1]
os.makedirs(out, exist_ok=True)

for name in ("rsq_bank", "rsq_cal"):
    with open(os.path.join(out, f"{name}.def"), "w") as file:
        file.write(layout(name, 100, [21600], 12))

block_step = 16720 + 20000
with open(os.path.join(out, "rsq_top.def"), "w") as file:
    file.write(layout("rsq_top", 200, [10800 + block_step * index for index in range(5)], 12))

for name in DROPS:
    with open(os.path.join(out, f"{name}.json"), "w") as file:
        json.dump(report(name), file, indent=1)
