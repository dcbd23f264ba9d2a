# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, pins and taps of one level
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
if {$level eq "rsq_top"} {
  foreach partition $partitions {
    read_lef $build/$partition/pnr/$partition.lef
  }
}

read_verilog $::env(NETLIST)
link_design $level
read_constraints

source $flow_dir/scan_swap.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Placement grid
# ----------------------------------------------------------------------------

# Macro origins sit on multiples of 2.16 um in y, which is a whole number of
# rows (0.27 um) and of M4 tracks (0.048 um), so macro pins land on tracks.
set site_width  0.054
set macro_step  2.16
set core_margin 2.16

proc snap_down {value step} {
  return [expr {round(floor($value / $step + 1e-6) * $step * 1000.0) / 1000.0}]
}

proc snap_up {value step} {
  return [expr {round(ceil($value / $step - 1e-6) * $step * 1000.0) / 1000.0}]
}

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Both partitions keep the planned height of 182 um so that they stand in one
# row at the top. Their width follows from the area at the target utilization.
set partition_height 182.0
set core_height [snap_down [expr {$partition_height - 2 * $core_margin}] $macro_step]

if {$level ne "rsq_top"} {
  set target_utilization [dict get {rsq_bank 0.50 rsq_cal 0.52} $level]
  set core_width [expr {($cell_area + $macro_area) / $target_utilization / $core_height}]
  set core_width [snap_up $core_width [expr {8 * $site_width}]]
  set die_width  [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
}

# The top is the partition row plus the spine above it. A band of eight
# rows under the partitions holds the plane ports' buffers, right beside
# the pins that they join. With a spine of 82 um, the worst cut of the
# placement crossed 5,457 nets against 5,097 horizontal tracks.
if {$level eq "rsq_top"} {
  set spine_height 120.0
  set channel      8.64
  set plane_band   2.16

  set bank_master [[ord::get_db] findMaster rsq_bank]
  set cal_master  [[ord::get_db] findMaster rsq_cal]
  set bank_width  [expr {double([$bank_master getWidth]) / $dbu}]
  set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
  set cal_width   [expr {double([$cal_master getWidth]) / $dbu}]

  set row_width  [expr {4 * $bank_width + $cal_width + 4 * $channel}]
  set die_width  [snap_up [expr {$row_width + 2 * $core_margin}] 0.432]
  set die_height [snap_up [expr {$plane_band + $bank_height + $spine_height + 2 * $core_margin}] $macro_step]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t

source $platform/openRoad/make_tracks.tcl

# M5 tracks at 9 nm in place of the kit's 12 nm. The M3 tracks (9 nm + 36 nm
# steps) and the kit's M5 tracks (12 nm + 48 nm) share no mirror axis, so a
# partition placed MY had every M5 pin 6 nm off the top's tracks, and the
# router found no access point on them (DRT-0073 on u_bank2): the M5 width
# table has no width between 24 and 120 nm to widen a wire into the pin. At
# 9 nm the two grids' offsets differ by a multiple of 6 nm, and one mirror
# axis serves both. Every level takes the same tracks, so the partitions' M5
# pins are placed on them.
set m5_layer [[ord::get_db_tech] findLayer M5]
odb::dbTrackGrid_destroy [$block findTrackGrid $m5_layer]
make_tracks M5 -x_offset 0.009 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048

# Partitions own M1 to M6, and the top adds M7. The database keeps the
# setting for the later stages.
if {$level eq "rsq_top"} {
  set top_layer M7
} else {
  set top_layer M6
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

set core_box    [$block getCoreArea]
set core_left   [expr {double([$core_box xMin]) / $dbu}]
set core_bottom [expr {double([$core_box yMin]) / $dbu}]
set core_right  [expr {double([$core_box xMax]) / $dbu}]
set core_top    [expr {double([$core_box yMax]) / $dbu}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

proc find_macros {master_pattern name_pattern {exclude ""}} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {![$master isBlock] || ![string match $master_pattern [$master getName]]} {
      continue
    }
    if {![string match -nocase $name_pattern $name]} {
      continue
    }
    if {$exclude ne "" && [string match -nocase $exclude $name]} {
      continue
    }
    lappend found $inst
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc expect_macros {count master_pattern name_pattern {exclude ""}} {
  set found [find_macros $master_pattern $name_pattern $exclude]
  if {[llength $found] != $count} {
    utl::error FLW 1 "Macros $master_pattern named $name_pattern: [llength $found] found, $count expected."
  }
  return $found
}

# Place at a lower-left corner in microns. The origin follows from the
# orientation, so a mirrored macro keeps its outline where it was asked.
proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

# Guide a unit into a box (microns) with an inclusive region: its cells stay
# inside, and other cells may still use the room.
proc guide_region {name members box} {
  if {[llength $members] == 0} {
    utl::error FLW 3 "Region $name has no instances."
  }
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $::dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [lsort -unique $members] {
    $group addInst [$::block findInst $inst]
  }
  puts "Region $name holds [llength [lsort -unique $members]] instances"
}

proc instances_named {patterns} {
  set names {}
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend names [$inst getName]
        break
      }
    }
  }
  return $names
}

# Synthesis names a register after its output net, so the ingress stages
# are found from the ports: the flops that an input port feeds, and those
# that drive an output port, directly or through the inverter that makes Q
# from QN.
proc port_registers {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend names [$inst getName]
      } elseif {[$iterm isOutputSignal]} {
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
          }
          foreach driver [[$input getNet] getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isSequential]} {
              lappend names [[$driver getInst] getName]
            }
          }
        }
      }
    }
  }
  return $names
}

