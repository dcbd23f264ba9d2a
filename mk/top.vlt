// ----------------------------------------------------------------------------
// top.vlt
// Lint waivers for the whole tree, partitions included
// ----------------------------------------------------------------------------

`verilator_config

// Each unit's assertion flag starts at 0 in simulation and is set at the
// first reset; it feeds only the assertions, so synthesis drops it
lint_off -rule PROCASSINIT -file "*rtl/*.sv" -match "*'checking'*"

// The partitions' scan inputs are stitched by the flow
lint_off -rule UNUSEDSIGNAL -file "*rtl/rsq_bank.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rsq_cal.sv" -match "*scan_in*"

// Context rows use 20 bits of each 32-bit lane
lint_off -rule UNUSEDSIGNAL -file "*rtl/rsq_reasm.sv" -match "*ctx_rdata*"

// The scan stop test needs the distance to word resolution only
lint_off -rule UNUSEDSIGNAL -file "*rtl/rsq_cal_walk.sv" -match "*scan_distance*"
