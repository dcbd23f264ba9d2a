# ----------------------------------------------------------------------------
# route.tcl
# Partition detailed route
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_checkpoint 5_1_global_route
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

if {![grt::have_routes]} {
  utl::error FLW 50 "5_1_global_route.odb holds no global route."
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router's result depends on its thread count, which is set from
# THREADS in common.tcl so that a run repeats.
detailed_route \
  -output_drc $pnr_dir/5_route_drc.rpt \
  -output_maze $pnr_dir/5_route_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1

check_antennas

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set violations 0
if {[file exists $pnr_dir/5_route_drc.rpt]} {
  set file [open $pnr_dir/5_route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}

utl::teeFileBegin $pnr_dir/5_route.rpt
puts "Router violations   $violations"
puts "Unrouted nets       $unrouted"
report_design_area
utl::teeFileEnd

if {$unrouted > 0} {
  utl::error FLW 51 "$unrouted signal nets have no wire after detailed route."
}

write_checkpoint 5_route
