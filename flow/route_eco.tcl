# ----------------------------------------------------------------------------
# route_eco.tcl
# Timing repair on extracted parasitics and incremental route
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_checkpoint 5_route
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The routed checkpoint's parasitics come from extract.tcl, in a session of
# its own, because extraction drops the router's patch wires, and the
# incremental route then met them as 392,358 markers.

proc report_slack {title} {
  puts $title
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -max
  report_tns -max
  unset_case_analysis [get_ports scan_en]
  report_worst_slack -min
  report_tns -min
}

read_extraction 5_route

utl::teeFileBegin $pnr_dir/5_2_route_eco.rpt
report_slack "Routed, before repair"
utl::teeFileEnd

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A cell's layout without its threshold flavour, since the flavours of a
# cell share one pin layout and a swap needs no new wire.
proc footprint {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} name
  return $name/[join [$inst getLocation] ,]
}

proc cell_footprints {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [footprint $inst]
  }
  return $cells
}

# Connections of every net, to find the ones that the repair changes
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [$inst getName]/[[$iterm getMTerm] getName]/[footprint $inst]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set cells_before [cell_footprints]
set pins_before  [net_pins]

# The incremental route takes the layers of the global route stage, which
# a session does not keep: these repeat flow/global_route.tcl, whose own
# copy stays until the partitions are laid out again, since that file is in
# their stamps.
if {$level eq "rsq_top"} {
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7 -clock M4-M7
} else {
  set_global_routing_layer_adjustment M2 0.35
  set_global_routing_layer_adjustment M3-M6 0.25
  set_routing_layers -signal M2-M6 -clock M5-M6
}

# The top's repaired nets get their guides from a whole global route
# instead of an incremental one (below).
if {$level ne "rsq_top"} {
  global_route -start_incremental
}

# The top's port registers are brought to their mean clock arrival first,
# so that the repairs below time the tree as it will stand. The port
# budgets count from that mean, which the constraints read again; a clock
# defined again is ideal until it is propagated once more. The top keeps
# the cells' slew limit of the earlier stages.
if {$level eq "rsq_top"} {
  source $flow_dir/clock_trim.tcl
  split_clock_leaves $block
  trim_port_clocks $block
  read_constraints
  set_propagated_clock [all_clocks]
  set_top_max_transition
}

# Setup repair inserts no buffers here, since its rebuffering reads the
# global-route trees of the routed database and stops on them (RSZ-0074).
# Where a wire alone still costs more than max_delay ps on a failing path,
# a buffer is put halfway along it for that one load, once per load and
# pass. On run 223 the core reset's routed net ran 206 um on M3 to the wire
# buffer in front of u_bank3, and that one wire took 436 ps at SS; sizing
# leaves such a path as it is.
# A cell's input pin or an output port
proc is_load {pin} {
  set direction [get_property $pin direction]
  if {[get_property $pin is_port]} {
    return [expr {$direction eq "output"}]
  }
  return [expr {$direction eq "input"}]
}

