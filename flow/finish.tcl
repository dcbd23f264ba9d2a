# ----------------------------------------------------------------------------
# finish.tcl
# Fill, final database, netlist, extraction and routed timing
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

# ROUTE_ECO=0 finishes the detailed route as it stands, without the
# repair round on extracted parasitics.
if {$::env(ROUTE_ECO)} {
  set source 5_2_route_eco
} else {
  set source 5_route
}

set ::clock_tree_built 1
load_checkpoint $source
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------

# The next flavour of a master along steps (a dict from flavour to flavour),
# or "" where the master has no next step.
proc step_flavour {master steps} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]
      || ![dict exists $steps $flavour]} {
    return ""
  }
  return $stem[dict get $steps $flavour]
}

proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# Functional worst setup slack, with scan_en held low.
proc worst_setup {} {
  set_case_analysis 0 [get_ports scan_en]
  set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  unset_case_analysis [get_ports scan_en]
  return $slack
}

# The cells that drive a pin on the given paths, each once.
proc path_cells {ends} {
  set cells {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  return [lsort -unique $cells]
}

# Sign-off read the bank's setup 3 ps below the flow's own figure on the
# routed parasitics, and one read-data output missed by 2.4 ps (run 141).
# Each cell on a functional path within the setup margin is moved one step
# to a faster flavour of the same cell (R to L to SL), which has the same
# footprint and pin shapes, so the routed wires stay valid. A swap that
# takes hold below its margin at either corner is undone.
proc swap_thresholds {setup_margin hold_margin} {
  set swapped 0
  for {set pass 1} {$pass <= 5} {incr pass} {
    set_case_analysis 0 [get_ports scan_en]
    set cells [path_cells [find_timing_paths -path_delay max -slack_max $setup_margin \
      -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]]
    unset_case_analysis [get_ports scan_en]

    set changed 0
    foreach name $cells {
      set cell   [get_cells $name]
      set master [get_property $cell ref_name]
      set faster [step_flavour $master {R L L SL}]
      if {$faster eq ""} {
        continue
      }
      set hold [worst_hold]
      replace_cell $cell [lindex [get_lib_cells */$faster] 0]
      set after [worst_hold]
      if {$after < $hold_margin && $after < $hold} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      } else {
        puts "Swapped $name $master to $faster"
        incr changed
      }
    }
    incr swapped $changed
    if {$changed == 0} {
      break
    }
  }
  puts "Threshold swaps     $swapped"
}

# Hold: each cell on a path within the hold margin, the launching register
# included, is moved one step to a slower flavour (SL to L to R), with the
# same footprint. A swap that takes functional setup below its margin, or
# worst hold lower, is undone. The bank's router left one write-data input
# of a memory at -0.90 ps of hold at FF after the global route stage had
# repaired it to +15.0 ps (run 195), which only a new cell could mend
# otherwise, and a new cell needs a reroute.
proc swap_thresholds_hold {hold_margin setup_margin} {
  set swapped 0
  for {set pass 1} {$pass <= 5} {incr pass} {
    set cells [path_cells [find_timing_paths -path_delay min -slack_max $hold_margin \
      -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]]

    set changed 0
    foreach name $cells {
      set cell   [get_cells $name]
      set master [get_property $cell ref_name]
      set slower [step_flavour $master {SL L L R}]
      if {$slower eq ""} {
        continue
      }
      set setup [worst_setup]
      set hold  [worst_hold]
      replace_cell $cell [lindex [get_lib_cells */$slower] 0]
      set setup_after [worst_setup]
      set hold_after  [worst_hold]
      if {($setup_after < $setup_margin && $setup_after < $setup) || $hold_after < $hold} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      } else {
        puts "Swapped $name $master to $slower for hold"
        incr changed
      }
    }
    incr swapped $changed
    if {$changed == 0} {
      break
    }
  }
  puts "Hold threshold swaps $swapped"
}

read_extraction $source

# The swaps mend a shortfall of a few picoseconds. A level that misses
# setup by more than 50 ps, as the top's first route does before any repair
# on routed wires, needs repair rather than flavours: there every cell of
# 500 paths a pass would move towards SLVT and its 32% cap without closing
# the paths, so such a level is finished unswapped.
set setup_slack [worst_setup]
if {$setup_slack >= -50} {
  swap_thresholds 10 5
  swap_thresholds_hold 5 10
} else {
  puts [format "Threshold swaps     none, worst setup slack %.1f ps" $setup_slack]
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only. Decap cells placed after routing can break spacing to
# the wires, and they add leakage that the sign-off power counts. Each
# threshold implant needs fillers of its own flavour (DPL-0050).
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_checkpoint 6_final
write_def $pnr_dir/6_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $pnr_dir/6_final.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

write_extraction 6_final
read_extraction 6_final

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

utl::teeFileBegin $pnr_dir/6_final.rpt

set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns -max
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_tns -min
foreach corner $corners {
  puts "Hold at $corner"
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_design_area

foreach corner $corners {
  report_clock_latency -scenes $corner
  report_clock_skew -setup -scenes $corner
  report_clock_skew -hold -scenes $corner
}

report_check_types -max_slew -max_capacitance -max_fanout -violators

set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout}
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -scenes fast -group_path_count 5
report_checks -path_delay min -scenes slow -group_path_count 1

utl::teeFileEnd
