# ----------------------------------------------------------------------------
# global_route.tcl
# Partition global route and repair on routed parasitics
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_checkpoint 4_cts
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M2 keeps more of its tracks back, because every cell pin is reached from
# it and the detailed router needs the room for pin access. With 0.5 on M2,
# 0.4 on M3 and 0.3 above, the bank still overflowed after 17 rounds.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-M6 0.25

# The clock nets stay on M5 and M6, where the tree was estimated. The
# floorplan's clock layers were not in force in this session, and the
# second bank's tree was routed 57% on M2 and M3, which put the write edge
# registers of one memory 133 ps after the earliest flop at SS.
set_routing_layers -signal M2-M6 -clock M5-M6

global_route \
  -congestion_iterations 50 \
  -congestion_report_file $pnr_dir/congestion.rpt \
  -verbose

estimate_parasitics -global_routing

utl::teeFileBegin $pnr_dir/5_1_global_route.rpt
puts "Before repair"
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns -max
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
utl::teeFileEnd

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

repair_design

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $pnr_dir/congestion_repair_design.rpt

estimate_parasitics -global_routing

set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15 -max_buffer_percent 50

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $pnr_dir/congestion_repair_timing.rpt

check_placement -verbose
global_connect

estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The technology LEF has no antenna rules, so this only confirms that none
# apply and no diode is inserted.
check_antennas

utl::teeFileAppendBegin $pnr_dir/5_1_global_route.rpt
puts "After repair"
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns -max
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_design_area

set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout}
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -scenes fast -group_path_count 5
utl::teeFileEnd

write_checkpoint 5_1_global_route
