#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fourstate_bad.py
# Writes a plane receiver whose credit count has no reset
# ----------------------------------------------------------------------------
# The pending-credit count then stays unknown after reset, and so does
# planeN_credit, which the four-state simulation must report.

import sys

RESET_LINE = "      credit_pending <= 3'(PLANE_CREDITS);\n"

source, target = sys.argv[1], sys.argv[2]

with open(source) as handle:
    text = handle.read()

if text.count(RESET_LINE) != 1:
    sys.exit(f"{source}: the reset of credit_pending was not found exactly once")

with open(target, "w") as handle:
    handle.write(text.replace(RESET_LINE, ""))
