# ----------------------------------------------------------------------------
# clock_trim.tcl
# Port registers' clock arrivals brought together on the routed tree
# ----------------------------------------------------------------------------
#
# Sourced by route_eco.tcl at the top, with the routed parasitics read.
#
# The top's port budgets count from the mean clock arrival of its port
# registers, and each port register is to be clocked within 5% of the
# period of that mean at every corner. The tree builder balances each
# clock gate's subtree to the partitions' insertion delay on placement
# estimates, and the routed tree moved the subtrees apart: on run 223 the
# west ibus stage's 640 registers were clocked at 649 ps at SS and the east
# stage's 640 at 774 ps, against a mean of 724 ps, where the clock tree
# stage had put them at 694 ps and 740 ps.
#
# Each port register is taken to the root of its subtree, the clock gate
# that it hangs under, or, without one, the tree buffer that drives it. A
# subtree whose port registers come more than trim_window ahead of the mean
# gets a buffer at its root's clock input, of the tree's own LVT kind so
# that it follows the tree from corner to corner, and the arrivals are read
# again; once no subtree is early as a whole, single early registers get a
# buffer of their own. The mean rises towards the late subtrees as the
# early ones are delayed. A register still late after that is moved up the
# tree by one or two buffer levels.

set trim_window 20
set trim_passes 12
set trim_cell   BUFx4_ASAP7_75t_L

# A name as a pattern that matches itself alone: the timer reads brackets
# in a name as a set of characters.
proc trim_exact {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Rising clock arrival at a register's clock pin in one scene, in ps
proc trim_arrival {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set paths  [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $scene " [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $arrival
}

# A port register's clock arrival in one scene: the estimate of a lifted
# register (below), or its timed arrival
proc trim_estimate {estimates inst scene} {
  if {[dict exists $estimates [$inst getName] $scene]} {
    return [dict get $estimates [$inst getName] $scene]
  }
  return [trim_arrival [get_pins [$inst getName]/CLK] $scene]
}

# The instance that drives a net, or "" for a port
proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Root of a register's clock subtree: {root_kind root_inst leaf_net clock}.
# root_kind is gate (a clock gate) or leaf (the tree buffer that drives the
# register's clock pin); clock is the port at the tree's top.
proc trim_root {inst} {
  set net  [[$inst findITerm CLK] getNet]
  set leaf $net
  set gate ""
  while {1} {
    set driver [trim_driver $net]
    if {$driver eq ""} {
      set port [lindex [$net getBTerms] 0]
      set clock [expr {$port eq "" ? "" : [$port getName]}]
      break
    }
    if {$gate eq "" && [string match ICG* [[$driver getMaster] getName]]} {
      set gate $driver
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      set clock ""
      break
    }
    set net $input
  }
  if {$gate ne ""} {
    return [list gate $gate $leaf $clock]
  }
  return [list leaf [trim_driver $leaf] $leaf $clock]
}

# Registers of the core clock on paths from or to the data ports, by name
proc trim_port_registers {} {
  set names {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {clk clk_axi scan_en} || [string match scan_* [get_full_name $port]]} {
      continue
    }
    foreach end [get_fanout -from $port -endpoints_only -flat] {
      if {![get_property $end is_port]} {
        dict set names [get_full_name [get_cells -of_objects $end]] 1
      }
    }
  }
  set outputs [get_ports -filter "direction == output"]
  foreach start [get_fanin -to $outputs -startpoints_only -flat] {
    if {![get_property $start is_port]} {
      dict set names [get_full_name [get_cells -of_objects $start]] 1
    }
  }
  set registers {}
  foreach name [dict keys $names] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    # Clock gates time their enables at their clock pins, ahead of the
    # registers that they clock, and are not port registers.
    if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]
        || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lappend registers $inst
  }
  return $registers
}