set macro_halo 1.08
set row_halo_y $macro_halo

# Bank: three columns of three cell-store macros and the free-list regfile.
if {$level eq "rsq_bank"} {
  set stores   [expect_macros 9 fakeram_256x64 *]
  set freelist [lindex [expect_macros 1 fakeregfile_64x64 *] 0]

  set store_width  16.72
  set store_height 42.0
  set store_pitch  [snap_up [expr {$store_height + 3.0}] $macro_step]
  set logic_channel 14.04
  set back_gap      [expr {2 * $macro_halo}]
  set south_band    8.64

  # The stack stands low, since the receive queue, the edge registers and
  # the read correction all send their 576-bit words north to the spine
  # pins. With the receiver held in a band under the stack, those words
  # overflowed the global route where they crossed the macro row.
  set stack_bottom [snap_up [expr {$core_bottom + $south_band}] $macro_step]
  set stack_top    [expr {$stack_bottom + 2 * $store_pitch + $store_height}]

  set column_a $core_left
  set column_b [snap_up [expr {$column_a + $store_width + $logic_channel}] $site_width]
  set column_c [snap_up [expr {$column_b + $store_width + $back_gap}] $site_width]

  # Column A faces east and column B west across the logic channel. Column C
  # stands back to back with B and faces the main logic area in the east.
  set column 0
  foreach {x orient} [list $column_a MY $column_b R0 $column_c MY] {
    for {set row 0} {$row < 3} {incr row} {
      set inst [lindex $stores [expr {3 * $column + $row}]]
      place_at $inst $x [expr {$stack_bottom + $row * $store_pitch}] $orient
    }
    incr column
  }

  # The 3.4 um gaps between stacked macros left four rows outside the
  # halos, and their rails got no via to the straps above. In the first
  # routed bank a VSS rail there ran 50 um unfed and dropped 13.6 mV, so the
  # rows are cut across the whole gap.
  set row_halo_y [expr {ceil(($store_pitch - $store_height) / 2.0 / 0.27) * 0.27}]

  # The free list sits at the east edge facing west, level with the stack
  # top, below the free-slot pins.
  set freelist_width  8.36
  set freelist_height 28.0
  set x [snap_down [expr {$core_right - $freelist_width}] $site_width]
  set y [snap_down [expr {$stack_top - $freelist_height}] $macro_step]
  place_at $freelist $x $y R0

}

# Calendar: two columns facing a central channel, LINK and HT in the middle
# rows next to the walk logic, PLINK at the top near the dequeue pins.
if {$level eq "rsq_cal"} {
  set plink [expect_macros 2 fakeregfile_128x64 *u_*plink*]
  set link  [expect_macros 3 fakeregfile_128x64 *u_*link* *plink*]
  set ht    [expect_macros 2 fakeregfile_128x64 *u_*ht*]
  set tail  [expect_macros 1 fakeregfile_128x64 *u_*tail*]
  set ctx   [expect_macros 1 fakeregfile_128x64 *u_*ctx*]

  set regfile_width  8.36
  set regfile_height 33.6
  set regfile_pitch  [snap_up $regfile_height $macro_step]

  # LINK 2 stands across the channel from LINK 0 and LINK 1, so that the
  # walk logic sits between all three. With the three stacked in the west
  # column the LINK loop measured 870 ps after placement, against 795 ps here.
  set west_column [list [lindex $plink 0] [lindex $link 0] [lindex $link 1] [lindex $ht 0] [lindex $tail 0]]
  set east_column [list [lindex $plink 1] [lindex $link 2] [lindex $ht 1] [lindex $ctx 0]]

  set column_top [snap_down [expr {$core_top - $regfile_height}] $macro_step]
  set east_x     [snap_down [expr {$core_right - $regfile_width}] $site_width]

  set row 0
  foreach inst $west_column {
    place_at $inst $core_left [expr {$column_top - $row * $regfile_pitch}] MY
    incr row
  }
  set row 0
  foreach inst $east_column {
    place_at $inst $east_x [expr {$column_top - $row * $regfile_pitch}] R0
    incr row
  }
}

