# ----------------------------------------------------------------------------
# abstract.tcl
# Partition LEF abstract and timing views
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set view  $::env(VIEW)
set stage $::env(ABSTRACT_STAGE)

# write_timing_model counts the clock port's driving cell into every arc,
# about 25 ps here, so the views are read without one on the clock port.
rename set_driving_cell set_driving_cell_on_all
proc set_driving_cell {args} {
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ne "clk"} {
      lappend kept $port
    }
  }
  set_driving_cell_on_all {*}[lrange $args 0 end-1] $kept
}

set ::clock_tree_built 1
load_checkpoint $stage

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $pnr_dir/$level.lef
  exit
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]

if {$stage eq "6_final"} {
  read_spef $pnr_dir/6_final.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The model would take the source latency into every arc.
set_clock_latency -source 0 [all_clocks]

# The tree's insertion delay goes into the view as the clock pin's
# clock_tree_path arcs, and into the log.
set_case_analysis 0 [get_ports scan_en]
report_clock_latency
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name ${level}_$view $pnr_dir/${level}_$view.lib