proc trim_port_clocks {block} {
  global trim_window trim_passes trim_cell corners
  set registers {}
  set groups    [dict create]
  foreach inst [trim_port_registers] {
    lassign [trim_root $inst] kind root leaf clock
    if {$clock ne "clk"} {
      continue
    }
    lappend registers $inst
    dict lappend groups [list $kind [$root getName]] $inst
  }
  puts [format "Port registers      %d of the core clock in %d subtrees" [llength $registers] [dict size $groups]]

  set added 0
  for {set pass 1} {$pass <= $trim_passes} {incr pass} {
    sta::worst_slack_cmd max
    set arrivals [dict create]
    set sum 0.0
    foreach inst $registers {
      set arrival [trim_arrival [get_pins [$inst getName]/CLK] slow]
      if {$arrival eq ""} {
        utl::error FLW 130 "No clock arrival at [$inst getName]/CLK."
      }
      dict set arrivals [$inst getName] $arrival
      set sum [expr {$sum + $arrival}]
    }
    set mean [expr {$sum / [llength $registers]}]
    set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
    puts [format "Trim pass %d         mean %.1f ps at SS, spread %.1f ps" $pass $mean $spread]

    set changed 0
    dict for {key members} $groups {
      set group_sum 0.0
      foreach inst $members {
        set group_sum [expr {$group_sum + [dict get $arrivals [$inst getName]]}]
      }
      set group_mean [expr {$group_sum / [llength $members]}]
      if {$group_mean >= $mean - $trim_window} {
        continue
      }
      lassign $key kind name
      set root [$block findInst $name]
      if {$kind eq "gate"} {
        set loads [list [get_pins $name/CLK]]
        set net   [get_nets -of_objects [lindex $loads 0]]
      } else {
        set loads [lmap inst $members {get_pins [$inst getName]/CLK}]
        set net   [get_nets -of_objects [lindex $loads 0]]
      }
      set box [$root getBBox]
      set x [expr {double([$box xMin]) / [$block getDbUnitsPerMicron]}]
      set y [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]
      insert_buffer -net [trim_exact [get_full_name $net]] -load_pins $loads -buffer_cell $trim_cell \
        -buffer_name clk_trim -location [list $x $y]
      puts [format "  %-6s %-46s %4d port registers at %.1f ps, one buffer added" $kind $name [llength $members] $group_mean]
      incr changed
    }
    # Once no subtree is early as a whole, the registers that still are
    # get a buffer of their own on their clock net, shared by the early
    # port registers of that net, at their centre. On run 228 every
    # subtree came within the window while single registers stood up to
    # 91 ps from the mean at SS.
    if {$changed == 0} {
      set early [dict create]
      foreach inst $registers {
        if {[dict get $arrivals [$inst getName]] < $mean - $trim_window} {
          set pin [get_pins [$inst getName]/CLK]
          dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
        }
      }
      dict for {net pins} $early {
        lassign [trim_centre $pins] xs ys
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        insert_buffer -net [trim_exact $net] -load_pins $pins -buffer_cell $trim_cell \
          -buffer_name clk_trim -location [list $x $y]
        puts [format "  %-6s %-46s %4d early port registers, one buffer added" net $net [llength $pins]]
        incr changed
      }
    }
    incr added $changed
    if {$changed == 0} {
      break
    }
  }
  if {$pass > $trim_passes} {
    puts "Clock trim stopped after $trim_passes passes"
  }

  # A register that comes more than trim_window after the mean cannot be
  # mended by delay. Its clock pin is moved up the tree, from the buffer
  # that drives it to that buffer's input net, at most two levels and never
  # past a clock gate. On run 228 two credit and event registers stood
  # 91 ps after the mean at SS on a leaf with 132 ps of slew.
  #
  # A lifted pin has no wire until the reroute, so the timer puts it at its
  # new net's driver. On run 228 that read 132.6 ps ahead of the mean after
  # two lifts, where the buffer that the pin was taken past saw its input
  # 108 ps of wire later. The register stood in that buffer's leaf, so the
  # arrival at the buffer's input pin stands in for the lifted pin's own, in
  # every scene, for the lift's test, the mean and the figures below. A
  # lift is made where that estimate lies within twice the window ahead of
  # the mean; the routed tree after the reroute is the check.
  set estimates [dict create]
  for {set level 1} {$level <= 2} {incr level} {
    sta::worst_slack_cmd max
    foreach inst $registers {
      dict set arrivals [$inst getName] [trim_estimate $estimates $inst slow]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [llength $registers]}]
    set lifted 0
    foreach inst $registers {
      set arrival [dict get $arrivals [$inst getName]]
      if {$arrival <= $mean + $trim_window} {
        continue
      }
      set iterm  [$inst findITerm CLK]
      set driver [trim_driver [$iterm getNet]]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set before [trim_arrival [get_pins [$driver getName]/A] slow]
      if {$before eq "" || $before < $mean - 2 * $trim_window} {
        puts [format "  not lifted %-46s %.1f ps at SS, %s input at %s ps" [$inst getName] $arrival \
          [$driver getName] $before]
        continue
      }
      set scenes [dict create]
      foreach scene $corners {
        dict set scenes $scene [trim_arrival [get_pins [$driver getName]/A] $scene]
      }
      set parent [[$driver findITerm A] getNet]
      $iterm disconnect
      $iterm connect $parent
      dict set estimates [$inst getName] $scenes
      puts [format "  lifted %-50s %.1f ps at SS, from %s to %s, estimated at %.1f ps" [$inst getName] $arrival \
        [$driver getName] [$parent getName] $before]
      incr lifted
    }
    puts "Clock pins lifted   $lifted"
    if {$lifted == 0} {
      break
    }
  }

  # The registers farthest from the mean at SS, for the record, with the
  # lifted ones at their estimates
  sta::worst_slack_cmd max
  set far {}
  foreach inst $registers {
    lappend far [list [$inst getName] [trim_estimate $estimates $inst slow]]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $far {lindex $item 1}]] / [llength $far]}]
  set far [lsort -real -decreasing -index 2 [lmap item $far {list {*}$item [expr {abs([lindex $item 1] - $mean)}]}]]
  foreach item [lrange $far 0 7] {
    lassign $item name arrival distance
    puts [format "  farthest %-50s %.1f ps at SS, %+.1f ps from the mean" $name $arrival [expr {$arrival - $mean}]]
  }
  foreach scene $corners {
    sta::worst_slack_cmd max
    set values [lmap inst $registers {trim_estimate $estimates $inst $scene}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set far 0.0
    foreach value $values {
      set far [expr {max($far, abs($value - $mean))}]
    }
    puts [format "Port clocks at %-4s  mean %.1f ps, farthest %.1f ps from it, %d lifted at estimates" \
      $scene $mean $far [dict size $estimates]]
  }
  puts "Clock trim buffers  $added"
}

