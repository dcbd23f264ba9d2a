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

# With both corners loaded, hold repair judged the setup cost of its delay
# cells at the fast corner only, and at global route it left write-data
# inputs 65 ps short at the slow one with 106 ps of hold slack to spare. A
# setup pass after the hold pass takes that back where hold allows.
# Setup repair inserts no buffers here, since its rebuffering reads the
# global-route trees of the routed database and stops on them (RSZ-0074).
global_route -start_incremental

# The first routed bank had eight pins over the 320 ps slew limit at SS,
# which only the extracted wires showed.
repair_design -slew_margin 10

# The hold repair takes the two smaller delay cells only. An HB4xp67 holds
# about 50 ps at FF for 150 ps at SS, and at the global route a second one
# on each write-data input took the setup of the path that the first had
# left (-43.7 ps in the bank).
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_buffering -skip_gate_cloning
unset_case_analysis [get_ports scan_en]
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
puts "Nets rerouted       $changed"

global_route -end_incremental -congestion_report_file $pnr_dir/congestion_route_eco.rpt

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