proc insert_repeaters {max_delay passes} {
  set dbu [$::block getDbUnitsPerMicron]
  set added 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set_case_analysis 0 [get_ports scan_en]
    set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 \
      -endpoint_path_count 1 -sort_by_slack]
    set wires {}
    foreach path $paths {
      set worst 0.0
      set worst_load ""
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [is_load $pin] && ![is_load [lindex $previous 0]]} {
          set delay [expr {$arrival - [lindex $previous 1]}]
          if {$delay > $worst} {
            set worst $delay
            set worst_load [list $pin [lindex $previous 0]]
          }
        }
        set previous [list $pin $arrival]
      }
      if {$worst > $max_delay && ![dict exists $wires [get_full_name [lindex $worst_load 0]]]} {
        dict set wires [get_full_name [lindex $worst_load 0]] [list {*}$worst_load $worst]
      }
    }
    unset_case_analysis [get_ports scan_en]
    if {[dict size $wires] == 0} {
      break
    }
    dict for {name entry} $wires {
      lassign $entry load driver delay
      set ends {}
      foreach pin [list $driver $load] {
        if {[get_property $pin is_port]} {
          set bterm [$::block findBTerm [get_full_name $pin]]
          if {$bterm eq "NULL"} {
            set bterm [$::block findBTerm [trim_exact [get_full_name $pin]]]
          }
          if {$bterm eq "NULL"} {
            utl::error FLW 131 "Port [get_full_name $pin] not found."
          }
          set box [[lindex [$bterm getBPins] 0] getBBox]
        } else {
          set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        }
        lappend ends [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
      lassign $ends x0 y0 x1 y1
      # A partition's end is its pin, on the partition's edge, not the
      # partition's centre.
      if {![get_property $load is_port]} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
        if {[[$inst getMaster] isBlock]} {
          set term [$inst findITerm [get_property [get_lib_pins -of_objects $load] name]]
          set box [$term getBBox]
          set x1 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set y1 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
      }
      # One repeater for each max_delay of wire, spread evenly from the load
      # back towards the driver, each driving the one after it.
      set count [expr {int($delay / $max_delay)}]
      set target $load
      for {set i $count} {$i >= 1} {incr i -1} {
        set f [expr {double($i) / ($count + 1)}]
        set net [get_nets -of_objects $target]
        insert_buffer -net [trim_exact [get_full_name $net]] -load_pins [list $target] -buffer_cell BUFx12f_ASAP7_75t_R \
          -buffer_name wire_repeater -location [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
        set output [get_pins -of_objects [get_nets -of_objects $target] -filter "direction == output"]
        set target [get_pins [get_full_name [get_cells -of_objects $output]]/A]
      }
      puts [format "Repeaters %d on %s, %.1f ps of wire" $count $name $delay]
      incr added $count
    }
  }
  puts "Repeaters           $added"
}

# The first routed bank had eight pins over the 320 ps slew limit at SS,
# which only the extracted wires showed. The top bars the delay cells from
# it, as in its earlier stages (common.tcl).
if {$level eq "rsq_top"} {
  set_dont_use $delay_cells
}
repair_design -slew_margin 10
if {$level eq "rsq_top"} {
  unset_dont_use $delay_cells
}

# With both corners loaded, hold repair judged the setup cost of its delay
# cells at the fast corner only, and at global route it left write-data
# inputs 65 ps short at the slow one with 106 ps of hold slack to spare. A
# setup pass after the hold pass takes that back where hold allows.
#
# The hold repair takes the two smaller delay cells only. An HB4xp67 holds
# about 50 ps at FF for 150 ps at SS, and at the global route a second one
# on each write-data input took the setup of the path that the first had
# left (-43.7 ps in the bank).
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_buffering -skip_gate_cloning
unset_case_analysis [get_ports scan_en]
if {$level eq "rsq_top"} {
  insert_repeaters 80 3
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -skip_buffering -skip_gate_cloning
  unset_case_analysis [get_ports scan_en]
}
set_dont_use {HB3xp67_ASAP7* HB4xp67_ASAP7*}
repair_timing -hold -hold_margin 8 -max_buffer_percent 50
unset_dont_use {HB3xp67_ASAP7* HB4xp67_ASAP7*}
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_buffering -skip_gate_cloning
unset_case_analysis [get_ports scan_en]

# Only new and resized cells may move: every other cell is locked while
# the placer legalizes, so that its wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [footprint $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "Cells locked        [llength $locked]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# The detailed router keeps every wire that it finds, so the wires of nets
# whose pins changed or moved are removed first.
set pins_after [net_pins]
set changed 0
dict for {name names} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $names} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "Nets changed        $changed"

# The top routes every net again in detail. On run 228 the route of its
# 12,952 changed nets between the kept wires of the others met 98,711
# markers at 70% of its first iteration, where the whole detailed route of
# the same spine had 54,656 after its first iteration and none after its
# tenth. With every signal wire removed the router works from the whole
# global route below, as the route stage does.
if {$level eq "rsq_top" && $changed > 0} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "Wires removed       $removed nets, for a whole detailed route"
  set changed [expr {$changed + $removed}]
}
puts "Nets rerouted       $changed"

# The incremental global route of the top's repaired nets did not end: on
# run 223, 15,905 nets ran about 47 minutes with the router's fifty rounds
# (probe 229), and 14,200 nets 44 minutes with ten rounds and overflow
# allowed (probe 231), both stopped. The top therefore routes every net
# globally again, as its global route stage does, in about half an hour at
# eight threads (run 228), and the detailed router then routes every net
# from those guides.
if {$level eq "rsq_top"} {
  global_route \
    -congestion_iterations 10 \
    -allow_congestion \
    -resistance_aware \
    -congestion_report_file $pnr_dir/congestion_route_eco.rpt
} else {
  global_route -end_incremental -congestion_report_file $pnr_dir/congestion_route_eco.rpt
}

# The router's pin access can stop on a pin of an unchanged net beside a
# moved cell (DRT-1231). The wires of that pin's net are removed as well and
# the route is run again, a few times at most.
if {$changed > 0} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $pnr_dir/5_2_route_eco_drc.rpt \
        -output_maze $pnr_dir/5_2_route_eco_maze.log \
        -drc_report_iter_step 10 \
        -verbose 1
    } error]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $messages]
    if {$attempt == 4 || [llength $pins] == 0} {
      utl::error FLW 60 "Incremental detailed route failed: $error"
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set name  [string range $pin 0 [expr {$slash - 1}]]
      set inst  [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 61 "Pin $pin of DRT-1231 not found."
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "Wires removed       [$net getName], for $pin"
    }
  }
} elseif {[file exists $pnr_dir/5_route_drc.rpt]} {
  file copy -force $pnr_dir/5_route_drc.rpt $pnr_dir/5_2_route_eco_drc.rpt
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

write_checkpoint 5_2_route_eco

set violations 0
if {[file exists $pnr_dir/5_2_route_eco_drc.rpt]} {
  set file [open $pnr_dir/5_2_route_eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}

write_extraction 5_2_route_eco
read_extraction 5_2_route_eco

utl::teeFileAppendBegin $pnr_dir/5_2_route_eco.rpt
puts "Nets rerouted       $changed"
puts "Router violations   $violations"
report_slack "Rerouted, after repair"
report_design_area
utl::teeFileEnd
