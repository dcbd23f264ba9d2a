# ----------------------------------------------------------------------------
# lift.tcl
# Repair buffers of the spine nets lifted off the partitions' edge (top only)
# ----------------------------------------------------------------------------
#
# Repair buffers the long spine nets along their Steiner trees, whose trunks
# run at the height of the partitions' pins. Run 169's repair left every such
# buffer in the first 12 um of the spine, and each buffered net with it, so
# that the route overflowed 41,154 times there and over u_cal, while the same
# placement without the partitions' slew limit, whose nets the router could
# lift, overflowed 5,399 times (run 171). The buffers of one net are therefore
# lifted together to a height of their own, and the nets are dealt round the
# lower part of the spine in the order of their position along it.
#
# Only the trees on a partition's pin carry spine nets. Lifting every tree at
# the edge also lifted the reset's fanout buffers away from their loads (run
# 178, -487.5 ps). A bus net has a load or two in the hub or one pin in each
# bank, so a tree with more loads than that stays by its loads.
#
# The lift lengthened the merge path from a bank's rx_valid to the write
# data by 60 ps (runs 179 and 181), and setup repair did not win it back. A
# tree whose worst setup slack, read after the lift and before setup repair,
# is under slack_floor is put back where repair put it. Read before the
# lift, the slack set aside one tree only, at floors of 0 and 100 ps (runs
# 183 and 184).

# Root of a buffer in the union of the buffers joined by a net
proc lift_root {tree_var name} {
  upvar $tree_var tree
  while {[dict get $tree $name] ne $name} {
    set name [dict get $tree $name]
  }
  return $name
}

# block        the top's block
# before       dict whose keys are the instances that stood before repair
# edge         y of the partitions' top edge, in DBU
# band_top     y of the spine's first free row above the band, in DBU
# height_um    height over which the trees are dealt, in um
# max_loads    loads outside the tree, at most, of a tree that is lifted
# slack_floor  setup slack in ps under which a tree is not lifted
proc lift_spine_buffers {block before edge band_top height_um max_loads slack_floor} {
  set dbu    [$block getDbUnitsPerMicron]
  set reach  [expr {round(10.0 * $dbu)}]
  set floor  [expr {$band_top + round(15.0 * $dbu)}]
  set pitch  [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set height [expr {round($height_um * $dbu)}]

  # New buffers at the partitions' edge
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set y [[$inst getBBox] yMin]
    if {$y >= $edge - $reach && $y < $floor} {
      dict set found [$inst getName] $inst
    }
  }

  set tree [dict create]
  dict for {name inst} $found {
    dict set tree $name $name
  }
  dict for {name inst} $found {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $found [[$driver getInst] getName]]} {
      dict set tree [lift_root tree $name] [lift_root tree [[$driver getInst] getName]]
    }
  }
  set members [dict create]
  dict for {name inst} $found {
    dict lappend members [lift_root tree $name] $inst
  }

  set trees {}
  set skipped_loads 0
  dict for {root insts} $members {
    set names [lmap inst $insts {$inst getName}]
    set on_pin 0
    set loads  0
    foreach inst $insts {
      foreach pin {A Y} {
        foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
          set other [$iterm getInst]
          if {[[$other getMaster] isBlock]} {
            set on_pin 1
          }
          if {$pin eq "Y" && [$iterm isInputSignal] && [$other getName] ni $names} {
            incr loads
          }
        }
      }
    }
    if {!$on_pin} {
      continue
    }
    if {$loads > $max_loads} {
      incr skipped_loads
      continue
    }
    set xs [lmap inst $insts {[$inst getBBox] xMin}]
    lappend trees [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $root $insts]
  }

  set levels [expr {max(1, $height / $pitch)}]
  set index  0
  set origin [dict create]
  foreach entry [lsort -integer -index 0 [lsort -index 1 $trees]] {
    set y [expr {$band_top + ($index % $levels) * $pitch}]
    foreach inst [lindex $entry 2] {
      set box [$inst getBBox]
      dict set origin [$inst getName] [list [$box xMin] [$box yMin]]
      $inst setLocation [$box xMin] $y
    }
    incr index
  }

  # Trees put back on the slack after the lift
  estimate_parasitics -placement
  set_case_analysis 0 [get_ports scan_en]
  set moved 0
  set restored 0
  foreach entry $trees {
    set insts [lindex $entry 2]
    set slack [tcl::mathfunc::min {*}[lmap inst $insts {get_property [get_pins [$inst getName]/Y] slack_max}]]
    if {$slack < $slack_floor} {
      foreach inst $insts {
        $inst setLocation {*}[dict get $origin [$inst getName]]
      }
      incr restored
    } else {
      incr moved [llength $insts]
    }
  }
  unset_case_analysis [get_ports scan_en]

  puts [format "Lifted %d of %d repair buffers at the edge in %d trees over %d heights;\
    left %d trees of more than %d loads, and put back %d under %.0f ps of slack after the lift" \
    $moved [dict size $found] [expr {[llength $trees] - $restored}] $levels $skipped_loads $max_loads \
    $restored $slack_floor]
  detailed_placement
}

