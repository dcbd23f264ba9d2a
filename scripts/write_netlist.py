# ----------------------------------------------------------------------------
# write_netlist.py
# Gate netlist of a placed or routed database
# ----------------------------------------------------------------------------

import sys

from openroad import Design, Tech

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python write_netlist.py DATABASE NETLIST")

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
design.evalTclString(f"write_verilog {sys.argv[2]}")
