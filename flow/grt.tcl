# ----------------------------------------------------------------------------
# grt.tcl
# Top global route with the partitions as blocks
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
load_checkpoint 3_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The route is kept when it overflows, because its congestion sets the
# spine height. Ten rounds of rip-up and reroute took 65 minutes on the
# spine of 120 um. Two rounds leave many wires over the partitions, beside
# their spine pins.
set_global_routing_layer_adjustment M2-M7 0.25
global_route \
  -allow_congestion \
  -congestion_iterations 10 \
  -verbose \
  -congestion_report_file $pnr_dir/congestion.rpt

write_checkpoint 4_grt

# ----------------------------------------------------------------------------
# Spine cuts
# ----------------------------------------------------------------------------

# Every gcell column is a vertical cut through the spine. Its capacity and
# demand are the horizontal tracks of M2, M4 and M6 that cross it there.
set spine_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set spine_bottom [expr {max($spine_bottom, [[$inst getBBox] yMax])}]
  }
}
set spine_top [[$block getCoreArea] yMax]

set grid     [$block getGCellGrid]
set columns  [$grid getGridX]
set rows     [$grid getGridY]
set layers   [lmap name {M2 M4 M6} {$tech findLayer $name}]
set worst_ratio 0.0

utl::teeFileBegin $pnr_dir/4_grt.rpt
puts [format "%-10s %-10s %-10s %-8s" cut_um capacity demand ratio]
for {set column 0} {$column < [llength $columns] - 1} {incr column} {
  set capacity 0
  set demand   0
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set y [lindex $rows $row]
    if {$y < $spine_bottom || $y >= $spine_top} {
      continue
    }
    foreach layer $layers {
      set capacity [expr {$capacity + [$grid getCapacity $layer $column $row]}]
      set demand   [expr {$demand + [$grid getUsage $layer $column $row]}]
    }
  }
  set x [expr {double([lindex $columns [expr {$column + 1}]]) / $dbu}]
  set ratio [expr {$capacity > 0 ? double($demand) / $capacity : 0.0}]
  if {$column % 10 == 0} {
    puts [format "%-10.1f %-10.0f %-10.0f %-8.2f" $x $capacity $demand $ratio]
  }
  if {$ratio > $worst_ratio} {
    set worst_ratio $ratio
    set worst [list $x $capacity $demand]
  }
}
lassign $worst x capacity demand
puts [format "Worst spine cut at x = %.1f um: demand %.0f tracks, capacity %.0f tracks (%.0f%%)" \
  $x $demand $capacity [expr {100.0 * $worst_ratio}]]
puts [format "Spine from y = %.1f to %.1f um" [expr {double($spine_bottom) / $dbu}] [expr {double($spine_top) / $dbu}]]

# Nets across each cut, from the pins alone. Every such net needs a track
# across the cut, so the count is a lower bound on the demand there.
set starts {}
set ends   {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {[llength $xs] > 1} {
    lappend starts [tcl::mathfunc::min {*}$xs]
    lappend ends   [tcl::mathfunc::max {*}$xs]
  }
}
set starts [lsort -integer $starts]
set ends   [lsort -integer $ends]

set worst_nets {0 0}
set started 0
set ended   0
set step    [expr {5 * $dbu}]
for {set cut $step} {$cut < [[$block getDieArea] xMax]} {incr cut $step} {
  while {$started < [llength $starts] && [lindex $starts $started] < $cut} {
    incr started
  }
  while {$ended < [llength $ends] && [lindex $ends $ended] <= $cut} {
    incr ended
  }
  if {$started - $ended > [lindex $worst_nets 1]} {
    set worst_nets [list [expr {double($cut) / $dbu}] [expr {$started - $ended}]]
  }
}
puts [format "Most nets across a cut: %d at x = %.1f um" [lindex $worst_nets 1] [lindex $worst_nets 0]]

# ----------------------------------------------------------------------------
# Overflow by area
# ----------------------------------------------------------------------------

# The congestion report gives each overflowing gcell with its box. It lists
# at most 10,000 gcells in each direction, so a sum over a direction that
# reaches that count is a lower bound.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partition_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {expr {double($value) / $dbu}}]
  }
}
set edge     [expr {double($spine_bottom) / $dbu}]
set overflow [dict create]
set listed   [dict create]
set report   [open $pnr_dir/congestion.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {violation type: (\w+)} $line -> direction]} {
    dict incr listed $direction
  } elseif {[regexp {overflow:(\d+)} $line -> amount]} {
    set gcell_overflow $amount
  } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
    set area other
    if {$y0 < $edge && $y1 > $edge} {
      set area pin_row
    } elseif {$y0 >= $edge} {
      set area [expr {$y0 < $edge + 25.0 ? "spine_first_25um" : "spine_above"}]
    } else {
      foreach box $partition_boxes {
        lassign $box left bottom right top
        if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
          set area partitions
        }
      }
    }
    dict incr overflow "$area $direction" $gcell_overflow
  }
}
close $report
dict for {direction count} $listed {
  puts [format "Congestion report lists %d %s gcells" $count $direction]
}
foreach key [lsort [dict keys $overflow]] {
  puts [format "Overflow %-18s %-10s %8d" {*}$key [dict get $overflow $key]]
}
puts [format "Overflow listed in total %d" [tcl::mathop::+ 0 {*}[dict values $overflow]]]
utl::teeFileEnd
