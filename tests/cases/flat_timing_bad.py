#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_timing_bad.py
# Writes three levels whose calendar parasitics are incomplete
# ----------------------------------------------------------------------------
# Each level is one flop between a port and a port, and the top places the
# partitions as u_bank0 to u_bank3 and u_cal. Every level has SS and FF
# parasitics except the calendar, which lacks FF.spef.

import os
import sys

LEVEL = """module {name} (clk, d, q);
 input clk;
 input d;
 output q;

 DFFHQNx1_ASAP7_75t_R flop (.CLK(clk), .D(d), .QN(q));
endmodule
"""

TOP = """module rsq_top (clk, d, q);
 input clk;
 input d;
 output q;

 wire [4:0] link;

 rsq_bank u_bank0 (.clk(clk), .d(d), .q(link[0]));
 rsq_bank u_bank1 (.clk(clk), .d(link[0]), .q(link[1]));
 rsq_bank u_bank2 (.clk(clk), .d(link[1]), .q(link[2]));
 rsq_bank u_bank3 (.clk(clk), .d(link[2]), .q(link[3]));
 rsq_cal u_cal (.clk(clk), .d(link[3]), .q(q));
endmodule
"""

SPEF = """*SPEF "IEEE 1481-1998"
*DESIGN "{name}"
*DATE "-"
*VENDOR "-"
*PROGRAM "-"
*VERSION "-"
*DESIGN_FLOW "-"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH
"""

out = sys.argv[1]
os.makedirs(out, exist_ok=True)

for name in ("rsq_bank", "rsq_cal"):
    with open(os.path.join(out, f"{name}.v"), "w") as file:
        file.write(LEVEL.format(name=name))
with open(os.path.join(out, "rsq_top.v"), "w") as file:
    file.write(TOP)

for name in ("rsq_top", "rsq_bank", "rsq_cal"):
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    for corner in ("SS", "FF"):
        path = os.path.join(folder, f"{corner}.spef")
        if name == "rsq_cal" and corner == "FF":
            if os.path.exists(path):
                os.remove(path)
            continue
        with open(path, "w") as file:
            file.write(SPEF.format(name=name))
