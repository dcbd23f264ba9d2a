# ----------------------------------------------------------------------------
# common.tcl
# Libraries, corners and constraints for place and route
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

set level    $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD)
set pnr_dir  $build/$level/pnr
set flow_dir [file dirname [info script]]

file mkdir $pnr_dir

# ----------------------------------------------------------------------------
# Corners and Liberty
# ----------------------------------------------------------------------------

set vt_tags       {R L SL}
set macro_masters {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
set partitions    {rsq_bank rsq_cal}

# The fast views hold a few arcs that the slow ones lack (STA-1111), and
# some cells time from an output pin (STA-1212). Both are harmless here.
suppress_message STA 1111
suppress_message STA 1212

# A partition's timing view is written with its one corner loaded. The
# typical view serves the top's sign-off, which times macros at TT.
set corners {slow fast}
if {[info exists ::env(VIEW)] && $::env(VIEW) in {slow fast typ}} {
  set corners $::env(VIEW)
}
define_corners {*}$corners

foreach {corner process} {slow SS fast FF typ TT} {
  if {$corner ni $corners} {
    continue
  }
  foreach tag $vt_tags {
    set vt ${tag}VT
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }

  # The macros have a typical view only, so both corners read it.
  foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

# Partition views, one file per corner
if {$level eq "rsq_top"} {
  foreach partition $partitions {
    foreach corner $corners {
      read_liberty -corner $corner $build/$partition/pnr/${partition}_$corner.lib
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc_files $::env(SDC_FILES)

# The HB delay cells, free for hold repair at every level. The top bars them
# from repair_design, which took an HB3xp67 of 190 ps as a buffer in the read
# return's select tree (run 169).
set delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# The partitions' views give their inputs no slew limit, and a wr_data bit
# reached u_bank0 over 330 um of unbuffered wire, with a slew of 2.4 ns
# (run 144). At the top every net takes the cells' limit of 320 ps, in the
# place, clock tree and global route stages alike.
set top_max_transition 320

proc set_top_max_transition {} {
  if {$::level eq "rsq_top"} {
    set_max_transition $::top_max_transition [current_design]
  }
}

proc read_constraints {} {
  source $::platform/setRC.tcl

  # The platform bars every *xp* cell, which also bars the HB delay cells.
  # Free them again, since fakeram inputs need about 50 ps of hold.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
  unset_dont_use $::delay_cells

  # A constraint that matches nothing stops the flow.
  foreach sdc $::sdc_files {
    utl::redirectStringBegin
    set failed [catch {read_sdc $sdc} error]
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    if {$failed} {
      utl::error FLW 10 "Reading $sdc failed: $error"
    }
    if {[regexp {not found|no valid objects} $messages]} {
      utl::error FLW 11 "$sdc names objects that are not in the design."
    }
  }
}

proc load_checkpoint {name} {
  read_db $::pnr_dir/$name.odb
  read_constraints
}

proc write_checkpoint {name} {
  write_db $::pnr_dir/$name.odb
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform has one set of extraction rules, so both corners read the
# same parasitics, each by its own read_spef. Extraction drops the router's
# patch wires from the database in memory, so a stage writes its checkpoint
# before it extracts.
proc write_extraction {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::pnr_dir/$name.spef
}

proc read_extraction {name} {
  foreach corner $::corners {
    read_spef -corner $corner $::pnr_dir/$name.spef
  }
}
