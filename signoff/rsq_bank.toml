# ----------------------------------------------------------------------------
# rsq_bank.toml
# Sign-off configuration of the bank partition
# ----------------------------------------------------------------------------

include = "signoff/rsq_bank.limits.toml"
design  = "designs/rsq_bank.json"

[files]
synth = "build/rsq_bank/synth/rsq_bank.v"
odb   = "build/rsq_bank/pnr/6_final.odb"
gds   = "build/rsq_bank/pnr/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/rsq_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rsq_bank_shift.sdc"]

# Every partition port starts or ends at an edge register. The top's register,
# wire and hub logic take 65% of the cycle ahead of an input and 80% behind an
# output, and the partition keeps the other 35% and 20%.
[[timing.port]]
name       = ["*"]
input_pct  = [0, 65]
output_pct = [0, 80]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# The bench holds the whole slice, so the calendar's memory needs its model
# here too.
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# bank_id only names the bank in the simulation messages of the receive
# queue, the cell store and the free list. The top ties it for each copy.
[[allow]]
what   = "unread_input"
names  = ["bank_id"]
reason = "the bank number is read only by simulation messages, and the top ties it"
