// ----------------------------------------------------------------------------
// cal.vlt
// Lint waivers for the calendar partition
// ----------------------------------------------------------------------------

`verilator_config

// Shared package, most of it serves other partitions
lint_off -rule UNUSEDPARAM -file "*rtl/rsq_pkg.sv"

// Scan inputs are stitched by the flow
lint_off -rule UNUSEDSIGNAL -file "*rtl/rsq_cal.sv" -match "*scan_in*"

// Context rows use 20 bits of each 32-bit lane
lint_off -rule UNUSEDSIGNAL -file "*rtl/rsq_reasm.sv" -match "*ctx_rdata*"

// The scan stop test needs the distance to word resolution only
lint_off -rule UNUSEDSIGNAL -file "*rtl/rsq_cal_walk.sv" -match "*scan_distance*"

// Each unit's assertion flag starts at 0 in simulation and is set at the
// first reset; it feeds only the assertions, so synthesis drops it
lint_off -rule PROCASSINIT -file "*rtl/*.sv" -match "*'checking'*"