# ----------------------------------------------------------------------------
# Leaf nets with slow clock edges
# ----------------------------------------------------------------------------
#
# A register's clock pin may see at most 60 ps of slew at TT. On run 223's
# routed tree 8 head-copy clock pins read up to 126 ps at TT (137 ps at SS),
# all on leaf nets whose sinks the tree builder had clustered over up to
# 130 um, with 208 um of wire on one of them. The slow corner reads about a
# tenth more than TT on these pins, so a leaf net with a register clock pin
# over split_limit ps at SS is split: its loads are cut in two along the
# longer side of their box, and each half gets a buffer of the leaf's own
# kind at the half's centre, so that both halves keep the same depth.

set split_limit 55

proc trim_centre {pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  return [list $xs $ys]
}

proc split_clock_leaves {block} {
  global split_limit
  sta::worst_slack_cmd max
  set nets [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $split_limit} {
      set net [get_full_name [get_nets -of_objects $pin]]
      if {![dict exists $nets $net] || [dict get $nets $net] < $slew} {
        dict set nets $net $slew
      }
    }
  }
  set split 0
  dict for {name slew} $nets {
    set net    [get_nets [trim_exact $name]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {![string match BUF* $master]} {
      puts [format "Clock net %s at %.1f ps is driven by %s and is not split" $name $slew $master]
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [trim_centre $loads] xs ys
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keys [expr {$span_x >= $span_y ? $xs : $ys}]
    set order [lsort -real -indices $keys]
    set half  [expr {[llength $order] / 2}]
    foreach part [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]] {
      set pins [lmap i $part {lindex $loads $i}]
      set x [expr {[tcl::mathop::+ {*}[lmap i $part {lindex $xs $i}]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap i $part {lindex $ys $i}]] / [llength $part]}]
      insert_buffer -net [trim_exact $name] -load_pins $pins -buffer_cell $master -buffer_name clk_split -location [list $x $y]
    }
    puts [format "Clock net %s split, %d loads over %.0f um by %.0f um, %.1f ps of slew at SS" \
      $name [llength $loads] $span_x $span_y $slew]
    incr split
  }
  puts "Clock nets split    $split"
}
