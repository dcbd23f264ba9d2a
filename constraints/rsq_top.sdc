# ----------------------------------------------------------------------------
# rsq_top.sdc
# Top-level clocks, derates and port budgets
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk -period $clk_period [get_ports clk]

# clk_axi is divided from clk outside the slice, with its rising edges on
# every second edge of clk, so paths between the two are timed as they are.
create_clock -name clk_axi -period $axi_period \
  -waveform [list 0 [expr {$axi_period / 2.0}]] [get_ports clk_axi]

# Setup uncertainty is 3% of the period, rounded up to the next 0.1 ps.
set_clock_uncertainty -setup [expr {ceil(0.3 * $clk_period) / 10.0}] [get_clocks clk]
set_clock_uncertainty -hold  8 [get_clocks clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $axi_period) / 10.0}] [get_clocks clk_axi]
set_clock_uncertainty -hold  8 [get_clocks clk_axi]

# ============================================================================
# Derates
# ============================================================================

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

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
  # The multicycle is given per capture clock with the hold edge on the
  # capture clock. A single -hold 3 counts launch (clk) cycles, which left
  # the clk_axi registers a hold requirement of +3.4 ns.
  set_multicycle_path -setup 4 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold  3 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks clk_axi]
  set_multicycle_path -hold  1 -from [get_ports scan_en] -to [get_clocks clk_axi] -end
}

# ============================================================================
# Port budgets
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set axi_outside [at_mean_arrival clk_axi]

# Plane ports
set plane_budget [expr {0.55 * $clk_period}]
set_input_delay  {*}$outside -max $plane_budget [get_ports {plane*_data* plane*_valid}]
set_input_delay  {*}$outside -min 0             [get_ports {plane*_data* plane*_valid}]
set_output_delay {*}$outside -max $plane_budget [get_ports plane*_credit]
set_output_delay {*}$outside -min 0             [get_ports plane*_credit]

# Packet output
set packet_budget [expr {0.40 * $clk_period}]
set_input_delay  {*}$outside -max $packet_budget [get_ports pkt_ready]
set_input_delay  {*}$outside -min 0              [get_ports pkt_ready]
set_output_delay {*}$outside -max $packet_budget [get_ports {pkt_data* pkt_valid pkt_sop pkt_eop pkt_err pkt_bytes*}]
set_output_delay {*}$outside -min 0              [get_ports {pkt_data* pkt_valid pkt_sop pkt_eop pkt_err pkt_bytes*}]

# Ingress bus
set ibus_budget [expr {0.45 * $clk_period}]
set_input_delay  {*}$outside -max $ibus_budget [get_ports ibus_in_*]
set_input_delay  {*}$outside -min 0            [get_ports ibus_in_*]
set_output_delay {*}$outside -max $ibus_budget [get_ports ibus_out_*]
set_output_delay {*}$outside -min 0            [get_ports ibus_out_*]

# AXI4-Lite and its reset
set axi_inputs  {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready rst_axi_n}
set axi_outputs {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}
set axi_budget  [expr {0.45 * $axi_period}]
set_input_delay  {*}$axi_outside -max $axi_budget [get_ports $axi_inputs]
set_input_delay  {*}$axi_outside -min 0           [get_ports $axi_inputs]
set_output_delay {*}$axi_outside -max $axi_budget [get_ports $axi_outputs]
set_output_delay {*}$axi_outside -min 0           [get_ports $axi_outputs]

# Core reset
set reset_budget [expr {0.50 * $clk_period}]
set_input_delay  {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0             [get_ports rst_n]

# Time base
set time_budget [expr {0.30 * $clk_period}]
set_input_delay  {*}$outside -max $time_budget [get_ports time_now*]
set_input_delay  {*}$outside -min 0            [get_ports time_now*]

# Scan
set scan_budget [expr {0.20 * $clk_period}]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]
