# ----------------------------------------------------------------------------
# cts.tcl
# Clock tree and post-tree timing repair of one level
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
load_checkpoint 3_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, and the tree is routed on
# M5 and M6 at 12 to 19 ohm/um.
#
# The memories stay on the macro tree that the tree builder gives them. With
# their clock pins moved onto the register tree, each beside the leaf of its
# nearest flop, the bank's tree needed 4,709 hold buffers and its global
# route started at -73.7 ps of setup and -41.0 ps of hold. On the macro tree
# it needed 392, and the route started at -34.0 ps and -26.7 ps.
set_wire_rc -clock -layer M5

repair_clock_inverters

clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# AXI clock brought to the core clock's arrival
# ----------------------------------------------------------------------------

# At the top, clk_axi has a tree of its own for about 100 registers, and it
# arrived 560 ps ahead of the core tree, which is balanced to the partitions'
# insertion delay. Paths between the two clocks are timed as synchronous, so
# a chain of cells at the clk_axi port brings its mean arrival to the core's.
#
# The chain is made of the tree's own kind of cell, an LVT buffer, so that it
# follows the core tree from corner to corner. Seven HB4xp67 delay cells
# balanced the slow corner to 20 ps, but at the fast corner clk_axi then came
# 140 ps ahead of the core clock at the AXI read-data registers, and hold
# repair could not add the 61 ps that the paths from the request registers
# lacked without breaking their setup (run 185).
if {$level eq "rsq_top"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set port_box [[lindex [[$block findBTerm clk_axi] getBPins] 0] getBBox]
  set chain_x  [expr {double([$port_box xMax]) / $dbu + 3.0}]
  set chain_y  [expr {double([$port_box yMin]) / $dbu}]
  set chain    0
  # The chain sits on clk_axi alone, so the core clock's mean stays put.
  set clk_mean [mean_clock_arrival clk slow]
  set gap      [expr {$clk_mean - [mean_clock_arrival clk_axi slow]}]
  set step     0.0
  while {$gap > $step / 2.0} {
    if {[incr chain] > 60} {
      utl::error FLW 42 "The clk_axi delay chain needs more than 60 cells."
    }
    insert_buffer -net clk_axi -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clk_axi_delay -location [list $chain_x $chain_y]
    estimate_parasitics -placement
    set next [expr {$clk_mean - [mean_clock_arrival clk_axi slow]}]
    set step [expr {$gap - $next}]
    set gap  $next
  }
  foreach corner {slow fast} {
    puts [format "clk_axi delay chain %d cells, mean arrival clk %.1f ps, clk_axi %.1f ps at the %s corner" \
      $chain [mean_clock_arrival clk $corner] [mean_clock_arrival clk_axi $corner] $corner]
  }
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which the
# constraints find again once the tree stands.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# The partitions' inputs keep the cells' slew limit of the place stage, so
# that setup repair removes no buffer in front of them.
set_top_max_transition

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup in the functional mode, hold with scan_en free, as in placement. The
# hold margin covers the 4 to 6 ps that flat timing reads worse inside a
# partition than the partition alone. The memory inputs need about 50 ps of
# hold each, and the bank's 800 of them stopped the repair at its standard
# limit of buffers (RSZ-0060 after 4,445), so the limit is raised.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15 -max_buffer_percent 50

# Hold buffers at the partition inputs took 111 ps of setup from the first
# routed bank, so setup is repaired once more around them.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15 -max_buffer_percent 50

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Latency of the rising clock edge at every register clock pin of one
# corner, in the session's time unit
proc sink_latencies {scene} {
  set latencies {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set paths  [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $scene " [$path tag]]} {
        lappend latencies [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return $latencies
}

utl::teeFileBegin $pnr_dir/4_cts.rpt

set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns -max
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_design_area

set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr tree_buffers
  }
}
puts [format "Clock tree buffers  %d" $tree_buffers]

foreach scene $corners {
  report_clock_latency -scenes $scene
  report_clock_skew -setup -scenes $scene
  report_clock_skew -hold -scenes $scene
  set latencies [lsort -real [sink_latencies $scene]]
  if {[llength $latencies] == 0} {
    utl::error FLW 41 "No register clock latency found at the $scene corner."
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "Sinks at %-4s       %d, latency %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $scene [llength $latencies] [lindex $latencies 0] [lindex $latencies end] $mean \
    [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
}

set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout}
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -scenes fast -group_path_count 5
report_checks -path_delay min -scenes slow -group_path_count 1

utl::teeFileEnd

write_checkpoint 4_cts