# Top: the partitions in one row along the south edge, west banks R0 and
# east banks MY, so that every bank has its spine pins at the hub end.
if {$level eq "rsq_top"} {
  set x $core_left
  foreach {name orient} {u_bank0 R0 u_bank1 R0 u_cal R0 u_bank2 MY u_bank3 MY} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 2 "Partition instance $name not found."
    }
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]

    # A mirrored partition is shifted so that its right edge, less 18 nm,
    # falls on a 144 nm step: its mirror axis then takes M3 tracks (9 nm +
    # 36 nm steps) and M5 tracks (9 nm + 48 nm steps) onto the top's own.
    if {$orient eq "R0"} {
      set origin [snap_up $x 0.144]
    } else {
      set origin [expr {[snap_up [expr {$x + $width - 0.018}] 0.144] + 0.018 - $width}]
    }
    place_at $inst $origin [expr {$core_bottom + $plane_band}] $orient
    set x [expr {$origin + $width + $channel}]
  }

  # Spine units: the ingress stages at a third and two thirds of the width,
  # and the registers at the west end. The hub, read crossbar and output
  # stage are drawn above u_cal by their buses alone. A region for them
  # crowded its edges, and the global route overflowed in two columns there
  # (133% of the tracks at the worst cut), against 84% without it.
  set spine_bottom [expr {$core_bottom + $plane_band + $bank_height + $macro_halo}]
  set third        [expr {$die_width / 3.0}]
  set cal_box      [[$block findInst u_cal] getBBox]
  set hub_center   [expr {([$cal_box xMin] + [$cal_box xMax]) / 2.0 / $dbu}]
  set hub_reach    60.0
  set stage_reach  20.0

  guide_region control \
    [instances_named {u_axi.* u_regs.*}] \
    [list $core_left $spine_bottom [expr {$core_left + 60.0}] $core_top]
  guide_region ibus_west \
    [concat [instances_named u_ibus_west.*] [port_registers ibus_in_*]] \
    [list [expr {$third - $stage_reach}] $spine_bottom [expr {$third + $stage_reach}] $core_top]
  guide_region ibus_east \
    [concat [instances_named u_ibus_east.*] [port_registers ibus_out_*]] \
    [list [expr {2 * $third - $stage_reach}] $spine_bottom [expr {2 * $third + $stage_reach}] $core_top]
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# The tap cell pass cuts the rows by each macro's own halo, so the taller
# halo that closes the bank's stack gaps goes on the instances.
set halo_dbu   [expr {round($macro_halo * $dbu)}]
set halo_y_dbu [expr {round($row_halo_y * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo_dbu $halo_y_dbu $halo_dbu $halo_y_dbu
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $row_halo_y

# Rows without a tap
# The tap pass leaves a row segment of a few microns between two halos
# without a tap, and the placer still fills it (seven cells in a 6.5 um row
# over the channel between u_bank0 and u_bank1, run 217). Such rows are
# removed before placement, so that every placed cell has a well tie.
set tap_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
    set box [$inst getBBox]
    dict lappend tap_rows [$box yMin] [$box xMin]
  }
}

set removed_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $tap_rows [$box yMin]]} {
    foreach x [dict get $tap_rows [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    utl::info FLW 4 "Row [$row getName] at y [expr {double([$box yMin]) / $dbu}] um,\
      [expr {double([$box getDX]) / $dbu}] um long, has no tap and is removed."
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
utl::info FLW 5 "$removed_rows rows without a tap removed."

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set_pin_length -hor_length 0.48 -ver_length 0.48

# Bank: plane port on the south edge, spine pins packed at the east end of
# the north edge over about 72 um.
if {$level eq "rsq_bank"} {
  set spine_length 72.0
  set spine_right  [expr {$die_width - $core_margin}]
  set spine_left   [expr {$spine_right - $spine_length}]

  set_io_pin_constraint -pin_names [get_ports plane_*] -region bottom:*
  set_io_pin_constraint -pin_names [get_ports {rx_* wr_* rd_* fs_* ev_* clk rst_n scan_* bank_id*}] \
    -region top:$spine_left-$spine_right
}

# The scan ports stand together at the east end. Left to the pin placer,
# scan_out landed 53 um west of scan_in, while each chain runs out and back
# to end near its scan input, and three scan outputs missed setup by up to
# 47 ps after the clock tree.
if {$level eq "rsq_cal"} {
  set scan_left [expr {$die_width - $core_margin - 12.0}]
  set scan_ports  {}
  set other_ports {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_* [$bterm getName]]} {
      lappend scan_ports [$bterm getName]
    } else {
      lappend other_ports [$bterm getName]
    }
  }
  set_io_pin_constraint -pin_names $scan_ports -region top:$scan_left-[expr {$die_width - $core_margin}]
  set_io_pin_constraint -pin_names $other_ports -region top:*
}

# Top: each plane port straight under its bank's own plane pins, on the same
# layer, so that the link is one short wire.
if {$level eq "rsq_top"} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^plane([0-3])_(\w+?)(\[\d+\])?$} $name -> bank field bit]} {
      continue
    }
    set iterm [[$block findInst u_bank$bank] findITerm plane_$field$bit]
    set box   [$iterm getBBox]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer [[$shape getTechLayer] getName] \
      -location [list $x 0] -pin_size [list [expr {double([$box dx]) / $dbu}] 0.48] \
      -force_to_die_boundary
  }
}

