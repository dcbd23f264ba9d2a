# ----------------------------------------------------------------------------
# finish.tcl
# Fill, final database, netlist, extraction and routed timing
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

# ROUTE_ECO=0 finishes the detailed route as it stands, without the
# repair round on extracted parasitics.
if {$::env(ROUTE_ECO)} {
  set source 5_2_route_eco
} else {
  set source 5_route
}

set ::clock_tree_built 1
load_checkpoint $source
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only. Decap cells placed after routing can break spacing to
# the wires, and they add leakage that the sign-off power counts. Each
# threshold implant needs fillers of its own flavour (DPL-0050).
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_checkpoint 6_final
write_def $pnr_dir/6_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $pnr_dir/6_final.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

write_extraction 6_final
read_extraction 6_final

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

utl::teeFileBegin $pnr_dir/6_final.rpt

set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns -max
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_tns -min
foreach corner $corners {
  puts "Hold at $corner"
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_design_area

foreach corner $corners {
  report_clock_latency -scenes $corner
  report_clock_skew -setup -scenes $corner
  report_clock_skew -hold -scenes $corner
}

report_check_types -max_slew -max_capacitance -max_fanout -violators

set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout}
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -scenes fast -group_path_count 5
report_checks -path_delay min -scenes slow -group_path_count 1

utl::teeFileEnd
