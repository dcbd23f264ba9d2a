// ----------------------------------------------------------------------------
// bank.vlt
// Lint waivers for the bank partition
// ----------------------------------------------------------------------------

`verilator_config

// Shared package, most of it serves other partitions
lint_off -rule UNUSEDPARAM -file "*rtl/rsq_pkg.sv"

// Scan inputs are stitched by the flow
lint_off -rule UNUSEDSIGNAL -file "*rtl/rsq_bank.sv" -match "*scan_in*"

// Each unit's assertion flag starts at 0 in simulation and is set at the
// first reset; it feeds only the assertions, so synthesis drops it
lint_off -rule PROCASSINIT -file "*rtl/*.sv" -match "*'checking'*"