# Top: ingress bus across the spine, registers and scan in the west, packet
# port, clock, reset and time in the north over the hub.
if {$level eq "rsq_top"} {
  set west_split [expr {$spine_bottom + 20.0}]
  set north_left  [expr {$hub_center - $hub_reach}]
  set north_right [expr {$hub_center + $hub_reach}]

  set_io_pin_constraint -pin_names [get_ports {axi_* clk_axi rst_axi_n scan_*}] \
    -region left:$spine_bottom-$west_split
  set_io_pin_constraint -pin_names [get_ports ibus_in_*] -region left:$west_split-$core_top
  set_io_pin_constraint -pin_names [get_ports ibus_out_*] -region right:$spine_bottom-$core_top
}

# Top: the north pins spread evenly over the hub in name and bit order, on
# M3 and M5 in turn. Left to the pin placer, which follows the rough
# placement, the 523 packet pins of the current netlist landed in the east
# 58 um of the 120 um, and global placement then doubled its wire length in
# its last 30 iterations (run 81). With the pins spread it converged (runs
# 116 and 122).
if {$level eq "rsq_top"} {
  set north_ports {}
  foreach bterm [$block getBTerms] {
    if {[string match pkt_* [$bterm getName]] || [string match time_now* [$bterm getName]] ||
        [$bterm getName] in {clk rst_n}} {
      lappend north_ports [$bterm getName]
    }
  }
  set north_ports [lsort -dictionary $north_ports]
  set north_step  [expr {($north_right - $north_left) / [llength $north_ports]}]
  set index 0
  foreach name $north_ports {
    lassign [lindex {{M3 0.018} {M5 0.024}} [expr {$index % 2}]] layer width
    set x [expr {$north_left + ($index + 0.5) * $north_step}]
    place_pin -pin_name $name -layer $layer -location [list $x $die_height] \
      -pin_size [list $width 0.48] -force_to_die_boundary
    incr index
  }
}

# The pin placer follows the cells, so they get a rough placement first.
# The top needs M6 as well for the 841 pins on its west edge.
global_placement -skip_io -density 0.6

if {$level eq "rsq_top"} {
  set side_layers {M4 M6}
} else {
  set side_layers {M4}
}

place_pins \
  -hor_layers $side_layers \
  -ver_layers {M3 M5} \
  -min_distance 2 \
  -min_distance_in_tracks \
  -corner_avoidance 1.08

# ----------------------------------------------------------------------------
# Settings kept with the database
# ----------------------------------------------------------------------------

odb::dbDoubleProperty_create $block macro_halo $macro_halo
if {[info exists target_utilization]} {
  odb::dbDoubleProperty_create $block target_utilization $target_utilization
}

write_checkpoint 2_1_floorplan
