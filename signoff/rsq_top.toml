# ----------------------------------------------------------------------------
# rsq_top.toml
# Sign-off configuration of the slice top level
# ----------------------------------------------------------------------------

include = "signoff/rsq_top.limits.toml"
design  = "design.json"

# The top places about 35,000 cells of its own beside five hardened
# blocks, and its GDS holds them all, so every tool gets four times its
# usual time.
patience = 4

[files]
synth = "build/rsq_top/synth/rsq_top.v"
odb   = "build/rsq_top/pnr/6_final.odb"
gds   = "build/rsq_top/pnr/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/rsq_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rsq_top_shift.sdc"]

# The widest writable register field is 16 bits (Interface, register map),
# so the upper half of the write data and its two byte strobes are not read.
[[allow]]
what   = "unread_input"
names  = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]",
          "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]",
          "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
          "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
          "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "register fields are at most 16 bits wide, so bytes 2 and 3 of a write are ignored"

# The responses are OKAY (0) or SLVERR (2) only (Interface, AXI4-Lite
# port), so bit 0 of each is always 0.
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, whose codes have bit 0 low"

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Port budgets of the ports that the specification leaves to the design, and
# of every port in scan shift, where the functional shares are kept.
# ----------------------------------------------------------------------------

# The core reset is registered once at the top before it fans out.
[[timing.port]]
name      = ["rst_n"]
input_pct = [0, 50]

# The time base feeds one register at the calendar's edge.
[[timing.port]]
name      = ["time_now*"]
input_pct = [0, 30]

[[timing.port]]
name      = ["rst_axi_n"]
input_pct = [0, 45]

# Scan ports reach the chains through buffers only.
[[timing.port]]
name       = ["scan_*"]
input_pct  = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name       = ["plane*"]
modes      = ["shift"]
input_pct  = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name       = ["pkt_*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["ibus_*"]
modes      = ["shift"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = ["axi_*"]
modes      = ["shift"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

[[macro]]
name = "rsq_bank"
lef  = "build/rsq_bank/pnr/rsq_bank.lef"
gds  = "build/rsq_bank/pnr/6_final.gds"
lib  = { slow = "build/rsq_bank/pnr/rsq_bank_slow.lib", typical = "build/rsq_bank/pnr/rsq_bank_typ.lib", fast = "build/rsq_bank/pnr/rsq_bank_fast.lib" }

[[macro]]
name = "rsq_cal"
lef  = "build/rsq_cal/pnr/rsq_cal.lef"
gds  = "build/rsq_cal/pnr/6_final.gds"
lib  = { slow = "build/rsq_cal/pnr/rsq_cal_slow.lib", typical = "build/rsq_cal/pnr/rsq_cal_typ.lib", fast = "build/rsq_cal/pnr/rsq_cal_fast.lib" }
