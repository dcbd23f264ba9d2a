# ----------------------------------------------------------------------------
# guides.tcl
# Write stage copies placed and fixed for global placement (top only)
# ----------------------------------------------------------------------------
#
# Each bank's copy of the write (Top level micro-architecture, section 2.8)
# joins the hub's write register to the bank's wr_ pins. On wire length alone
# every place on the way is as good as any other, so the placer would leave
# the copy where density pushes it, and one of its two cycles could take the
# whole wire. Each copy's flops are therefore placed here on legal sites, at
# a quarter of the sites, in a column 40 um wide over the middle of the
# bank's pins, from the first row 70 um above the partitions' halo, and
# fixed, so that global placement keeps them there. The first cycle then
# carries the wire from the hub and the second drops straight down to the
# pins. Columns midway between the hub and the pins fell inside the hub for
# the near banks (run 221, 19,040 of overflow), and the far banks' midway
# columns with the near ones 40 um up left 1,339 (run 222). The place stage's
# spine script (flow/lift.tcl) frees the flops before setup repair and the
# last legalization. Regions did not serve: a 30 um column of one copy read a
# negative free area in global placement, which then diverged (GPL-0307,
# run 221).

source [file dirname [info script]]/common.tcl
load_checkpoint 2_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set column_width 40.0

# The copies stand in the middle of the spine's height, clear of the foot
# round the hub where the horizontal tracks are full. With every column 40
# um up the route overflowed 984 times, and 70 um up 343 times.
set column_lift 70.0

# Driving flop of a net, through at most three buffers or inverters
proc driving_flop {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return ""
}

set halo [[odb::dbDoubleProperty_find $block macro_halo] getValue]

set claimed [dict create]
foreach b {0 1 2 3} {
  set bank  [$block findInst u_bank$b]
  set flops [dict create]
  set left  ""
  set right ""
  set pins  0
  foreach iterm [$bank getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^wr_(en|slot|data)} $name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr pins
    set flop [driving_flop [$iterm getNet]]
    if {$flop eq ""} {
      utl::error FLW 116 "No write stage flop drives u_bank$b/$name."
    }
    if {[dict exists $claimed [$flop getName]] && [dict get $claimed [$flop getName]] != $b} {
      utl::error FLW 121 "[$flop getName] drives wr_ pins of u_bank[dict get $claimed [$flop getName]] and u_bank$b, so it is no copy of the write stage."
    }
    dict set claimed [$flop getName] $b
    dict set flops [$flop getName] 1
    set box [$iterm getBBox]
    set left  [expr {$left eq "" ? [$box xMin] : min($left, [$box xMin])}]
    set right [expr {$right eq "" ? [$box xMax] : max($right, [$box xMax])}]
  }
  if {$pins != 585} {
    utl::error FLW 117 "u_bank$b has $pins connected wr_ pins, 585 expected."
  }

  set middle [expr {($left + $right) / 2.0 / $dbu}]
  set bottom     [expr {round(([[$bank getBBox] yMax] + $halo * $dbu + $column_lift * $dbu))}]
  set col_left   [expr {round(($middle - $column_width / 2) * $dbu)}]
  set col_right  [expr {round(($middle + $column_width / 2) * $dbu)}]

  # Rows of the column from the bottom up, each with the x spans that fixed
  # cells (taps) already take
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom && [$box xMin] <= $col_left && [$box xMax] >= $col_right} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $col_left && [$box xMin] < $col_right} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set names [lsort -dictionary [dict keys $flops]]
  set index 0
  foreach entry $rows {
    lassign $entry y row
    set site  [[$row getSite] getWidth]
    set x0    [lindex [$row getOrigin] 0]
    set x     [expr {$x0 + int(ceil(double($col_left - $x0) / $site)) * $site}]
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    while {$index < [llength $names]} {
      set inst  [$block findInst [lindex $names $index]]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $col_right} {
        break
      }
      set clear 1
      foreach span $spans {
        lassign $span span_left span_right
        if {$x < $span_right && $x + $width > $span_left} {
          set clear 0
          set x [expr {$x0 + int(ceil(double($span_right - $x0) / $site)) * $site}]
          break
        }
      }
      if {!$clear} {
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      odb::dbIntProperty_create $inst write_stage $b
      incr index
      # A quarter of the sites: three flops' widths left free after each
      set x [expr {$x + 4 * $width}]
    }
    if {$index == [llength $names]} {
      break
    }
  }
  if {$index != [llength $names]} {
    utl::error FLW 122 "Only $index of [llength $names] write stage flops of u_bank$b found room."
  }
  utl::info FLW 118 [format "Write stage of u_bank%d: %d flops at x = %.1f to %.1f um from y = %.1f um, pins at x = %.1f um" \
    $b [llength $names] [expr {double($col_left) / $dbu}] [expr {double($col_right) / $dbu}] \
    [expr {double($bottom) / $dbu}] $middle]
}

write_checkpoint 2_floorplan