# ----------------------------------------------------------------------------
# Write stage
# ----------------------------------------------------------------------------

# The write stage copies were placed and fixed before global placement
# (flow/guides.tcl). They are freed here, so that setup repair may size them
# and the last legalization may move them.
set freed 0
foreach inst [$block getInsts] {
  if {[odb::dbIntProperty_find $inst write_stage] ne "NULL"} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
if {$freed != 4 * 585} {
  utl::error FLW 123 "$freed write stage flops freed, [expr {4 * 585}] expected."
}
utl::info FLW 124 "$freed write stage flops freed."

# ----------------------------------------------------------------------------
# Taps in the cut rows
# ----------------------------------------------------------------------------

# The place stage cuts the rows at the keep-outs and removes the taps inside
# them. A piece can be left with no tap (the 6.5 um piece at y = 186.84 um
# over the channel between u_bank0 and u_bank1 held 7 cells in run 217), or
# with its nearest tap far away: in the first rows above the partitions'
# halo, 13 cells of run 223 stood up to 40.7 um from a tap in their row,
# against the 30 um allowed. Taps are therefore added to every row wherever
# a site lies more than tap_reach from one, before setup repair and the last
# legalization, which moves cells off the new taps. A piece too short for a
# tap is removed.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_width  [$tap_master getWidth]
set tap_reach  [expr {round(25.0 * $dbu)}]

set tap_rows [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend tap_rows [$box yMin] [$box xMin]
  }
}

set added_taps   0
set removed_rows 0
foreach row [$block getRows] {
  set box   [$row getBBox]
  set left  [$box xMin]
  set right [$box xMax]
  if {$right - $left < $tap_width} {
    utl::info FLW 119 [format "Row %s at y %.3f um, x %.3f to %.3f um, is too short for a tap and is removed." \
      [$row getName] [expr {double([$box yMin]) / $dbu}] [expr {double($left) / $dbu}] \
      [expr {double($right) / $dbu}]]
    odb::dbRow_destroy $row
    incr removed_rows
    continue
  }

  set taps {}
  if {[dict exists $tap_rows [$box yMin]]} {
    foreach x [dict get $tap_rows [$box yMin]] {
      if {$x >= $left && $x < $right} {
        lappend taps $x
      }
    }
  }

  # Walk the row from the left and add a tap as far right as still reaches
  # the first site left uncovered.
  set site_width [[$row getSite] getWidth]
  set origin     [lindex [$row getOrigin] 0]
  set covered    $left
  foreach x [concat [lsort -integer $taps] [list [expr {$right + 2 * $tap_reach}]]] {
    while {$x - $tap_reach > $covered} {
      set place [expr {min($covered + $tap_reach, $right - $tap_width)}]
      set place [expr {$origin + (($place - $origin) / $site_width) * $site_width}]
      if {$place < $left} {
        set place $left
      }
      set tap [odb::dbInst_create $block $tap_master TAP_CUT_[incr added_taps]]
      $tap setOrient [$row getOrient]
      $tap setLocation $place [$box yMin]
      $tap setPlacementStatus FIRM
      set covered [expr {$place + $tap_width + $tap_reach}]
      if {$covered >= $right} {
        break
      }
    }
    set covered [expr {max($covered, $x + $tap_width + $tap_reach)}]
    if {$covered >= $right} {
      break
    }
  }
}
utl::info FLW 120 "$added_taps taps added to the rows cut at the keep-outs, $removed_rows rows too short for a tap removed."
