#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_flush_bad.py
# Writes a bank netlist with one broken scan chain
# ----------------------------------------------------------------------------
# Eight chains of six flops each, with an input buffer, an inverter halfway
# and a clock gate on chain 0. The scan input of flop 3 in chain 5 is tied
# low, so that chain cannot flush.

import sys

CHAINS = 8
LENGTH = 6
BROKEN_CHAIN = 5
BROKEN_FLOP = 3

lines = [
    "module rsq_bank (clk, scan_en, scan_in, scan_out);",
    " input clk;",
    " input scan_en;",
    f" input [{CHAINS - 1}:0] scan_in;",
    f" output [{CHAINS - 1}:0] scan_out;",
    "",
    " wire gated_clk;",
]
cells = [
    " ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));",
    " TAPCELL_ASAP7_75t_R tap ();",
]

for chain in range(CHAINS):
    clock = "gated_clk" if chain == 0 else "clk"
    lines.append(f" wire chain{chain}_in;")
    cells.append(f" BUFx2_ASAP7_75t_R chain{chain}_buffer (.A(scan_in[{chain}]), .Y(chain{chain}_in));")
    previous = f"chain{chain}_in"
    for flop in range(LENGTH):
        output = f"chain{chain}_q{flop}"
        lines.append(f" wire {output};")
        scan_input = "1'b0" if (chain, flop) == (BROKEN_CHAIN, BROKEN_FLOP) else previous
        cells.append(f" SDFHx1_ASAP7_75t_R chain{chain}_flop{flop} (.CLK({clock}), .D(1'b0), "
                     f".SE(scan_en), .SI({scan_input}), .QN({output}));")
        previous = output
        if flop == LENGTH // 2 - 1:
            inverted = f"chain{chain}_n{flop}"
            lines.append(f" wire {inverted};")
            cells.append(f" INVx1_ASAP7_75t_R chain{chain}_inverter (.A({previous}), .Y({inverted}));")
            previous = inverted
    cells.append(f" BUFx2_ASAP7_75t_R chain{chain}_output (.A({previous}), .Y(scan_out[{chain}]));")

with open(sys.argv[1], "w") as out:
    out.write("\n".join(lines + [""] + cells + ["endmodule", ""]))
