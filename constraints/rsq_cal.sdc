# ----------------------------------------------------------------------------
# rsq_cal.sdc
# Calendar partition clock, derates and port budgets
# ----------------------------------------------------------------------------

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period $clk_period [get_ports clk]

# Setup uncertainty is 3% of the period, rounded up to the next 0.1 ps.
set_clock_uncertainty -setup [expr {ceil(0.3 * $clk_period) / 10.0}] [get_clocks clk]
set_clock_uncertainty -hold  8 [get_clocks clk]

# ============================================================================
# Derates
# ============================================================================

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have a typical view only, so they take 10% each way.
set macro_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late  -cell_delay 1.10 $macro_cells

# ============================================================================
# Mode
# ============================================================================

# scan_en selects the mode: 0 in functional timing, 1 in scan shift.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis $scan_en_case [get_ports scan_en]
} else {
  # The place-and-route flow sets SCAN_EN_FREE, so that hold on the shift
  # paths is repaired there too. scan_en itself only switches between shift
  # and capture, at the shift rate, so its paths get four core cycles.
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold  3 -from [get_ports scan_en]
}

# ============================================================================
# Port budgets
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Inputs end in edge registers and outputs start from them. The top's side of
# an input holds a register and a wire, and of an output the wire and the
# hub logic, so outputs leave the partition less of the cycle.
set input_budget  [expr {0.65 * $clk_period}]
set output_budget [expr {0.80 * $clk_period}]

# Insert
set_input_delay  {*}$outside -max $input_budget  [get_ports {ins_valid ins_cell* ins_ts* ins_ctx* ins_sop ins_eop ins_far* ins_hold}]
set_input_delay  {*}$outside -min 0              [get_ports {ins_valid ins_cell* ins_ts* ins_ctx* ins_sop ins_eop ins_far* ins_hold}]
set_output_delay {*}$outside -max $output_budget [get_ports {ins_stall ins_limit* ins_open}]
set_output_delay {*}$outside -min 0              [get_ports {ins_stall ins_limit* ins_open}]

# Dequeue
set_input_delay  {*}$outside -max $input_budget  [get_ports deq_credit]
set_input_delay  {*}$outside -min 0              [get_ports deq_credit]
set_output_delay {*}$outside -max $output_budget [get_ports {deq_ann_* deq_valid deq_cell* deq_read deq_sop deq_eop}]
set_output_delay {*}$outside -min 0              [get_ports {deq_ann_* deq_valid deq_cell* deq_read deq_sop deq_eop}]

# Registers, status and events
set_input_delay  {*}$outside -max $input_budget  [get_ports cfg_*]
set_input_delay  {*}$outside -min 0              [get_ports cfg_*]
set_output_delay {*}$outside -max $output_budget [get_ports {stat_* ev_*}]
set_output_delay {*}$outside -min 0              [get_ports {stat_* ev_*}]

# Reset and time
set_input_delay  {*}$outside -max $input_budget  [get_ports {rst_n time_now*}]
set_input_delay  {*}$outside -min 0              [get_ports {rst_n time_now*}]

# Scan
set_input_delay  {*}$outside -max $input_budget  [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0              [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0              [get_ports scan_out*]
