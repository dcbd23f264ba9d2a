#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# dequeue_latency_bad.py
# Writes an RTL copy with two extra dequeue stages
# ----------------------------------------------------------------------------
# The copy of rsq_top delays every dequeue signal from u_cal by two
# registers before the hub, so the read path takes eleven cycles.

import glob
import os
import shutil
import sys

SIGNALS = [
    ("deq_ann_valid", ""),
    ("deq_ann_bank", "[1:0]"),
    ("deq_valid", ""),
    ("deq_cell", "[CELL_ID_BITS-1:0]"),
    ("deq_read", ""),
    ("deq_sop", ""),
    ("deq_eop", ""),
]
STAGES = 2

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
out = sys.argv[1]
os.makedirs(out, exist_ok=True)
for path in glob.glob(os.path.join(root, "rtl", "*.sv")):
    shutil.copy(path, out)

top = os.path.join(out, "rsq_top.sv")
text = open(top).read()

declarations = ["  // Extra dequeue stages"]
stages = []
for name, width in SIGNALS:
    connection = f"    .{name:<14} ({name}),"
    if connection not in text:
        sys.exit(f"dequeue_latency_bad: {connection.strip()} is not in rsq_top.sv")
    text = text.replace(connection, f"    .{name:<14} ({name}_stage0),", 1)
    for stage in range(STAGES):
        declarations.append(f"  logic {width} {name}_stage{stage};")
stages.append("  always_ff @(posedge clk) begin")
for name, _ in SIGNALS:
    for stage in range(STAGES):
        target = f"{name}_stage{stage + 1}" if stage + 1 < STAGES else name
        stages.append(f"    {target} <= core_rst_n ? {name}_stage{stage} : '0;")
stages.append("  end")
stages.append("")

first = text.index("  logic                    deq_ann_valid;")
text = text[:first] + "\n".join(declarations) + "\n\n" + text[first:]
end = text.rindex("endmodule")
text = text[:end] + "\n".join(stages) + "\n\n" + text[end:]
open(top, "w").write(text)
