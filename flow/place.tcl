# ----------------------------------------------------------------------------
# place.tcl
# Timing-driven placement and repair of one level
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
load_checkpoint 2_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The synthesis buffers go first. With the calendar's 7,639 of them kept,
# the placer's rebuffering pass made no progress in ten minutes.
remove_buffers

# Every port gets a buffer of its own, because a net that a port drives
# gets no repair, the top's ports run hundreds of um, and sign-off wants a
# buffer at each partition port. Left to choose, buffer_ports took the
# HB3xp67 delay cell. The scan_en buffer drives every scan flop and stopped
# the placer's rebuffering at the top (RSZ-2008), so it goes in only after
# global placement.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
set scan_buffer [get_cells -of_objects [get_nets scan_en] -filter "ref_name =~ BUF*"]
if {[llength $scan_buffer] != 1} {
  utl::error FLW 23 "Expected one port buffer on scan_en, found [llength $scan_buffer]."
}
remove_buffers [get_full_name $scan_buffer]

# The top places without the timing-driven rebuffering, which stopped on a
# long wire that it had buffered itself (RSZ-2008, wire step options empty).
# Every top path into a partition starts at a flop, and the repair below
# buffers the long spine nets.
if {$level eq "rsq_top"} {
  global_placement -density 0.55
} else {
  global_placement -timing_driven -density 0.55
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $flow_dir/scan_stitch.tcl

# scan_en buffer, beside its port
set scan_pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set scan_x   [expr {([$scan_pin xMin] + [$scan_pin xMax]) / 2.0 / $dbu}]
set scan_y   [expr {([$scan_pin yMin] + [$scan_pin yMax]) / 2.0 / $dbu}]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port_buffer \
  -location [list $scan_x $scan_y]

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------

# Every endpoint must be constrained once the chains are stitched.
utl::redirectStringBegin
check_setup -verbose
set messages [string trim [utl::redirectStringEnd]]
if {$messages ne ""} {
  puts $messages
  utl::error FLW 20 "check_setup is not clean."
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

repair_design

# Setup is repaired in the functional mode, with scan_en at 0, and hold with
# scan_en free, so that the shift paths get their hold buffers as well. With
# scan_en free in setup repair, the top worked for 20 minutes on a path from
# scan_en into the calendar's view that the functional mode does not have.
# Setup repair works on the worst tenth of the failing endpoints, since the
# calendar's first netlist fails at 4,857 endpoints by up to 2.1 ns.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 10
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10

# The spine regions guide global placement only. With them kept, the
# legalizer had not finished the top after 15 minutes, and without them it
# took 39 s and moved no cell more than 36 um.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers need their supply pins tied before the grid is checked.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The list walks are single-cycle loops from a macro's read clock through
# its read data back to a read address, budgeted at 700 ps with the setup.
set loop_reports {}
set_case_analysis 0 [get_ports scan_en]
if {$level eq "rsq_cal"} {
  foreach {loop pattern} {LINK *u_link.u_macro PLINK *u_plink.u_macro} {
    utl::redirectStringBegin
    report_checks -path_delay max -scenes slow \
      -from [get_pins $pattern/rclk] -to [get_pins $pattern/raddr_in*]
    set text [utl::redirectStringEnd]
    if {![regexp {(\S+)\s+data arrival time} $text -> arrival] ||
        ![regexp {(-?[\d.]+)\s+[\d.]+\s+library setup time} $text -> setup]} {
      utl::error FLW 22 "No $loop loop path found."
    }
    lappend loop_reports $text [format "%-5s loop %.1f ps (arrival %.1f ps, setup %.1f ps), budget 700 ps" \
      $loop [expr {$arrival - $setup}] $arrival [expr {-$setup}]]
  }
}
unset_case_analysis [get_ports scan_en]

utl::teeFileBegin $pnr_dir/3_place.rpt

set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns -max
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_design_area

set cells    0
set slvt     0
set all_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set all_area [expr {$all_area + $area}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core_box  [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
puts [format "Placed cells        %d" $cells]
puts [format "SLVT cells          %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "Utilization         %.1f%% (cells, taps and macros over the core)" [expr {100.0 * $all_area / $core_area}]]

foreach text $loop_reports {
  puts $text
}

set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout}
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -scenes fast -group_path_count 5
report_checks -path_delay min -scenes slow -group_path_count 1

utl::teeFileEnd

write_checkpoint 3_place
